# INGRESS HOLD IN THE TOP'S OWN TIMING
# Hold on the ingress is repaired in u_cond alone, so the ingress port buffers and their nets to u_cond
# are kept from placement on (plan, section Ingress budget). The top's own timing counts the ports'
# minimum input delay from its own registers' mean clock arrival, which each layout of the top gives
# anew, and against u_cond's views it left two in0 bits of the final revision's top 1.3 ps short of hold
# in sign-off (release 1.5), where flat timing gives every ingress bit more than 20 ps. On the extracted
# routed wires, the port buffer of each ingress port with less than ingress_hold_target of hold is
# swapped for the next slower cell of ingress_hold_buffers until it has that much, and kept again. The
# changed cells are legalized and their nets routed again below, as the repair's are.
set swapped {}
foreach port [get_ports -filter {direction == input} {in0_* in1_*}] {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  set inst [$block findInst [get_full_name $buffer]]
  foreach cell $ingress_hold_buffers {
    set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $ingress_hold_target} {
      break
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
    lappend swapped "[get_full_name $port] $cell"
  }
}
puts "ingress port buffers swapped for hold: [llength $swapped]"
foreach entry $swapped {
  puts "  $entry"
}
