set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# One row above the south channel, west to east in chain order: u_cond, then the four decoders.
set conditioner [dict get [find_macros llr_cond {conditioner *}] conditioner]
set decoders [dict get [find_macros ldpc_dec {decoders *}] decoders]
set row [concat $conditioner $decoders]
if {[llength $row] != 5} {
  error "expected one llr_cond and four ldpc_dec instances, found [llength $row]"
}

# Partitions stand on a 10.8 um grid from the west margin, which is both the 0.432 um grid of the pin
# tracks and twice the strap pitch. The top's M5 straps then continue the partitions' own across the
# south channel and miss the partitions' south pins.
set x $west_margin
set partition_boxes {}
foreach inst $row {
  set x [expr {$west_margin + [snap_up [expr {$x - $west_margin}] 10.8]}]
  place_macro -macro_name [$inst getName] -location [list $x $south_channel] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  lappend partition_boxes [list $x [expr {$x + $width}]]
  set x [expr {$x + $width + $partition_channel}]
}
set region_x [snap_up $x 0.432]
if {$die_width - $region_x < $top_region_width - 0.5} {
  error "the top's region is [expr {$die_width - $region_x}] um wide"
}

# VERTICAL CHANNELS
# Only the chains cross them, as straight wires between facing pins, so the placer keeps its cells
# out. The blockages are soft because the rows there keep their taps.
set row_top [expr {$south_channel + $partition_row_height}]
foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
  soft_blockage [lindex $left 1] $south_channel [lindex $right 0] $die_height
}
soft_blockage 0 $south_channel [lindex $partition_boxes 0 0] $die_height

# REORDER SRAMS
# Two columns at the east end face each other across a shared channel that holds the reorder logic.
# The chain receivers and the dispatcher sit west of them, the egress registers in the east strip.
set reorder [dict get [find_macros fakeram_256x128 $macro_groups] reorder]
set east_x [snap_down [expr {$die_width - $edge_strip - 16.72}] 0.432]
set west_x [snap_down [expr {$east_x - $macro_channel - 16.72}] 0.432]
set stack_margin [expr {($row_top - $south_channel - 2 * 84.0 - $macro_stack_gap) / 2.0}]
set lower_y [expr {$south_channel + [snap_up $stack_margin 2.16]}]
set upper_y [expr {$lower_y + 84.0 + $macro_stack_gap}]
foreach inst $reorder place [list [list $west_x $lower_y MY] [list $east_x $lower_y R0] \
    [list $west_x $upper_y MY] [list $east_x $upper_y R0]] {
  lassign $place mx my orient
  place_macro -macro_name [$inst getName] -location [list $mx $my] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# CHANNEL PIPELINE
# The stages are found from u_cond's grant and credit pins backwards, one register rank at a time,
# through up to four gates of logic (the synchronous reset, inverters after QN). Stage k from the east
# sits (k + 1) fifths of the way from the top's region to u_cond's pins, together with the gates that
# lead from it to the next stage, which the placer would otherwise pull towards the source of the reset.
proc driving_flops {nets} {
  global reset_sync_pattern
  set flops {}
  set gates {}
  set inputs {}
  set seen {}
  set front $nets
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock] || [string match $reset_sync_pattern [plain_name $driver]]} {
          continue
        }
        if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
          if {[lsearch -exact $flops $driver] < 0} {
            lappend flops $driver
            lappend inputs [[$driver findITerm D] getNet]
          }
          continue
        }
        if {[lsearch -exact $gates $driver] < 0} {
          lappend gates $driver
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  list $flops $gates $inputs
}

set nets {}
set pin_x {}
foreach iterm [$conditioner getITerms] {
  if {[regexp {^(grant_|credit_return)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
    lappend pin_x [lindex [$iterm getAvgXY] 1]
  }
}
set stage_boxes {}
set cond_pin_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0 / $dbu}]
set span [expr {$region_x - $cond_pin_x}]
for {set stage [expr {$channel_stages - 1}]} {$stage >= 0} {incr stage -1} {
  lassign [driving_flops $nets] flops gates nets
  if {![llength $flops]} {
    error "channel stage $stage not found behind u_cond's grant pins"
  }
  set centre_x [expr {$region_x - ($stage + 1) * $span / ($channel_stages + 1)}]
  set stage_x0 [expr {$centre_x - $channel_stage_width / 2}]
  set stage_x1 [expr {$centre_x + $channel_stage_width / 2}]
  add_region channel_stage_$stage $stage_x0 0 $stage_x1 $south_channel [concat $flops $gates]
  lappend stage_boxes $stage_x0 $stage_x1
  puts "channel stage $stage: [llength $flops] registers at x = [format %.1f $centre_x] um"
}

# SOUTH CHANNEL
# Soft blockages between the stages keep the top's own logic at the east end, while repair buffers on
# the long wires may still be legalized into the channel. A region would do the first, but buffers that
# repair adds behind its members are pulled into it, hundreds of microns from their nets.
set edges [concat 0 [lsort -real $stage_boxes] $region_x]
foreach {x0 x1} $edges {
  soft_blockage $x0 0 $x1 $south_channel
}
