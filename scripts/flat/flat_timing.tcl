set mode $::env(MODE)
set corner $::env(CORNER)
set build $::env(BUILD)
set out $::env(FLAT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}

# LIBRARIES
# Both corners, as the flow reads them. The partitions' own Liberty views are not read, so that their
# instances link to the routed netlists.
set corners {slow fast}
define_corners {*}$corners
foreach scene $corners {
  set lib_corner [dict get {slow SS fast FF} $scene]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  read_liberty -corner $scene $lib_dir/fakeram_256x128.lib
  read_liberty -corner $scene $lib_dir/fakeram7_256x32.lib
}

# NETLISTS
foreach level {llr_cond ldpc_dec ibanda} {
  read_verilog $build/$level/pnr/final.v
}
link_design ibanda

set partitions {}
foreach master {llr_cond ldpc_dec} {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    dict set partitions [get_full_name $cell] $master
  }
}
if {[dict size $partitions] != 5} {
  error "expected five partition instances, found [dict keys $partitions]"
}

# CONSTRAINTS
# Read before the parasitics, as the flow's final stage does, so that the port budgets take the same
# reference register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
foreach scene $corners {
  read_spef -corner $scene $build/ibanda/pnr/spef/ibanda_$scene.spef
  dict for {instance level} $partitions {
    read_spef -corner $scene -path $instance $build/$level/pnr/spef/${level}_$scene.spef
  }
}

# ANNOTATION
# A driver whose net reaches no other pin has no routed wire, so it has no parasitics either. Every
# other driver without them fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in: $annotation"
}

# SLACK FIGURES
proc path_levels {path_end} {
  global partitions
  set levels {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set level top
    dict for {instance master} $partitions {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return $levels
}

proc check_figures {side scene} {
  set figures [dict create]
  dict set figures wns [format %.2f [worst_slack -$side -corner $scene]]
  dict set figures tns [format %.2f [total_negative_slack -$side -corner $scene]]
  set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    error "no $side path at the $scene corner"
  }
  dict set figures start [get_full_name [get_property $worst startpoint]]
  dict set figures end [get_full_name [get_property $worst endpoint]]
  dict set figures slack [format %.2f [get_property $worst slack]]
  dict set figures levels [path_levels $worst]
  return $figures
}

proc failing_endpoints {side scene} {
  llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -endpoint_path_count 1 \
             -group_path_count 1000000]
}

set binding [dict get {slow max fast min} $corner]
set other [dict get {max min min max} $binding]
set check_name {max setup min hold}
set results [dict create]
foreach side [list $binding $other] {
  dict set results $side [check_figures $side $corner]
}

# INGRESS PATHS
# The block's input budget binds on the ingress streams, so their worst paths are given on their own.
set ingress_paths [get_ports -quiet -filter {direction == input} {in0_* in1_*}]
if {[llength $ingress_paths]} {
  foreach side [list $binding $other] {
    set worst [lindex [find_timing_paths -from $ingress_paths -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 1] 0]
    if {$worst eq ""} {
      error "no $side path from the ingress ports at the $corner corner"
    }
    dict set results ingress $side [format "%.2f ps %s" [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]]]
  }
}

# After a search that returns many paths, the points of a path found later can not be read. The failing
# endpoints are therefore counted once every worst path has been read.
foreach side [list $binding $other] {
  dict set results $side violations [failing_endpoints $side $corner]
}

# REPORT
set report $out/flat_${mode}_$corner.rpt
set file [open $report w]
puts $file "Flat timing of ibanda in the $mode mode at the $corner corner: [dict size $partitions] partitions linked from\
  their routed netlists"
puts $file ""
puts $file $annotation
puts $file "drivers without parasitics on nets that reach no other pin: $unloaded"
puts $file "drivers without parasitics on connected nets: [llength $unannotated]"
foreach name $unannotated {
  puts $file "  $name"
}
foreach side [list $binding $other] {
  set figures [dict get $results $side]
  puts $file ""
  puts $file "[dict get $check_name $side] at $corner: worst slack [dict get $figures wns] ps, total negative slack\
    [dict get $figures tns] ps, [dict get $figures violations] failing endpoints"
}
close $file

# Over both corners, as the flow's final stage prints them
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report

# CLOCK AT THE PARTITION PINS
# A partition pin is a hierarchical pin and holds no arrival, so the arrival is read at the pins that
# its clock net reaches inside the partition.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

set file [open $report a]
puts $file ""
puts $file "core_clk at the partition clock pins, $corner corner"
puts $file [format "%-8s %-44s %10s %10s" instance "first pin inside" "early (ps)" "late (ps)"]
set lates {}
dict for {instance master} $partitions {
  set inside [get_nets $instance/core_clk]
  set loads [get_pins -quiet -of_objects $inside -filter "direction == input"]
  if {![llength $loads]} {
    error "no pin on $instance/core_clk inside the partition"
  }
  set first [lindex $loads 0]
  lassign [clock_arrival $first $corner] early late
  puts $file [format "%-8s %-44s %10.1f %10.1f" $instance [get_full_name $first] $early $late]
  dict set results latency $instance [list $early $late]
  lappend lates $late
}
puts $file [format "%-53s %21.1f" spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
close $file

report_clock_latency -clock core_clk -scenes $corner -digits 1 >> $report

# CLOCK AT THE REGISTERS
# The port budgets count from the mean arrival of every rising-edge register of core_clk, midway between
# early and late. The registers at the ends of the ingress port paths are compared with that mean, and
# each partition's insertion delay is its registers' mean arrival less the arrival at its clock pin.
proc register_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

set ingress_inputs [get_ports -quiet -filter {direction == input} {in0_* in1_*}]
set port_registers {}
if {[llength $ingress_inputs]} {
  foreach endpoint [get_fanout -from $ingress_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $endpoint]] 1
  }
}
set arrivals {}
set port_arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set time [register_arrival $pin $corner]
  if {$time eq ""} {
    continue
  }
  set name [get_full_name $cell]
  set level top
  dict for {instance master} $partitions {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  dict lappend arrivals $level $time
  dict lappend arrivals all $time
  if {[dict exists $port_registers $name]} {
    lappend port_arrivals $time
  }
}
if {![dict exists $arrivals all]} {
  error "no register of core_clk has an arrival at the $corner corner"
}
lassign [spread [dict get $arrivals all]] block_mean
set file [open $report a]
puts $file ""
puts $file "core_clk at the registers, $corner corner (midway between early and late)"
puts $file [format "%-8s %8s %10s %10s %10s %16s" level registers "mean (ps)" "min (ps)" "max (ps)" "insertion (ps)"]
dict for {level times} $arrivals {
  lassign [spread $times] mean low high
  set insertion ""
  if {[dict exists $results latency $level]} {
    set insertion [format %.1f [expr {$mean - [tcl::mathop::+ {*}[dict get $results latency $level]] / 2.0}]]
    dict set results insertion $level $insertion
  }
  puts $file [format "%-8s %8d %10.1f %10.1f %10.1f %16s" $level [llength $times] $mean $low $high $insertion]
}
if {[llength $port_arrivals]} {
  lassign [spread $port_arrivals] mean low high
  dict set results port_skew [format "%.1f %.1f %.1f" [expr {$mean - $block_mean}] [expr {$low - $block_mean}] \
    [expr {$high - $block_mean}]]
  puts $file [format "ingress port registers: %d, mean %.1f ps (%+.1f from the block mean), %+.1f to %+.1f" \
    [llength $port_arrivals] $mean [expr {$mean - $block_mean}] [expr {$low - $block_mean}] [expr {$high - $block_mean}]]
}
close $file
report_clock_skew -clock core_clk -scenes $corner -digits 1 >> $report

# PATHS
report_checks -path_delay $binding -scenes $corner -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay $other -scenes $corner -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner >> $report

# SUMMARY
set failures {}
if {[llength $unannotated] || $partial} {
  lappend failures "[expr {[llength $unannotated] + $partial}] drivers without full parasitics"
}
if {[dict get $results $binding wns] < 0} {
  lappend failures "[dict get $check_name $binding] slack [dict get $results $binding wns] ps in $mode at $corner"
}

set file [open $out/flat_${mode}_$corner.sum w]
puts $file "mode $mode"
puts $file "corner $corner"
foreach side [list $binding $other] {
  set name [dict get $check_name $side]
  foreach key {wns tns violations slack start end levels} {
    set value [dict get $results $side $key]
    puts $file "${name}_$key [expr {$key in {wns tns slack} ? "$value ps" : $value}]"
  }
}
dict for {instance times} [dict get $results latency] {
  puts $file "clock_${instance} [format "%.1f %.1f" {*}$times] ps"
}
if {[dict exists $results ingress]} {
  dict for {side text} [dict get $results ingress] {
    puts $file "ingress_[dict get $check_name $side]_slack $text"
  }
}
if {[dict exists $results insertion]} {
  dict for {instance insertion} [dict get $results insertion] {
    puts $file "insertion_${instance} $insertion ps"
  }
}
if {[dict exists $results port_skew]} {
  puts $file "ingress_register_offset [dict get $results port_skew] ps"
}
puts $file "unannotated_drivers [expr {[llength $unannotated] + $partial}]"
puts $file "result [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]"
close $file

if {[llength $failures]} {
  puts "flat timing in $mode at $corner fails: [join $failures {, }]"
  exit 1
}
