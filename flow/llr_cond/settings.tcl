# FLOORPLAN
set die_width 194.832               ;# 3608 sites of 0.054 um
set die_height 206.28               ;# 764 rows of 0.27 um
set west_margin 0.864               ;# the ingress pins stand above and below the history column
set macro_halo {1.08 0.54}          ;# x and y
set macro_channel 4.752             ;# shared by two facing pin edges
set macro_stack_gap 21.6             ;# the transfer engine's channel between the stacks
set table_gap 4.32                   ;# between the two 256x32 macros of a stream
set stack_bottom 4.32                ;# the lower stacks' height, or centred between the bands if 0
set macro_pin_clearance 4.8         ;# open space that every macro pin edge faces
set east_strip_min 4.32             ;# cw_out_* registers next to their pins
set cw_pin_bottom 109.44            ;# 2.88 um below the decoders' chain pins, so that all 497 fit
set ingress_pin_pitch $pin_pitch
set in0_pin_edge north
set in0_pin_end 60.0                 ;# the east end of the in0_* pins on the north edge
set in1_pin_edge south
set in1_pin_end 55.0                 ;# the east end of the in1_* pins on the south edge
set output_region_width 4.32        ;# a region for the cw_out_* registers beside their pins, if wider than 0
set utilization_band {0.60 0.64}    ;# 62% (plan, section Utilization)
set pin_edges {
  in0_* north  in1_* south  cw_out_* east
  core_clk south  core_rst_n south  scan_* south  grant_* south  credit_return south
}
set macro_groups {
  history {u_stream?.u_history.*}
  map     {u_stream?.u_map.*}
  profile {u_stream?.u_profile.*}
  slot    {u_slots.*}
}

# POWER
set grid_script grid_partition.tcl
set supply_pin_layer M6
set strap_pitch 5.4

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
set scan_ports {core_clk {0 1 2 3 4 5 6 7 8 9}}
set max_chain_length 1500
set chain_column 10.0
set reset_sync_pattern {u_reset_sync.*}
set sync_first_stage_pattern {*_sync.stage1*}

# PLACEMENT
set place_density 0.55
set max_fanout 24
set max_wire_length 120.0             ;# nets between the two macro stacks run over the columns
set slvt_cap 0.24                   ;# under the 25% limit, for repair after the clock tree
set slvt_slack_margin 20.0
set port_buffer BUFx4f_ASAP7_75t_L
set output_slew 150.0               ;# ps, at the partition outputs

# CLOCK TREE
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30.0
set hold_margin 20.0                ;# left for flat timing across the levels and for extraction, which took 16 ps from the ingress ports at FF
set setup_margin 20.0               ;# for what extraction adds after the estimates

# OUTLINES
# A named outline of floorplans.tcl replaces the outline above. Each one lists what it changes against the
# 816-row outline of release 1.1.
if {[info exists ::env(FLOORPLAN)]} {
  source $flow_dir/$level/floorplans.tcl
  if {![dict exists $floorplans $::env(FLOORPLAN)]} {
    error "$level has no floorplan $::env(FLOORPLAN)"
  }
  dict for {name value} [dict merge $outline_816 [dict get $floorplans $::env(FLOORPLAN)]] {
    set $name $value
  }
}
