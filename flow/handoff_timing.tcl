source [file join [file dirname [info script]] handoff_read.tcl]

# LIBRARIES
# The flops come from run-time copies whose clock gates have no condition on their clock arc, as sign-off
# reads them. With the kit's own, the timer passes no rising edge through a gate whose test enable is held
# at 1, and every register behind one goes untimed in the shift mode.
set corner $::env(CORNER)
set lib_corner [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
foreach view $::env(ABSTRACT_LIBS) {
  read_liberty [regsub {_slow\.lib$} $view _$corner.lib]
}
read_def $results/final.def

# Parasitics before the constraints, as sign-off reads them, so that each port budget counts from the
# register nearest the mean arrival of the routed tree.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORT
set side [dict get {slow max fast min} $corner]
set report $::env(REPORT)
set file [open $report w]
puts $file "[dict get {max Setup min Hold} $side] of $level in mode $::env(MODE) at the $corner corner"
puts $file "constraints [file tail $::env(SDC)], parasitics [file tail $::env(SPEF)]"
foreach view $::env(ABSTRACT_LIBS) {
  puts $file "[regsub {_slow\.lib$} [file tail $view] {}] by its $corner timing view"
}
puts $file ""
close $file
report_worst_slack -$side >> $report
report_tns -$side >> $report
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The constraints as read, every port budget against its reference register and nothing sourced
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
