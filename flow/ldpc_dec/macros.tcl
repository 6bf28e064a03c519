set macros [find_macros fakeram_256x128 $macro_groups]
set column_x [macro_columns $edge_strip $die_width $macro_channel 3]
# The lower stacks start 25.92 um up, so the rows below them hold the edge registers of the hd chain,
# whose pins run from 4.3 to 30.1 um. The band above the upper stacks is the narrower one. Centred in
# 784 rows (21.6 um), the stacks pushed those registers away from their pins, and three hd inputs
# missed setup by up to 28 ps after routing.
set lower_y 25.92
set upper_y [expr {$lower_y + 84.0 + $macro_stack_gap}]

# MACRO COLUMNS
# Six stacked pairs, three columns on each side of the central column that holds the lanes and both
# rotators. B0 takes the two inner columns on the west, B1 those on the east, and the check memory the
# outer ones. Macro k of a word holds lanes 16k to 16k+15, so the low lanes sit in the lower row. West
# macros are mirrored so that every pin edge faces the central column.
set slots {
  posterior_b0 {{2 lower} {1 lower} {2 upper} {1 upper}}
  posterior_b1 {{3 lower} {4 lower} {3 upper} {4 upper}}
  check        {{0 lower} {5 lower} {0 upper} {5 upper}}
}

foreach {group places} $slots {
  foreach inst [dict get $macros $group] place $places {
    lassign $place column row
    set x [lindex $column_x $column]
    set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
    set orient [expr {$column < 3 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL BLOCKAGES
# Soft blockages over the channels between macro columns keep bulk logic out at global placement, so
# that hold buffers and pin escapes still find room there.
foreach column {0 1 3 4} {
  set x0 [expr {[lindex $column_x $column] + 16.72}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  soft_blockage $x0 $lower_y $x1 [expr {$upper_y + 84.0}]
}
