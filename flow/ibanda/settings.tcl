# FLOORPLAN
set die_width 1146.528              ;# 21232 sites, from the partition row below
set die_height 233.28               ;# 864 rows of 0.27 um
set west_margin 4.32                ;# ingress wires from the ports to u_cond
set south_channel 12.096            ;# the top's routing, pipeline registers and clock trunk
set partition_channel 10.0
set partition_row_height 220.32      ;# the partitions stand in it, each as tall as it needs
set top_region_width 73.0
set edge_strip 6.48                 ;# egress registers
set macro_halo {2.0 2.0}            ;# x and y, around SRAMs and partitions
set macro_channel 10.368            ;# shared by both reorder columns
set macro_stack_gap 4.32
set macro_pin_clearance 6.0         ;# open space that every macro pin edge faces
set utilization_band {0.00 0.62}    ;# no target, a ceiling for placement (plan, section Utilization)
set pin_edges {
  in0_* west  in1_* west  core_clk west  egress_clk west  core_rst_n west  egress_rst_n west
  scan_* west  eg_* east
}
set macro_groups {
  reorder {u_logic.g_reorder*}
}
set channel_stages 4
set channel_stage_width 24.0
set clock_trunk_cell BUFx16f_ASAP7_75t_R

# POWER
set grid_script grid_top.tcl
set supply_pin_layer M7
set strap_pitch 5.4
set strap_offset 4.62                ;# the partitions' own M5 offset of 0.3 um, from the west margin
set top_strap_pitch 10.8

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set route_iterations 40
set route_time_limit 1200            ;# seconds
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# all three thresholds

# SCAN
set scan_clocks {core_clk egress_clk}
set scan_ports {core_clk {58 59 60 61} egress_clk {62}}
set max_chain_length 1500
set chain_column 10.0
set reset_sync_pattern {u_logic.u_reset.*}
set sync_first_stage_pattern {*.stage1*}         ;# bit_sync and reset_sync first stages of every name

# PLACEMENT
set place_density 0.62
set max_fanout 24
set max_wire_length 200.0           ;# repeaters on the long wires of the south channel
set slvt_cap 0.24                   ;# under the 25% limit, for repair after the clock tree
set slvt_slack_margin 20.0
set port_buffer BUFx4f_ASAP7_75t_L
set ingress_port_buffer BUFx6f_ASAP7_75t_L  ;# wires of up to 70 um to u_cond's north and south pins
set ingress_hold_target 8.0           ;# ps of hold that the ECO leaves each ingress port in the top's own timing
set ingress_hold_buffers {BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R}  ;# slower in turn
set reset_repeater_cell BUFx12f_ASAP7_75t_L  ;# egress_rst_n's repeaters to its synchronizers
set reset_repeater_pitch 80.0         ;# um between them
set reset_repeater_y 6.48             ;# in the south channel, under the partitions

# CLOCK TREE
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30.0
set hold_margin 10.0                ;# left for flat timing across the levels
set setup_margin 20.0               ;# for what extraction adds after the estimates
