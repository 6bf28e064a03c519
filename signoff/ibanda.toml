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

# egress_rst_n also reaches u_egress_reset_sample, which decides the acceptance of a last beat from the
# pin's level at each egress_clk edge, so it has the budget of an egress input with a window of 350 ps
# before each edge (constraints/ibanda.sdc)
[[timing.port]]
name = "egress_rst_n"
modes = ["func"]
input_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egress_rst_n"
modes = ["shift"]
input_ns = [0.0, 9.650]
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
# The partitions are blocks here, so the raw reset ends at their pins and the search can not see the
# synchronizer inside. Each partition's own run checks that crossing.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_cond.core_rst_n", "u_dec*.core_rst_n"]
reason = "The raw core reset enters each partition at its core_rst_n pin, behind which it reaches only the partition's reset synchronizer, as the partition's own crossing check shows"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cond.scan_in", "u_dec*.scan_in"]
reason = "With scan_en at 0 in functional mode, scan_in reaches only the unselected scan inputs of each chain's first flop, which the equivalence check with scan_en at 0 proves; the ports have no setup check in this mode, so the search takes them as asynchronous"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "egress_rst_n"]
reason = "Each raw reset reaches only synchronizers: reset synchronizers (the top's own and the partitions'), whose flops assert asynchronously and release on their own clock, and for egress_rst_n the two-flop u_egress_reset_sample on egress_clk. core_rst_n also gates the ready outputs in0_tready and in1_tready, a path to the pins that no register samples"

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

# RELEASE 1.0
# make release-reference builds the start from the release's own commit.
[frozen]
start = "build/release-1.0/src/build/ibanda/pnr/1_floorplan.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "the chip's integration already holds the outline, pins and pin order of release 1.0, so the block must keep them exactly"
