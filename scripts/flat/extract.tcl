set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $results/final.odb

# EXTRACTION
# The kit's rules hold a single process model (index 0), so one extraction serves both corners and their
# two files are the same. A rules file with corner models would need an extraction for each.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $results/spef
foreach corner {slow fast} {
  write_spef $results/spef/${level}_$corner.spef
}
