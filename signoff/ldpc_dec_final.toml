include = "signoff/ldpc_dec.limits.toml"
design = "build/final/designs/ldpc_dec.json"

# The final revision is built in the patched copy (make final-flow). This run stays in the main tree so that
# the lock is compared, and make final-src writes the design file with the copy's paths.
[files]
synth = "build/final/src/build/ldpc_dec/synth/synth.v"
def = "build/final/src/build/ldpc_dec/pnr/final.def"
gds = "build/final/src/build/ldpc_dec/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/final/src/constraints/ldpc_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/ldpc_dec_shift.sdc"]

# PORT BUDGETS
# As in the base: 0.6 x 740.7 ps outside on every data port (constraints/partition_ports.sdc), scan ports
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
[[macro]]
name = "fakeram_256x128"
model = ["build/final/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/final/src/tb/models/fakeram7_256x32.sv"]

# BENCHES
# The top's bench of the final revision, and the decoder's own with its statistics test
[[extra_bench]]
top = "ldpc_dec_tb"
files = ["build/final/src/model/code_model_pkg.sv", "build/final/src/model/channel_model_pkg.sv",
         "build/final/src/model/dec_model_pkg.sv", "build/final/src/model/egress_model_pkg.sv",
         "build/final/src/tb/ldpc_dec_tb.sv"]
plusargs = ["+test=short", "+test=medium", "+test=long", "+test=limits", "+test=config", "+test=merge", "+test=reset",
            "+test=statistics"]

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

# BASE LAYOUT
# The base decoder is drawn in the same 784-row outline, so the final decoder keeps its outline and pins.
[frozen]
start = "build/ldpc_dec/pnr/final.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "the final RTL drop changes no port of the decoder, and the final top places it where the base decoder stands and wires it to the same pins, so its outline, pins and pin order stay exactly those of the base"

# FINAL REVISION TARGETS
# Utilization as the plan defines it (Ibanda-LDPC plan, section Utilization), within the decoder's band with
# the final drop: standard cells, tie cells and taps, fill and decap aside, over the 21,570.2 um2 of rows
# outside the macro keep-outs of the 784-row outline (205.956 x 211.68 um). utilisation_pct counts those
# cells and the macros over the core, so the macros come off.
[[goal]]
figure = "row_utilisation_pct"
value = "(utilisation_pct / 100 * core_area_um2 - macro_area_um2) / 21570.2 * 100"
min = 54
max = 58

# The stitch cuts the flops of core_clk into 12 chains of equal count, so no chain is longer than the
# registers over 12. The floorplan check counts the chains themselves.
[[goal]]
figure = "flops_per_chain"
value = "registers / 12"
max = 1500
