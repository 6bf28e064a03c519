# SETTINGS
set boxes {}
set views {}
set sources {}
set undefined free
foreach word $argv {
  if {[regexp {^(level|out|sdc|libs|resets|threads|boxes|views|undefined)=(.*)$} $word -> key value]} {
    set $key $value
  } else {
    lappend sources $word
  }
}
set_thread_count $threads

# LIBRARIES
foreach lib [concat $libs $views] {
  read_liberty $lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their names, and constant or equal ones stay, so that the netlist pairs register for
# register with the RTL.
set_reset_inputs $resets
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# DESIGN
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}

# Values that the RTL leaves open (reads past the end of an array) are left to synthesis by default.
# With undefined=fixed each gets one value as the design is read, so every reader of such a read sees
# the same value and the equivalence check can pair the registers behind it.
set read_options {}
if {$undefined ne "free"} {
  lappend read_options -undefined $undefined
}
read_rtl -top $level {*}$read_options {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# REFERENCE
# Written in the same run, so that the equivalence check compares the netlist with the very sources that
# made it.
file mkdir $out/eq
write_reference -findings $out/eq/findings.txt $out/eq/ref.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt

# TEST ENABLE OF INFERRED CLOCK GATES
# Inferred gates come with SE tied low, which would stop their registers while shifting. Their SE is
# connected to scan_en, and a tie cell left without a load is removed.
write_netlist $out/synth_raw.v
set file [open $out/synth_raw.v]
set netlist [read $file]
close $file
set tie_nets {}
set pattern {(ICGx1_ASAP7_75t_R clockgate\$_\d+ \([^;]*?\.SE\()(_\d+_)(\))}
foreach {match head net tail} [regexp -all -inline $pattern $netlist] {
  dict set tie_nets $net 1
}
regsub -all $pattern $netlist {\1scan_en\3} netlist
foreach net [dict keys $tie_nets] {
  if {[regexp -all "\\($net\\)" $netlist] == 1} {
    regsub "\n  TIE\\w+ \\w+ \\(\\s*\\.\[HL\]\\($net\\)\\s*\\);" $netlist {} netlist
    regsub "\n  wire $net;" $netlist {} netlist
  }
}
set file [open $out/synth.v.new w]
puts -nonewline $file $netlist
close $file
file rename -force $out/synth.v.new $out/synth.v
