include = "signoff/ibanda.limits.toml"
design = "build/eco/final/design.json"

# Release 1.3: the egress reset ECO on the final revision's routed top of release 1.2. make eco-flow builds
# it from the copy in build/eco/final, patched with the final drop and then the ECO, and writes its design
# file with the copy's paths. This run stays in the main tree so that the lock is compared.

[files]
synth = "build/eco/final/src/build/ibanda/synth/synth.v"
def = "build/eco/final/pnr/final.def"
gds = "build/eco/final/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/final/src/constraints/ibanda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/final/src/constraints/ibanda_shift.sdc"]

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
model = ["build/eco/final/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/final/src/tb/models/fakeram7_256x32.sv"]

# The final decoder's whole run, as make signoff-final-ldpc_dec writes it. The final revision leaves the
# conditioner as it is, so final-flow takes the base build of it into the copy and checks that the copy's
# views and GDS stay byte for byte those of the base. The base conditioner's whole run (make signoff-llr_cond)
# therefore stands for the final revision too, and its files are named here at their base paths.
[[macro]]
name = "llr_cond"
lef = "build/llr_cond/pnr/llr_cond.lef"
gds = "build/llr_cond/pnr/final.gds"
lib = { slow = "build/llr_cond/pnr/llr_cond_slow.lib", typical = "build/llr_cond/pnr/llr_cond_typical.lib", fast = "build/llr_cond/pnr/llr_cond_fast.lib" }
report = "build/signoff-runs/llr_cond/report.json"

[[macro]]
name = "ldpc_dec"
lef = "build/final/src/build/ldpc_dec/pnr/ldpc_dec.lef"
gds = "build/final/src/build/ldpc_dec/pnr/final.gds"
lib = { slow = "build/final/src/build/ldpc_dec/pnr/ldpc_dec_slow.lib", typical = "build/final/src/build/ldpc_dec/pnr/ldpc_dec_typical.lib", fast = "build/final/src/build/ldpc_dec/pnr/ldpc_dec_fast.lib" }
report = "build/signoff-runs/ldpc_dec_final/report.json"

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

# RELEASED TOP
# The ECO starts from the final revision's routed top of release 1.2, whose outline, pins and pin order
# are the base revision's. Only the patch's own cells may be new, and only the cells that it swept may be
# gone. The list of swept cells is written by scripts/eco_frozen.py from the ECO stage's own list.
[frozen]
start = "build/final/src/build/ibanda/pnr/final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
reason = "the chip's floorplan holds release 1.2's block, so the egress reset fix goes in as an ECO that moves no released cell and leaves the clock tree as built, but for its new registers"
# ECO EXCEPTIONS (written by scripts/eco_frozen.py)
except = [
  "u_logic.u_egress_out.count_last*",
  "u_logic.u_reset.u_core_reset_egress_hold.stage1*",
  "u_logic.u_reset.u_core_reset_egress_hold.stage2*",
  "_16479_",
  "_16482_",
  "_16485_",
  "_16487_",
  "_16489_",
  "_16490_",
  "_16491_",
  "_16492_",
  "_16494_",
  "_16496_",
  "_16497_",
  "_16498_",
  "_16499_",
  "_16500_",
  "_16502_",
  "_16503_",
  "_16504_",
  "_16505_",
  "_16517_",
  "_17001_",
  "_17243_",
  "_17244_",
  "_17245_",
  "_17246_",
  "_17247_",
  "_17248_",
  "_17249_",
  "_17250_",
  "_17251_",
  "_17252_",
  "_17253_",
  "_17254_",
  "_17255_",
  "_17256_",
  "_17257_",
  "_17258_",
  "_17259_",
  "_17260_",
  "_17261_",
  "_17262_",
  "_17263_",
  "_17264_",
  "_17265_",
  "_17266_",
  "_17267_",
  "_17268_",
  "_17269_",
  "_17270_",
  "_17271_",
  "_17272_",
  "_17273_",
  "_17274_",
  "_17275_",
  "_17276_",
  "_17277_",
  "_17278_",
  "_17279_",
  "_17280_",
  "_17281_",
  "_17282_",
  "_17283_",
  "_17284_",
  "_17285_",
  "_17286_",
  "_17287_",
  "_17288_",
  "_17289_",
  "_17290_",
  "_17291_",
  "_17292_",
  "_17293_",
  "_17294_",
  "_17295_",
  "_17296_",
  "_17297_",
  "_17298_",
  "_17299_",
  "_17300_",
  "_17301_",
  "_17302_",
  "_17303_",
  "_17304_",
  "_17305_",
  "_17306_",
  "_17307_",
  "_17308_",
  "_17309_",
  "_17310_",
  "_17311_",
  "_17312_",
  "_17313_",
  "_17314_",
  "_17315_",
  "_17316_",
  "_17317_",
  "_17318_",
  "_17319_",
  "_17320_",
  "_17321_",
  "_17322_",
  "_17323_",
  "_17324_",
  "_17325_",
  "_17326_",
  "_17327_",
  "_17328_",
  "_17329_",
  "_17330_",
  "_17331_",
  "_17332_",
  "_17333_",
  "_17334_",
  "_17335_",
  "_17336_",
  "_17337_",
  "_17338_",
  "_17339_",
  "_17340_",
  "_17341_",
  "_17342_",
  "_17343_",
  "_17344_",
  "_17345_",
  "_17346_",
  "_17347_",
  "_17348_",
  "_17349_",
  "_17350_",
  "_17351_",
  "_17352_",
  "_17353_",
  "_17354_",
  "_17355_",
  "_17356_",
  "_17357_",
  "_17358_",
  "_17359_",
  "_17360_",
  "_17361_",
  "_17362_",
  "_17363_",
  "_17364_",
  "_17365_",
  "_17366_",
  "_17367_",
  "_17368_",
  "_17369_",
  "_17370_",
  "_17371_",
  "_17372_",
  "_17373_",
  "fanout3896",
  "rebuffer1489",
  "rebuffer1490",
  "rebuffer1491",
  "rebuffer1493",
  "rebuffer1494",
  "rebuffer1495",
  "rebuffer1496",
  "rebuffer1497",
  "rebuffer1498",
  "rebuffer1501",
  "rebuffer1502",
  "rebuffer1503",
  "rebuffer1504",
  "rebuffer1505",
  "rebuffer1506",
  "rebuffer1507",
  "rebuffer1508",
  "rebuffer1509",
  "rebuffer1510",
  "rebuffer1513",
  "rebuffer1514",
  "rebuffer1515",
  "rebuffer1516",
  "rebuffer1517",
  "rebuffer1518",
  "rebuffer1519",
  "rebuffer1520",
  "rebuffer1522",
  "rebuffer1523",
  "rebuffer1524",
  "rebuffer1525",
  "rebuffer1526",
  "rebuffer1527",
  "rebuffer1528",
  "rebuffer1529",
  "rebuffer1530",
  "rebuffer1531",
  "rebuffer1532",
  "rebuffer1533",
  "rebuffer1534",
  "rebuffer1536",
  "rebuffer1538",
  "rebuffer1539",
  "rebuffer1540",
  "rebuffer1541",
  "rebuffer1542",
  "rebuffer1543",
  "rebuffer1545",
  "rebuffer1546",
  "rebuffer1547",
  "rebuffer1548",
  "rebuffer1549",
  "rebuffer1550",
  "rebuffer1551",
  "rebuffer1552",
  "rebuffer1553",
  "rebuffer1554",
  "rebuffer1555",
  "rebuffer1556",
  "rebuffer1557",
  "rebuffer1558",
  "rebuffer1559",
  "rebuffer1560",
  "rebuffer1561",
  "rebuffer1562",
  "rebuffer1563",
  "rebuffer1564",
  "rebuffer1565",
  "rebuffer1566",
  "rebuffer1567",
  "rebuffer1568",
  "rebuffer1569",
  "rebuffer1570",
  "rebuffer1571",
  "rebuffer1572",
  "rebuffer1573",
  "rebuffer1574",
  "rebuffer1575",
  "rebuffer1577",
  "rebuffer1578",
  "rebuffer1579",
  "rebuffer1580",
  "rebuffer1581",
  "rebuffer1582",
  "rebuffer1583",
  "rebuffer1584",
  "rebuffer1585",
  "rebuffer1586",
  "rebuffer1588",
  "rebuffer1589",
  "rebuffer1590",
  "rebuffer1592",
  "rebuffer1595",
  "rebuffer1596",
  "rebuffer1598",
  "rebuffer1599",
  "rebuffer1600",
  "rebuffer1602",
  "rebuffer1603",
  "rebuffer1606",
  "rebuffer1607",
  "rebuffer1610",
  "rebuffer1611",
  "rebuffer1614",
  "rebuffer1615",
  "rebuffer1617",
  "rebuffer1620",
  "rebuffer1621",
  "rebuffer1622",
  "rebuffer1623",
  "rebuffer1624",
  "rebuffer1625",
  "rebuffer1626",
  "rebuffer2204",
  "rebuffer2205",
  "rebuffer2627",
  "rebuffer2811",
  "rebuffer4197",
  "rebuffer4198",
  "rebuffer4199",
  "rebuffer4200",
  "rebuffer4201",
  "rebuffer4202",
  "rebuffer4238",
  "rebuffer4239",
  "rebuffer4242",
  "rebuffer4244",
  "rebuffer4245",
]
