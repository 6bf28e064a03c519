# CONDITIONER OUTLINES
# Every outline that was judged at placement and global route, by name, so that each one can be built
# again with make FLOORPLAN_llr_cond=NAME. Each entry lists the settings that it changes. The 764-row
# outlines centre the macro stacks, which leaves bands of 17.28 um below and 16.68 um above them, and
# the ingress pins take three M4 tracks a pin inside those bands.
set floorplans {
  rows764 {
    die_height 206.28
    in0_pin_bottom 191.04
    in1_pin_bottom 1.44
    ingress_pin_pitch 0.144
    cw_pin_bottom 109.44
  }
  rows764_held {
    die_height 206.28
    in0_pin_bottom 191.04
    in1_pin_bottom 1.44
    ingress_pin_pitch 0.144
    cw_pin_bottom 109.44
    output_region_width 4.32
  }
  rows764_up {
    die_height 206.28
    stack_bottom 4.32
    in0_pin_bottom 191.04
    ingress_pin_pitch 0.144
    in1_pin_edge south
    in1_pin_end 55.0
    cw_pin_bottom 109.44
  }
  rows764_up_held {
    die_height 206.28
    stack_bottom 4.32
    in0_pin_bottom 191.04
    ingress_pin_pitch 0.144
    in1_pin_edge south
    in1_pin_end 55.0
    cw_pin_bottom 109.44
    output_region_width 4.32
  }
  rows764_mid {
    die_height 206.28
    stack_bottom 10.8
    macro_stack_gap 19.44
    in0_pin_edge north
    in0_pin_end 60.0
    in1_pin_bottom 0.48
    ingress_pin_pitch 0.096
    cw_pin_bottom 109.44
  }
  rows764_mid_held {
    die_height 206.28
    stack_bottom 10.8
    macro_stack_gap 19.44
    in0_pin_edge north
    in0_pin_end 60.0
    in1_pin_bottom 0.48
    ingress_pin_pitch 0.096
    cw_pin_bottom 109.44
    output_region_width 4.32
  }
  rows764_channel {
    die_height 206.28
    stack_bottom 4.32
    macro_stack_gap 25.92
    in0_pin_edge north
    in0_pin_end 60.0
    in1_pin_edge south
    in1_pin_end 55.0
    cw_pin_bottom 109.44
  }
  rows764_channel_held {
    die_height 206.28
    stack_bottom 4.32
    macro_stack_gap 25.92
    in0_pin_edge north
    in0_pin_end 60.0
    in1_pin_edge south
    in1_pin_end 55.0
    cw_pin_bottom 109.44
    output_region_width 4.32
  }
  rows764_channel_low {
    die_height 206.28
    stack_bottom 4.32
    macro_stack_gap 21.6
    in0_pin_edge north
    in0_pin_end 60.0
    in1_pin_edge south
    in1_pin_end 55.0
    cw_pin_bottom 109.44
    output_region_width 4.32
  }
}
