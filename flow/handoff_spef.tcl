source [file join [file dirname [info script]] handoff_read.tcl]
read_def $results/final.def

# EXTRACTION
# The technology LEF gives the cuts no resistance. Each takes the kit's value (setRC.tcl, with V9 as V8)
# as sign-off's extraction does, so that these files equal the parasitics that the level was signed off
# with.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit's rules hold a single process model, so one extraction serves every corner and the three files
# are the same.
set spef $::env(OUT)/${level}_slow.spef
write_spef $spef
foreach corner {typical fast} {
  file copy -force $spef $::env(OUT)/${level}_$corner.spef
}
