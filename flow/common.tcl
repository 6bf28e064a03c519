set level $::env(LEVEL)
set results $::env(RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach abstract $::env(ABSTRACT_LEFS) {
  read_lef $abstract
}

# A stage that repairs hold sets corners to {slow fast} before it sources this file
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner_name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $lib_corner_name] : {}}]
  set lib_corner [dict get {slow SS fast FF typical TT} $lib_corner_name]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
  read_liberty {*}$scene $lib_dir/fakeram7_256x32.lib
  foreach view $::env(ABSTRACT_LIBS) {
    read_liberty {*}$scene [regsub {_slow\.lib$} $view _$lib_corner_name.lib]
  }
}

# DFFHQx4 and DFFLQx4 have no scan twin. The HB delay cells are kept for hold repair after the clock
# tree, since setup repair would use them as slow buffers.
set_dont_use {*x1p*_ASAP7* DFFHQx4* DFFLQx4* HB*_ASAP7*}

# CHAIN PINS
# Every hop of the cw_* and hd_* chains uses these heights on both of its edges.
set pin_pitch 0.192
set cw_pin_bottom 112.32
set hd_pin_bottom 4.32

# INGRESS PINS
# Stream 0 enters in the rows above the conditioner's macros and stream 1 in the rows below them, at the
# same heights in u_cond and at the block's west edge.
set in0_pin_bottom 199.8
set in1_pin_bottom 4.32

source $flow_dir/$level/settings.tcl

# PIN-EDGE STRAPS
# Left edges of the M5 strap pairs that the level adds beside its SRAMs' pin edges. The rails there end
# at the halo, and where the nearest pair of the regular pitch over the rows is more than the level's
# pin_edge_gap from that end, one pair stands 0.4 um outside the halo. The floorplan keeps its pins clear of them
# and the grid draws them.
proc pin_edge_straps {} {
  global pin_edge_straps pin_edge_gap macro_halo strap_pitch
  if {![info exists pin_edge_straps] || !$pin_edge_straps} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [lindex $macro_halo 0]
  set pair 0.312
  set places {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    # The kit's SRAMs have every pin on the west edge of the unturned macro
    if {[$inst getOrient] in {MY R180}} {
      set rail_end [expr {[$box xMax] / double($dbu) + $halo}]
      set regular [expr {0.3 + ceil(($rail_end - 0.3) / $strap_pitch) * $strap_pitch}]
      set gap [expr {$regular - $rail_end}]
      set x [expr {$rail_end + 0.4}]
    } else {
      set rail_end [expr {[$box xMin] / double($dbu) - $halo}]
      set regular [expr {0.3 + floor(($rail_end - $pair - 0.3) / $strap_pitch) * $strap_pitch}]
      set gap [expr {$rail_end - $regular - $pair}]
      set x [expr {$rail_end - 0.4 - $pair}]
    }
    set x [expr {round($x / 0.048) * 0.048}]
    if {$gap > $pin_edge_gap && [lsearch -real $places $x] < 0} {
      lappend places $x
    }
  }
  lsort -real $places
}

# Instance name without the escapes of the netlist, as the settings' patterns are written
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc load_stage {name} {
  global results
  read_db $results/$name.odb
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# A partition's outputs drive the top's wires and the next partition's inputs, whose limits it can not
# see. A slew limit on them has repair buffer long output wires inside the partition.
proc read_constraints {} {
  global platform output_slew
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  if {[info exists output_slew]} {
    set_max_transition $output_slew [all_outputs]
  }
}

# STAGE FIGURES
# One line for each figure, read by scripts/pnr_summary.py. Cell area counts standard cells without taps
# and fill.
proc stage_area {} {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      incr cells
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$area / $dbu / $dbu}] $cells
}

proc write_figures {name args} {
  global results
  lassign [stage_area] area cells
  set figures [dict create cell_area_um2 $area cells $cells]
  if {[llength [all_clocks]]} {
    dict set figures setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
    dict set figures setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    dict set figures hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
  set file [open $results/$name.figures w]
  foreach {key value} [dict merge $figures $args] {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $file "$key $value"
  }
  close $file
}

# Markers in a report of the router's checker, one "violation type" line each
proc count_violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# THRESHOLD SHARE
# Repair reaches for SLVT first. While the share is over the cap, the SLVT cells with the most setup
# slack go back to LVT, each kept only if its slack stays above the margin. Every repair can add SLVT,
# so this runs after each of them.
proc instance_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

proc limit_slvt {} {
  global slvt_cap slvt_slack_margin
  set db [ord::get_db]
  set logic_cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt [list $inst [instance_slack $inst]]
    }
  }
  set excess [expr {[llength $slvt] - int($slvt_cap * $logic_cells)}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $slvt] {
    lassign $entry inst slack
    if {$swapped >= $excess || $slack < $slvt_slack_margin} {
      break
    }
    set master [$inst getMaster]
    $inst swapMaster [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {[instance_slack $inst] < $slvt_slack_margin} {
      $inst swapMaster $master
    } else {
      incr swapped
    }
  }
  set left [expr {[llength $slvt] - $swapped}]
  puts "threshold share: $swapped SLVT cells back to LVT, $left of $logic_cells left"
}

# DESIGN RULES
# Repair leaves constant nets alone, and scan_en is held at 0 in functional mode. Its case is lifted
# for every repair of slew and fanout, so that its tree meets the limits that shift mode needs. Slew is
# repaired to 90% of the limit, because sign-off's extraction read a repair buffer's input at 334 ps
# against 320 where the flow's own extraction had it under.
proc repair_rules {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
