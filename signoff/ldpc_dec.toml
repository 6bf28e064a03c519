include = "signoff/ldpc_dec.limits.toml"
design = "designs/ldpc_dec.json"

[files]
synth = "build/ldpc_dec/synth/synth.v"
def = "build/ldpc_dec/pnr/final.def"
gds = "build/ldpc_dec/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc"]

# PORT BUDGETS
# Partition ports: 0.6 x 740.7 ps outside on every data port (constraints/partition_ports.sdc), scan ports
# 3 ns while shifting, and the top's port driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
# The conditioner's 256x32 macros appear only in the top's bench, which tests the decoder where it stands.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# BENCHES
# The decoder is tested where it stands by the top's bench, whose workload also gives its power, and by
# its own bench for coverage and mutants at its level.
[[extra_bench]]
top = "ldpc_dec_tb"
files = ["model/code_model_pkg.sv", "model/channel_model_pkg.sv", "model/dec_model_pkg.sv", "model/egress_model_pkg.sv", "tb/ldpc_dec_tb.sv"]
plusargs = ["+test=short", "+test=medium", "+test=long", "+test=limits", "+test=config", "+test=merge", "+test=reset"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the chains are stitched by placement, so the scan ports are wired in the layout only"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "The raw core reset reaches only the two flops of the decoder's reset synchronizer, which assert asynchronously and release on core_clk"

# POWER
[power]
workload = "test=workload"

# UTILIZATION
# As the plan defines it (Ibanda-LDPC plan, section Utilization), within the decoder's band at the base:
# standard cells, tie cells and taps, fill and decap aside, over the 21,570.2 um2 of rows outside the macro
# keep-outs of the 784-row outline (205.956 x 211.68 um). utilisation_pct counts those cells and the macros
# over the core, so the macros come off.
[[goal]]
figure = "row_utilisation_pct"
value = "(utilisation_pct / 100 * core_area_um2 - macro_area_um2) / 21570.2 * 100"
min = 50
max = 54
