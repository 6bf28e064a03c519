# FLOORPLAN
set die_width 205.956               ;# 3814 sites of 0.054 um
set die_height 211.68               ;# 784 rows of 0.27 um
set edge_strip 6.48                 ;# west and east edge registers of the chains
set macro_halo {2.0 2.0}            ;# x and y
set macro_channel 8.64              ;# between macro columns, for pin escape and hold buffers
set macro_stack_gap 4.32
set macro_pin_clearance 6.0         ;# open space that every macro pin edge faces
set utilization_band {0.50 0.54}    ;# about 52% at the base (plan, section Utilization)
set pin_edges {
  cw_in_* west  hd_in_* west  cw_out_* east  hd_out_* east
  core_clk south  core_rst_n south  scan_* south  dec_id* south
}
set macro_groups {
  posterior_b0 {u_post_mem.g_bank\[0\]*}
  posterior_b1 {u_post_mem.g_bank\[1\]*}
  check        {u_check_mem.*}
}

# POWER
set grid_script grid_partition.tcl
set supply_pin_layer M6
set strap_pitch 5.4
set pin_edge_straps 1               ;# the central column's rails end 5 um past the nearest regular pair
set pin_edge_gap 4.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set route_iterations 40
set route_time_limit 1200            ;# seconds
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# all three thresholds

# SCAN
set scan_clocks {core_clk}
set scan_ports {core_clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set max_chain_length 1500
set chain_column 10.0
set reset_sync_pattern {u_reset_sync.*}
set sync_first_stage_pattern {*_sync.stage1*}

# PLACEMENT
set place_density 0.62
set max_fanout 24
set max_wire_length 200.0
set slvt_cap 0.24                   ;# under the 25% limit, for repair after the clock tree
set slvt_slack_margin 20.0
set port_buffer BUFx4f_ASAP7_75t_L
set output_slew 150.0               ;# ps, at the partition outputs

# CLOCK TREE
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30.0
set hold_margin 10.0                ;# left for flat timing across the levels
set setup_margin 20.0               ;# for what extraction adds after the estimates

# ROUTED REPAIR
# The chain inputs come within 0.1 ps of their budget in sign-off, whose reference for the port budget
# lies up to 5.4 ps from the flow's, so the routed repair keeps 10 ps in hand.
set eco_setup_margin 10.0
