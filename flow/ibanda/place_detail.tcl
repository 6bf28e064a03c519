# PORT BUFFERS NEXT TO THEIR PORTS
# Setup repair puts buffers of its own in place of the port buffers of scan_in, up to 110 um from the
# west edge, and the kept port nets can not be buffered again. Each west scan port then drove its long
# wire at up to 1.1 ns of slew. The first cell behind every input port is moved next to the port, and
# legalization and later repair take it from there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $loads]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set pin [[$block findBTerm [get_full_name $port]] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved next to their ports: $moved"

# INGRESS HOLD
# Hold on the ingress streams is repaired in u_cond alone, whose input budget already covers this level's
# port buffer, wire and clock. The port buffers and their nets to u_cond are kept as they are from here
# on, so that the hold repairs of this level do not pad the same paths a second time. Setup repair sizes
# them on placement's estimates, so each is first set to the size that drives its wire to u_cond's north
# or south pins.
set kept 0
foreach port [get_ports -filter {direction == input} {in0_* in1_*}] {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  if {[llength $buffer] != 1 || ![string match BUF* [get_property $buffer ref_name]]} {
    error "[get_full_name $port] does not drive a single buffer"
  }
  replace_cell $buffer $ingress_port_buffer
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr kept
}
puts "ingress port buffers kept: $kept"

# EGRESS RESET WIRE
# egress_rst_n runs from its west pin to the egress reset synchronizers at the east end, about a
# millimetre. Its bound (constraints/ibanda.sdc, section RESETS) counts from the input delay that the
# pin's sampling flop needs, taken at the egress registers' mean clock arrival, so once the tree is
# built the wire has about 1.3 ns. Repair for the design rules strings small buffers along it about every
# 25 um, about 1.9 ns in all, and timing repair after the tree did not always take that back. The wire
# is therefore rebuilt as a chain of strong repeaters at an even pitch along the south channel and up to
# the synchronizers, from the port's buffer, and kept as it is. The sampling flop stays on the port
# buffer's net.
set dbu [$block getDbUnitsPerMicron]
set reset_port [$block findBTerm egress_rst_n]
set port_loads [[$reset_port getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "egress_rst_n drives [llength $port_loads] pins, not one port buffer"
}
set reset_port_buffer [[lindex $port_loads 0] getInst]
set found {}
set frontier [list [[$reset_port_buffer findITerm Y] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $found [$inst getName]]} {
      dict set found [$inst getName] 1
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[dict size $found]} {
  remove_buffers {*}[dict keys $found]
}
set reset_net [[$reset_port_buffer findITerm Y] getNet]
set sync_pins {}
set sync_x 0
set sync_y 0
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[string match {u_logic.u_reset.u_egress_reset.stage*} $name] ||
      [string match {u_logic.u_reset.u_egress_reset_core.stage*} $name]} {
    lappend sync_pins $iterm
    incr sync_x [lindex [[$iterm getInst] getLocation] 0]
    incr sync_y [lindex [[$iterm getInst] getLocation] 1]
  }
}
if {[llength $sync_pins] != 4} {
  error "found [llength $sync_pins] egress reset synchronizer flops on egress_rst_n, not four"
}
# The chain runs east along the channel and then north to the synchronizers, with its repeaters evenly
# spaced over both legs, so that the last one stands beside them.
set sync_x [expr {$sync_x / 4}]
set sync_y [expr {$sync_y / 4}]
set start_x [lindex [$reset_port_buffer getLocation] 0]
set channel_y [expr {round($reset_repeater_y * $dbu)}]
set leg_east [expr {$sync_x - $start_x}]
set leg_north [expr {$sync_y - $channel_y}]
set route [expr {$leg_east + abs($leg_north)}]
set stages [expr {int(ceil(double($route) / ($reset_repeater_pitch * $dbu)))}]
set master [[ord::get_db] findMaster $reset_repeater_cell]
set driver_net $reset_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $master egress_reset_repeater_$stage]
  set net [odb::dbNet_create $block egress_reset_wire_$stage]
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm Y] connect $net
  set along [expr {round(double($route) * $stage / ($stages + 1))}]
  if {$along <= $leg_east} {
    $repeater setLocation [expr {$start_x + $along}] $channel_y
  } else {
    set up [expr {$along - $leg_east}]
    $repeater setLocation $sync_x [expr {$channel_y + ($leg_north >= 0 ? $up : -$up)}]
  }
  $repeater setPlacementStatus PLACED
  set driver_net $net
}
foreach iterm $sync_pins {
  $iterm disconnect
  $iterm connect $driver_net
}
set_dont_touch [get_cells egress_reset_repeater_*]
set_dont_touch [get_nets egress_reset_wire_*]
puts "egress_rst_n: [dict size $found] buffers removed, $stages repeaters ($reset_repeater_cell) to the synchronizers"

# EGRESS RESET SAMPLE
# The first flop of u_egress_reset_sample takes the pin's level in a window of 350 ps before each edge,
# so it sits beside the port's buffer. Its second flop, at the east end, has the rest of the period.
set sample [$block findInst {u_logic.u_reset.u_egress_reset_sample.stage1$_DFF_P_}]
if {$sample eq "NULL"} {
  error "u_egress_reset_sample's first flop not found"
}
$sample setLocation {*}[$reset_port_buffer getLocation]

# READY OUTPUTS
# in0_tready and in1_tready leave through a gate with the raw core_rst_n, bounded to 300 ps from pin to
# pin (constraints/ibanda.sdc). Hold repair after the tree had padded the gate's output and turned the
# port buffer into a delay cell, which put 125 ps on the reset's path too. The gate's output net and
# the port buffer, set back to the port buffer's size, are kept, so that the hold cells that the
# conditioner's ready register needs go on the gate's other input. The gate itself may still be sized.
foreach name {in0_tready in1_tready} {
  set port_buffer_term [lindex [[[$block findBTerm $name] getNet] getITerms] 0]
  set out_buffer [$port_buffer_term getInst]
  set gate_net [[$out_buffer findITerm A] getNet]
  set gate ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
    error "$name is not driven through an AND gate and its port buffer"
  }
  replace_cell [get_cells [$out_buffer getName]] $port_buffer
  set_dont_touch [get_cells [$out_buffer getName]]
  set_dont_touch [get_nets [$gate_net getName]]
}
puts "egress reset sample beside its port buffer; ready port buffers and gate outputs kept"
