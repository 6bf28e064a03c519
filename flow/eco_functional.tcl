set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

read_db $::env(START_ODB)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START
# Masters and places of the released cells, to count what the patch adds, resizes and moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# BOUNDARY CELLS
# Registers are found by their name without the flop type that synthesis appends. Inferred clock gates
# are found by the first register that they clock, as the patch names them.
set boundary [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set boundary [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [plain_name $inst]]} {
    continue
  }
  set clocked {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $inst} {
      lappend clocked [regsub {\$_[A-Z0-9_]+_$} [plain_name [$iterm getInst]] {}]
    }
  }
  if {[llength $clocked]} {
    dict set boundary gate:[lindex [lsort $clocked] 0] $inst
  }
}

proc boundary_inst {key} {
  global boundary
  if {![dict exists $boundary $key]} {
    error "eco: no cell $key in the routed database"
  }
  dict get $boundary $key
}

# Some nets (scan_en, the clock tree) are marked dont_touch against repair. The patch lifts the mark
# for its own connection only.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Repair may have put a net's name behind buffers and hold delay cells that were sized for its old loads.
# A new load joins the net at the buffers' root.
proc buffer_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [$input isSpecial] || [llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

# NETS OF THE PATCH
set new_nets [dict create]
set tie_count 0
set added {}
proc patch_net {reference} {
  global block db new_nets tie_count
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the released netlist is not in the routed database"
      }
      return [buffer_root $net]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    pin {
      set iterm [[boundary_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        global added_flops
        if {[lsearch -exact $added_flops [$iterm getInst]] < 0} {
          error "eco: $name/$pin drives no net"
        }
        set net [odb::dbNet_create $block eco_[string map {. _ [ _ ] _} $name]_$pin]
        join_net $iterm $net
      }
      return $net
    }
    const {
      global added
      set master [$db findMaster [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master eco_tie_[incr tie_count]]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      lappend added $tie
      return $net
    }
  }
}

# NEW CELLS AND REGISTERS
# Every register is a scan flop from the start, as the scan swap makes them.
set scan_enable [[$block findBTerm scan_en] getNet]
set added_flops {}
foreach cell [concat $eco_new_registers $eco_new_cells] {
  lassign $cell name master connections
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt] $name]
    join_net [$inst findITerm SE] $scan_enable
    lappend added_flops $inst
    dict set boundary [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  }
  lappend added $inst
  foreach {pin reference} $connections {
    if {$pin eq "CLK" && [lindex $reference 0] eq "port"} {
      continue
    }
    join_net [$inst findITerm $pin] [patch_net $reference]
  }
}
foreach cell $eco_new_cells {
  lassign $cell name master connections
  set inst [$block findInst eco_[string trim $name _]]
  foreach {pin reference} $connections {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      join_net [$inst findITerm $pin] [patch_net $reference]
    }
  }
}

# ENDPOINTS
# Each changed input leaves its released net for the patched cone. The released net is kept for the
# sweep below.
set released_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint key pin reference
  set iterm [[boundary_inst $key] findITerm $pin]
  set old [$iterm getNet]
  leave_net $iterm
  join_net $iterm [patch_net $reference]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
  }
}

# RELEASED NETS DRIVEN ANEW
# The patched cone takes over the net at the root of its buffers, with every load that it had. The
# released driver is taken out and its inputs join the sweep.
set removed {}
foreach entry $eco_redriven {
  lassign $entry name reference
  set released [$block findNet $name]
  if {$released eq "NULL"} {
    error "eco: net $name of the released netlist is not in the routed database"
  }
  set released [buffer_root $released]
  set patched [patch_net $reference]
  foreach iterm [$released getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {![$input isOutputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend released_nets [[$input getNet] getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
  }
  foreach iterm [$patched getITerms] {
    leave_net $iterm
    join_net $iterm $released
  }
  dict set new_nets [lindex $reference 1] $released
  odb::dbNet_destroy $patched
}

# SWEEP
# Logic whose output no longer reaches a load is taken out, back to the boundary.
while {[llength $released_nets]} {
  set net [$block findNet [lindex $released_nets end]]
  set released_nets [lrange $released_nets 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|FILL|fakeram)} [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend released_nets [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] swept"
set file [open $results/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# CLOCKS OF THE NEW REGISTERS
# Each new register joins the leaf net of the released register that feeds its D input most closely,
# which is on the same clock.
foreach flop $added_flops {
  set clock_net ""
  set queue [list [[$flop findITerm D] getNet]]
  set seen {}
  while {$clock_net eq "" && [llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [lsearch -exact $added_flops $driver] < 0} {
        set clock_net [$clock getNet]
        break
      }
      foreach input [$driver getITerms] {
        if {![$input isOutputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  if {$clock_net eq ""} {
    error "eco: no clocked register behind [$flop getName]"
  }
  join_net [$flop findITerm CLK] $clock_net
}
global_connect

# PLACEMENT
# A new cell starts at the mean place of the released cells that it drives, or, where it drives only new
# cells, at the mean of their places. The cones end at released registers and gates, so every cell lands
# beside the logic that it serves. Legalization then moves it to a free site with every released cell
# locked.
remove_fillers
proc pin_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Cells that were there before a step are locked through it, so that only new and resized cells move
proc lock {held} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc load_place {inst} {
  global added target
  set name [$inst getName]
  if {[info exists target($name)]} {
    return $target($name)
  }
  set target($name) {}
  set xs {}
  set ys {}
  set later {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # Scan and clock pins, wide nets such as scan_en and the partitions would pull a cell away from
    # its logic.
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || [$other isOutputSignal] || [[$load getMaster] isBlock]
          || [[$other getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[lsearch -exact $added $load] < 0} {
        lassign [pin_centre $load] x y
        lappend xs $x
        lappend ys $y
      } else {
        lappend later $load
      }
    }
  }
  if {![llength $xs]} {
    foreach load $later {
      set place [load_place $load]
      if {[llength $place]} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
  }
  if {[llength $xs]} {
    set target($name) [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                            [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  return $target($name)
}

foreach inst $added {
  set place [load_place $inst]
  if {![llength $place]} {
    error "eco: [$inst getName] drives no placed cell"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
set locked [lock $before]
detailed_placement
check_placement -verbose

# CLOCK LEAVES
# A new register takes the leaf net of the nearest released register on the same clock, so that it is
# clocked as its neighbours are.
foreach flop $added_flops {
  set leaf_net [[$flop findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf_driver getName] -> clock]} {
    continue
  }
  lassign [pin_centre $flop] x y
  set best 1e18
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_*_$clock [$leaf getName]]} {
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$iterm isOutputSignal] || [lsearch -exact $added_flops $other] >= 0
          || ![string match SDF* [[$other getMaster] getName]]} {
        continue
      }
      lassign [pin_centre $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set leaf_net $net
      }
    }
  }
  leave_net [$flop findITerm CLK]
  join_net [$flop findITerm CLK] $leaf_net
}

# PORT BRANCHES
# A port such as scan_en reaches its loads through a tree of buffers. A new cell that reads the port
# takes the branch of that tree whose buffer is nearest to it, not the port's own net at the block edge.
proc port_branches {net} {
  set branches [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        continue
      }
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches $output
        lappend queue $output
      }
    }
  }
  return $branches
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || ![llength [$net getBTerms]] || [[$iterm getMTerm] getName] in {CLK}} {
      continue
    }
    lassign [pin_centre $inst] x y
    set best 1e18
    set nearest $net
    foreach branch [port_branches $net] {
      foreach other [$branch getITerms] {
        if {[$other isOutputSignal]} {
          lassign [pin_centre [$other getInst]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $branch
          }
        }
      }
    }
    if {$nearest ne $net} {
      leave_net $iterm
      join_net $iterm $nearest
    }
  }
}

# SCAN ENABLE
# A new register takes the scan enable net of the nearest released scan register.
foreach flop $added_flops {
  lassign [pin_centre $flop] x y
  set best 1e18
  set enable_net ""
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added_flops $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [pin_centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set enable_net [[$inst findITerm SE] getNet]
    }
  }
  leave_net [$flop findITerm SE]
  join_net [$flop findITerm SE] $enable_net
}

# SCAN CHAIN
# The new registers go into the chain of their clock, in front of the chain register nearest to them.
source $flow_dir/scan_eco.tcl

# FIRST ROUTE
# The patch is routed as placed. Repair then works on extracted wires, as the routed ECO stage of the flow
# does, so that it reaches only the paths that really miss.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unlock $locked
global_route -start_incremental

# Cells that repair adds carry the prefix of the patch, so that every new cell is told by its name. The
# wires of every net on a new, resized or moved cell are taken out and routed again.
set touched [dict create]
proc route_changes {since} {
  global touched added_flops results route_iterations route_time_limit
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $since $name]} {
      if {[dict get $since $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
    } elseif {![string match eco_* $name] && [lsearch -exact $added_flops $inst] < 0} {
      $inst rename eco_$name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1
}

route_changes $before

# REPAIR ON THE ROUTED PATCH
# Released cells stay locked and no released buffer is taken out. Sizing may reach the released drivers
# of the patched cones, and buffers go onto their nets. The margins are those of the flow's routed ECO
# stage. Every released endpoint meets them already, so the repair reaches the patch's own paths.
set eco_setup_margin 5.0
set eco_hold_margin 5.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
set round [snapshot]
set locked [lock $round]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_pin_swap -skip_buffer_removal
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_buffer_removal
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -max_buffer_percent 2
set_dont_use {HB*_ASAP7*}
repair_rules
detailed_placement
check_placement -verbose
unlock $locked
route_changes $round

# ANTENNAS
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1
  set antennas [check_antennas -report_file $results/eco_antenna.rpt]
}

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [dict size $touched] nets routed again, $moved released cells moved"

# FILL AND FINAL DATABASE
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/eco_drc.rpt
set violations [count_violations $results/eco_drc.rpt]
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $results/eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $results/eco_timing.rpt
write_figures eco drc $violations antennas $antennas cells_added [llength $added] cells_swept [llength $removed] \
  cells_moved $moved nets_rerouted [dict size $touched]
if {$violations > 0 || $moved > 0} {
  error "eco: $violations routing violations, $moved released cells moved"
}
