include = "signoff/ibanda.limits.toml"
design = "design.json"

[files]
synth = "build/ibanda/synth/synth.v"
def = "build/ibanda/pnr/final.def"
gds = "build/ibanda/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ibanda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibanda_shift.sdc"]

# PORT BUDGETS
# Ports that the locked limits leave open: the stream ports keep their functional budgets while shifting,
# the scan ports have a nominal 10% of the core period outside in functional mode, and clocks, resets
# and scan_en have the same driver as every other port.
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.074]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.074]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The partitions' own whole runs, as make signoff-LEVEL writes them
[[macro]]
name = "llr_cond"
lef = "build/llr_cond/pnr/llr_cond.lef"
gds = "build/llr_cond/pnr/final.gds"
lib = { slow = "build/llr_cond/pnr/llr_cond_slow.lib", typical = "build/llr_cond/pnr/llr_cond_typical.lib", fast = "build/llr_cond/pnr/llr_cond_fast.lib" }
report = "build/signoff-runs/llr_cond/report.json"

[[macro]]
name = "ldpc_dec"
lef = "build/ldpc_dec/pnr/ldpc_dec.lef"
gds = "build/ldpc_dec/pnr/final.gds"
lib = { slow = "build/ldpc_dec/pnr/ldpc_dec_slow.lib", typical = "build/ldpc_dec/pnr/ldpc_dec_typical.lib", fast = "build/ldpc_dec/pnr/ldpc_dec_fast.lib" }
report = "build/signoff-runs/ldpc_dec/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the chains are stitched by placement, so the scan ports are wired in the layout only"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "egress_rst_n"]
reason = "Each raw reset reaches only reset synchronizers (the top's own and the partitions'), whose flops assert asynchronously and release on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_logic.u_egress_fifo.write_gray*", "u_logic.u_egress_fifo.read_gray*", "u_logic.u_egress_out.completed_gray*"]
reason = "Gray-coded FIFO pointers and the Gray count of completed egress packets, each sampled by a two-flop synchronizer of the other clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_logic.u_egress_fifo.g_entry*.word*"]
reason = "FIFO words written on core_clk and read on egress_clk only at entries that the synchronized write pointer shows as written"

# POWER
[power]
workload = "test=workload"

# RESERVED INPUT BITS
# The interface reserves these beat bits; they must be 0 and nothing reads them.
[[allow]]
what = "unread_input"
names = ["in0_tdata[64]", "in0_tdata[65]", "in0_tdata[66]", "in0_tdata[67]", "in0_tdata[68]", "in0_tdata[69]", "in0_tdata[70]", "in0_tdata[71]", "in0_tdata[72]", "in0_tdata[73]", "in0_tdata[74]", "in0_tdata[75]", "in0_tdata[76]", "in0_tdata[77]", "in0_tdata[78]", "in0_tdata[79]", "in0_tdata[80]", "in0_tdata[81]", "in0_tdata[82]", "in0_tdata[83]", "in0_tdata[84]", "in0_tdata[85]", "in0_tdata[86]", "in0_tdata[87]", "in0_tdata[88]", "in0_tdata[89]", "in0_tdata[90]", "in0_tdata[91]", "in0_tdata[92]", "in0_tdata[93]", "in0_tdata[94]", "in0_tdata[95]",
         "in1_tdata[60]", "in1_tdata[61]", "in1_tdata[62]", "in1_tdata[63]", "in1_tdata[64]", "in1_tdata[65]", "in1_tdata[66]", "in1_tdata[67]", "in1_tdata[68]", "in1_tdata[69]", "in1_tdata[70]", "in1_tdata[71]", "in1_tdata[72]", "in1_tdata[73]", "in1_tdata[74]", "in1_tdata[75]", "in1_tdata[76]", "in1_tdata[77]", "in1_tdata[78]", "in1_tdata[79]", "in1_tdata[80]", "in1_tdata[81]", "in1_tdata[82]", "in1_tdata[83]", "in1_tdata[84]", "in1_tdata[85]", "in1_tdata[86]", "in1_tdata[87]", "in1_tdata[88]", "in1_tdata[89]", "in1_tdata[90]", "in1_tdata[91]", "in1_tdata[92]", "in1_tdata[93]", "in1_tdata[94]", "in1_tdata[95]"]
reason = "reserved bits of the ingress beats: in0_tdata 95 to 64 and in1_tdata 95 to 60 carry nothing"
