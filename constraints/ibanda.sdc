source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is characterized at the typical corner only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# INGRESS STREAMS
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports -filter {direction == input} in*]
set ingress_outputs [get_ports -filter {direction == output} in*]
set_input_delay {*}$core_outside -max 300 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set ingress_port_delay 300
set_output_delay {*}$core_outside -max $ingress_port_delay $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# EGRESS STREAM
set egress_outside [at_mean_arrival egress_clk]
set egress_inputs [get_ports -filter {direction == input} eg_*]
set egress_outputs [get_ports -filter {direction == output} eg_*]
set_input_delay {*}$egress_outside -max 625 $egress_inputs
set_input_delay {*}$egress_outside -min 0 $egress_inputs
set_output_delay {*}$egress_outside -max 625 $egress_outputs
set_output_delay {*}$egress_outside -min 0 $egress_outputs

# SCAN PORTS
# Chains 0 to 61 shift on core_clk, and chain 62 holds the top's egress_clk flops.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 62} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$egress_outside -max $scan_port_delay [get_ports {scan_in[62]}]
set_input_delay {*}$egress_outside -min 0 [get_ports {scan_in[62]}]
set_output_delay {*}$egress_outside -max $scan_port_delay [get_ports {scan_out[62]}]
set_output_delay {*}$egress_outside -min 0 [get_ports {scan_out[62]}]

# RESETS
# Both resets arrive raw at the west edge and reach reset synchronizers (those of the partitions included),
# which assert asynchronously and release on their own clock. Every level leaves reset on its own cycle and
# no protocol between levels relies on the order, so the release is bounded to four core cycles, which
# covers the 1.2 mm from the west pins to the top's logic at the east end. No hold check. After a core
# reset the egress FIFO's write pointer moves only at the fourth core_clk edge after the synchronizer
# releases (top_reset_ctrl), at least 13 core periods (9,629 ps) after the fall at the pin. The read side
# has stopped by the bound plus two egress_clk edges (under 5.6 ns), so any skew between the core reset's
# arrivals at the core and egress synchronizers that this bound allows leaves the read side stopped first.
# Timing takes every path from egress_rst_n from the input delay of section EGRESS RESET AT THE PIN, at
# the egress registers' mean clock arrival, so the bound leaves its wire about 1.3 ns once the tree is
# built. The egress side does not depend on it: it stops on the pin's sample until its synchronizer has
# asserted, however late (top_egress_out).
set reset_bound [expr {4 * [get_property [get_clocks core_clk] period]}]
set egress_reset_syncs [get_cells {u_logic.u_reset.u_egress_reset.stage* u_logic.u_reset.u_egress_reset_core.stage*}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports egress_rst_n] -to $egress_reset_syncs
set_false_path -hold -from [get_ports egress_rst_n] -to $egress_reset_syncs

# EGRESS RESET AT THE PIN
# The block decides whether a last beat on eg_* was accepted from egress_rst_n as its first sampling flop
# (u_egress_reset_sample) takes it from the pin at that egress_clk edge, as a receiver at the pins judges
# it. That path is timed as an egress input: a change of egress_rst_n from 0 to 350 ps after an edge at the
# pins is taken at the next edge, so the window in which it may count either way is the 350 ps before an
# edge.
set egress_reset_window 350
set_input_delay {*}$egress_outside -max [expr {[get_property [get_clocks egress_clk] period] - $egress_reset_window}] \
  [get_ports egress_rst_n]
set_input_delay {*}$egress_outside -min 0 [get_ports egress_rst_n]

# RESET TO THE STREAMS' READY
# in0_tready and in1_tready are 0 while core_rst_n is 0, through one gate from the pin, so that no beat
# transfers at an edge after the reset has fallen. That path is bounded to 300 ps from pin to pin. The
# output budget is added, since timing takes it from the required time.
set ready_reset_bound 300
set_max_delay -ignore_clock_latency [expr {$ready_reset_bound + $ingress_port_delay}] \
  -from [get_ports core_rst_n] -to [get_ports {in0_tready in1_tready}]

# EGRESS FIFO CROSSING
# core_clk and egress_clk are asynchronous. The paths between them are the FIFO's Gray pointers and the
# Gray count of sent packets into their synchronizers, and the FIFO words that the read side takes once
# a synchronized pointer shows them. Each is bounded to the shorter of the two periods, so that two steps
# of a Gray count never overlap at a synchronizer, and has no hold check.
set crossing_bound [expr {min([get_property [get_clocks core_clk] period], [get_property [get_clocks egress_clk] period])}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks egress_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks egress_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks egress_clk]
set_false_path -hold -from [get_clocks egress_clk] -to [get_clocks core_clk]
