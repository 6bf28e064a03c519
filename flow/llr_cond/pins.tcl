# INGRESS PINS
if {$in0_pin_edge eq "west"} {
  chain_pins west in0 {tvalid tlast tuser tready tdata} $in0_pin_bottom $ingress_pin_pitch
}
if {$in1_pin_edge eq "west"} {
  chain_pins west in1 {tvalid tlast tready tdata} $in1_pin_bottom $ingress_pin_pitch
}

# CHAIN PINS
chain_pins east cw_out {valid type dest addr last data} $cw_pin_bottom $pin_pitch

# SOUTH EDGE
# The clock pin sits under the middle of the partition, facing the south channel, where the top's branch
# ends. Pins keep clear of the M5 strap pairs, which the top continues across the south channel.
set center_x [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list [between_straps $center_x 0.3] 0.0] -force_to_die_boundary
set_io_pin_constraint -pin_names {core_rst_n scan_en scan_in* scan_out* grant_* credit_return} \
  -region bottom:[expr {$center_x - 30.0}]-[expr {$center_x + 30.0}]
set south_from [expr {$center_x - 30.0}]

set north_exclusions {}

# Where a band is too low for its ingress pins, the stream enters across the south or north edge at the
# west end instead
if {$in1_pin_edge eq "south"} {
  set_io_pin_constraint -pin_names {in1_*} -region bottom:1.0-$in1_pin_end
  set south_from 1.0
}
if {$in0_pin_edge eq "north"} {
  set_io_pin_constraint -pin_names {in0_*} -region top:1.0-$in0_pin_end
  set north_exclusions [strap_exclusions top 1.0 $in0_pin_end 0.3 0.312]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.384 \
  {*}[strap_exclusions bottom $south_from [expr {$center_x + 30.0}] 0.3 0.312] {*}$north_exclusions
