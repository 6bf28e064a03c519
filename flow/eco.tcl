set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

# ROUNDS
# The second round repairs what the first left on its own new wires.
set stage $::env(STAGE)
set start [dict get {9_eco 9_route 9_eco2 9_eco} $stage]
load_stage $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
set found [dict create \
  found_setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  found_setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  found_hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ROUTED CELLS
# Their masters and places are kept to find the cells and nets that the repair changed.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# LEVEL'S OWN STEPS
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}

# REPAIR
# Sizing alone first, then buffering for what sizing can not reach. No buffer is taken out, because the
# net that would replace it has no extracted wire yet and reads too fast. The HB delay cells are freed
# for hold only, as after the clock tree. The margins are small, because these wires are the real ones.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5.0
}
set eco_hold_margin 2.0
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_pin_swap
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -max_buffer_percent 2
set_dont_use {HB*_ASAP7*}
repair_rules
limit_slvt

# LEGALIZE NEW AND RESIZED CELLS
# Every unchanged cell is locked through the legalization, so that only new and resized cells move. A
# lock during the repair itself would also stop the sizing of those cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# TOUCHED NETS
# The wires of every net on a new, resized or moved cell are taken out and routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $results/${stage}_congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/${stage}_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
set violations [count_violations $results/${stage}_drc.rpt]

# Saved before extraction, which drops the router's patches
save_stage $stage

# REPAIRED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
write_figures $stage drc $violations changed_cells [llength $changed] rerouted_nets [dict size $touched] {*}$found
if {$violations > 0} {
  error "$violations routing violations left, see ${stage}_drc.rpt"
}
