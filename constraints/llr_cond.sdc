source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# LOADS
set_load 5 [all_outputs]

source [file join [file dirname [info script]] partition_ports.sdc]

# INGRESS STREAMS
# These come from the block's pins through one port buffer of the top, not from a partition, so their
# budget replaces the partition budget with what that path gives in flat timing, with 5 ps to spare. The
# minimum is negative because timing takes the top's tree to this partition's clock pin up to 38 ps late
# at FF, while the data leaves the block's pins on the early edge. Hold on these paths is repaired in this
# partition and not in the top.
set ingress_inputs [get_ports -filter {direction == input} {in0_* in1_*}]
set_input_delay {*}$partition_outside -max 410 $ingress_inputs
set_input_delay {*}$partition_outside -min -31 $ingress_inputs
