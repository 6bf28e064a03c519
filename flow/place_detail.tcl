source [file join [file dirname [info script]] common.tcl]

load_stage 5_stitch
read_constraints

# NEW SCAN NETS
# The chain wires join the placement before buffering, and a fanout limit gives scan_en and the
# synchronous reset their buffer trees.
global_placement -incremental -timing_driven -density $place_density
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# scan_en is constant in functional mode, and buffer_ports leaves it alone unless its case is lifted
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_en]

# Setup repair took four port buffers of the decoder out again, and sign-off wants one at every port
# that switches. The nets between the ports and their buffers are kept as they are from here on, which
# also keeps the buffers at their first size: the default BUFx2 left the conditioner's cw_out ports
# 27 ps short.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_rules -max_wire_length $max_wire_length

# TIMING REPAIR
# Setup only, since hold waits for the clock tree. Sizing and buffering go first, so that the second
# pass needs fewer threshold swaps.
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -setup -setup_margin 0

# THRESHOLD SHARE
limit_slvt

# LEVEL'S OWN STEPS
if {[file exists $flow_dir/$level/place_detail.tcl]} {
  source $flow_dir/$level/place_detail.tcl
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place
