# BLOCK PINS
# Chip integration holds the block's pins of release 1.0, so every pin is placed from the table written
# from that floorplan, shape for shape. The table keeps the rules that first placed them: ingress, clocks,
# resets and scan on the west edge, the egress on the east edge, clear of the supply straps.
source [file join [file dirname [info script]] block_pins.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {double([$block getDbUnitsPerMicron]) / $block_pin_units}]
foreach entry $block_pins {
  lassign $entry name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the table is not a port of the block"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "no pin in the table for port [$bterm getName]"
  }
}
puts "block pins placed from the table: [llength $block_pins]"
