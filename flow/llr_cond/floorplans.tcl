# CONDITIONER OUTLINES
# Every outline that was judged at placement and global route, by name, so that each one can be built
# again with make FLOORPLAN_llr_cond=NAME. Each entry lists what it changes against the 816-row outline
# of release 1.1 below. Without a stack height the 764-row outlines centre the macro stacks, which leaves
# bands of 17.28 um below and 16.68 um above them. rows764_channel_low is the outline of settings.tcl.
set outline_816 {
  die_height 220.32
  stack_bottom 0.0
  macro_stack_gap 4.32
  in0_pin_edge west
  in0_pin_bottom 199.8
  in0_pin_end 0.0
  in1_pin_edge west
  in1_pin_bottom 4.32
  in1_pin_end 0.0
  ingress_pin_pitch 0.192
  cw_pin_bottom 112.32
  output_region_width 0.0
}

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
