source [file join [file dirname [info script]] common.tcl]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Macros of one master, sorted into the level's groups by name pattern. A macro that matches no group,
# or more than one, stops the run.
proc find_macros {master groups} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach {group pattern} $groups {
    dict set found $group {}
  }
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend named [list [plain_name $inst] $inst]
    }
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    set inst [lindex $entry 1]
    set hits {}
    foreach {group pattern} $groups {
      if {[string match $pattern [plain_name $inst]]} {
        lappend hits $group
      }
    }
    if {[llength $hits] != 1} {
      error "macro [plain_name $inst] matches groups {$hits}"
    }
    dict lappend found [lindex $hits 0] $inst
  }
  return $found
}

# Left edges of macro columns on a 0.432 um grid (sites and M5 tracks), the first half from the west
# edge and the second half mirrored from the east edge.
proc macro_columns {margin width channel per_side} {
  set step [expr {16.72 + $channel}]
  set west {}
  set east {}
  for {set i 0} {$i < $per_side} {incr i} {
    lappend west [snap_up [expr {$margin + $i * $step}] 0.432]
    lappend east [snap_down [expr {$width - $margin - 16.72 - $i * $step}] 0.432]
  }
  concat $west [lreverse $east]
}

# Spans of an edge that the grid's strap pairs will cover, widened by 0.25 um for the spacing of wide
# metal, as place_pins -exclude options. Pins are placed before the grid exists, so the pin placer can
# not see the straps.
proc strap_exclusions {edge from to offset pair_width} {
  global strap_pitch
  set pairs {}
  set first [expr {$offset + floor(($from - $offset) / $strap_pitch) * $strap_pitch}]
  for {set x $first} {$x < $to} {set x [expr {$x + $strap_pitch}]} {
    lappend pairs $x
  }
  set spans {}
  foreach x [concat $pairs [pin_edge_straps]] {
    set low [expr {max($x - 0.25, $from)}]
    set high [expr {min($x + $pair_width + 0.25, $to)}]
    if {$high > $low} {
      lappend spans -exclude $edge:[format %.3f $low]-[format %.3f $high]
    }
  }
  return $spans
}

# An M5 track halfway between two strap pairs, near x
proc between_straps {x offset} {
  global strap_pitch
  set x [expr {$offset + round(($x - $offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch + $strap_pitch / 2}]
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc add_region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Bits of a chain bus, in port order, at one pitch up a west or east edge on M4. Both ends of every
# hop use the same order and heights, so a chain crosses each channel as straight wires.
proc chain_pins {edge prefix fields bottom pitch} {
  global die_width
  set block [ord::get_db_block]
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y $bottom
  foreach field $fields {
    set name ${prefix}_$field
    set names {}
    if {[$block findBTerm $name] ne "NULL"} {
      lappend names $name
    }
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
      lappend names "$name\[$i\]"
    }
    if {![llength $names]} {
      error "no port $name"
    }
    foreach pin $names {
      place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
      set y [expr {$y + $pitch}]
    }
  }
  return $y
}

# Signal pins of an earlier layout, shape for shape, from the PINS section of its DEF. A port without a pin
# there stops the run.
proc hold_pins {def_path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $def_path]
  set entry ""
  set in_pins 0
  set held 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$block getDbUnitsPerMicron]} {
      error "$def_path: $units units a micron, the design has [$block getDbUnitsPerMicron]"
    }
    if {[regexp {^PINS } $line]} {
      set in_pins 1
      continue
    }
    if {!$in_pins} {
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    append entry " " [string trim $line]
    if {![string match "*;" $entry]} {
      continue
    }
    if {![regexp {USE (POWER|GROUND)} $entry]} {
      set number {(-?\d+)}
      if {![regexp {^\s*- (\S+) } $entry -> name] || [regexp -all {\+ LAYER } $entry] != 1
          || ![regexp "\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)" $entry -> layer x0 y0 x1 y1]
          || ![regexp "\\+ (PLACED|FIXED) \\( $number $number \\) N ;" $entry -> status x y]} {
        error "$def_path: pin entry not read: $entry"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "$def_path: pin $name is not a port of $::level"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]
      $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
      incr held
    }
    set entry ""
  }
  close $stream
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "$def_path: no pin for port [$bterm getName]"
    }
  }
  puts "held $held pins of $def_path"
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $level

# OUTLINE
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
source $flow_dir/$level/macros.tcl

# PINS
# A revision that must keep the pins of an earlier layout takes them from its DEF.
if {[info exists ::env(PIN_DEF)]} {
  hold_pins $::env(PIN_DEF)
} else {
  source $flow_dir/$level/pins.tcl
}

# TAPS
# The halo cuts the rows around each macro, so it is also the keep-out that utilization counts against.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# CLOCK TRUNK
if {[file exists $flow_dir/$level/clock_trunk.tcl]} {
  source $flow_dir/$level/clock_trunk.tcl
}

save_stage 1_floorplan
