set big [find_macros fakeram_256x128 [dict filter $macro_groups key history slot]]
set small [find_macros fakeram7_256x32 [dict filter $macro_groups key map profile]]
if {$stack_bottom > 0} {
  set lower_y $stack_bottom
} else {
  set lower_y [snap_up [expr {($die_height - 2 * 84.0 - $macro_stack_gap) / 2.0}] 2.16]
}
set upper_y [expr {$lower_y + 84.0 + $macro_stack_gap}]

# HISTORY AND TABLE COLUMNS
# Every column turns its pin edge to a channel that it shares with the facing column, so that no channel
# serves one edge only. The history column faces east and the map and profile column west, across the
# channel that holds the stream logic. Stream 0 takes the north half and stream 1 the south half, next to
# their ingress pins.
set history_x [snap_up $west_margin 0.432]
lassign [dict get $big history] history0 history1
place_macro -macro_name [$history0 getName] -location [list $history_x $upper_y] -orientation MY -exact
place_macro -macro_name [$history1 getName] -location [list $history_x $lower_y] -orientation MY -exact

set table_x [snap_up [expr {$history_x + 16.72 + $macro_channel}] 0.432]
lassign [dict get $small map] map0 map1
lassign [dict get $small profile] profile0 profile1
set step [expr {42.0 + $table_gap / 2.0}]
set table_y [list \
  $profile0 [expr {$upper_y + $step}] $map0 $upper_y \
  $map1 [expr {$lower_y + 84.0 - 42.0}] $profile1 [expr {$lower_y + 84.0 - 42.0 - $step}]]
# Heights on a 0.432 um grid, so that the M4 pins fall on their tracks
foreach {inst y} $table_y {
  place_macro -macro_name [$inst getName] -location [list $table_x [snap_down $y 0.432]] -orientation R0 -exact
}

# SLOT PAIRS
# Pair j holds macro j of every slot, the same 16 LLRs of each row, in two columns that face each other
# across one channel. The transfer engine's choice among the four slots is then made in that channel
# and only 128 bits a pair run on to the engine. Slot k sits in row k / 2 and column k % 2 of its pair.
# The west column of each pair backs onto the column before it.
set slots [dict get $big slot]
set x [expr {$table_x + 8.36}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [snap_up $x 0.432]
  set east_x [snap_up [expr {$west_x + 16.72 + $macro_channel}] 0.432]
  for {set slot 0} {$slot < 4} {incr slot} {
    set inst [lindex $slots [expr {4 * $slot + $pair}]]
    set column [expr {$slot % 2}]
    set mx [expr {$column ? $east_x : $west_x}]
    set my [expr {$slot / 2 ? $upper_y : $lower_y}]
    set orient [expr {$column ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $mx $my] -orientation $orient -exact
  }
  set x [expr {$east_x + 16.72}]
}

# The cw_out_* registers take the strip between the last column's back and the east edge, where the
# chain pins meet the channel to u_dec0.
if {$die_width - $x < $east_strip_min} {
  error "the east strip is [expr {$die_width - $x}] um wide, under $east_strip_min"
}

# OUTPUT REGISTERS
# The region holds the cw_out_* registers beside their pins, from where each output has its whole budget
# for the port buffer and the wire. The chain registers that feed them stay free to follow the engine.
if {$output_region_width > 0} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {cw_out_*} [plain_name $inst]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend outputs $inst
    }
  }
  if {[llength $outputs] != 497} {
    error "expected 497 cw_out_* registers, found [llength $outputs]"
  }
  set region_top [expr {$cw_pin_bottom + 497 * $pin_pitch + 1.08}]
  add_region output_registers [expr {$die_width - $output_region_width}] [expr {$cw_pin_bottom - 1.08}] \
    $die_width $region_top $outputs
}

foreach group [concat [dict values $big] [dict values $small]] {
  foreach inst $group {
    $inst setPlacementStatus FIRM
  }
}
