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
