include = "signoff/ibanda.limits.toml"
design = "build/eco/base/design.json"

# Release 1.3: the egress reset ECO on the routed top of release 1.2. make eco-flow builds it from the
# patched copy in build/eco/base, whose design file names the copy's sources.

[files]
synth = "build/eco/base/src/build/ibanda/synth/synth.v"
def = "build/eco/base/pnr/final.def"
gds = "build/eco/base/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/base/src/constraints/ibanda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/base/src/constraints/ibanda_shift.sdc"]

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
model = ["build/eco/base/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/base/src/tb/models/fakeram7_256x32.sv"]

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
# The ECO starts from the routed top of release 1.2. Only the patch's own cells may be new, and only the
# cells that it swept may be gone. The list of swept cells is written by scripts/eco_frozen.py from the
# ECO stage's own list.
[frozen]
start = "build/ibanda/pnr/final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
reason = "the chip's floorplan holds release 1.2's block, so the egress reset fix goes in as an ECO that moves no released cell and leaves the clock tree as built, but for its four new registers"
# ECO EXCEPTIONS (written by scripts/eco_frozen.py)
except = [
  "u_logic.u_egress_out.count_last*",
  "u_logic.u_egress_out.last_accepted*",
  "u_logic.u_reset.u_core_reset_egress_hold.stage1*",
  "u_logic.u_reset.u_core_reset_egress_hold.stage2*",
  "_16595_",
  "_16598_",
  "_16601_",
  "_16603_",
  "_16605_",
  "_16606_",
  "_16607_",
  "_16608_",
  "_16609_",
  "_16610_",
  "_16612_",
  "_16613_",
  "_16614_",
  "_16615_",
  "_16616_",
  "_16618_",
  "_16619_",
  "_16620_",
  "_16621_",
  "_16632_",
  "_17156_",
  "_17384_",
  "_17385_",
  "_17386_",
  "_17387_",
  "_17388_",
  "_17389_",
  "_17390_",
  "_17391_",
  "_17392_",
  "_17393_",
  "_17394_",
  "_17395_",
  "_17396_",
  "_17397_",
  "_17398_",
  "_17399_",
  "_17400_",
  "_17401_",
  "_17402_",
  "_17403_",
  "_17404_",
  "_17405_",
  "_17406_",
  "_17407_",
  "_17408_",
  "_17409_",
  "_17410_",
  "_17411_",
  "_17412_",
  "_17413_",
  "_17414_",
  "_17415_",
  "_17416_",
  "_17417_",
  "_17418_",
  "_17419_",
  "_17420_",
  "_17421_",
  "_17422_",
  "_17423_",
  "_17424_",
  "_17425_",
  "_17426_",
  "_17427_",
  "_17428_",
  "_17429_",
  "_17430_",
  "_17431_",
  "_17432_",
  "_17433_",
  "_17434_",
  "_17435_",
  "_17436_",
  "_17437_",
  "_17438_",
  "_17439_",
  "_17440_",
  "_17441_",
  "_17442_",
  "_17443_",
  "_17444_",
  "_17445_",
  "_17446_",
  "_17447_",
  "_17448_",
  "_17449_",
  "_17450_",
  "_17451_",
  "_17452_",
  "_17453_",
  "_17454_",
  "_17455_",
  "_17456_",
  "_17457_",
  "_17458_",
  "_17459_",
  "_17460_",
  "_17461_",
  "_17462_",
  "_17463_",
  "_17464_",
  "_17465_",
  "_17466_",
  "_17467_",
  "_17468_",
  "_17469_",
  "_17470_",
  "_17471_",
  "_17472_",
  "_17473_",
  "_17474_",
  "_17475_",
  "_17476_",
  "_17477_",
  "_17478_",
  "_17479_",
  "_17480_",
  "_17481_",
  "_17482_",
  "_17483_",
  "_17484_",
  "_17485_",
  "_17486_",
  "_17487_",
  "_17488_",
  "_17489_",
  "_17490_",
  "_17491_",
  "_17492_",
  "_17493_",
  "_17494_",
  "_17495_",
  "_17496_",
  "_17497_",
  "_17498_",
  "_17499_",
  "_17500_",
  "_17501_",
  "_17502_",
  "_17503_",
  "_17504_",
  "_17505_",
  "_17506_",
  "_17507_",
  "_17508_",
  "_17509_",
  "_17510_",
  "_17511_",
  "_17512_",
  "_17513_",
  "_17514_",
  "fanout3569",
  "rebuffer1520",
  "rebuffer1521",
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
  "rebuffer1535",
  "rebuffer1536",
  "rebuffer1537",
  "rebuffer1538",
  "rebuffer1539",
  "rebuffer1540",
  "rebuffer1541",
  "rebuffer1542",
  "rebuffer1543",
  "rebuffer1544",
  "rebuffer1545",
  "rebuffer1546",
  "rebuffer1547",
  "rebuffer1548",
  "rebuffer1549",
  "rebuffer1550",
  "rebuffer1551",
  "rebuffer1552",
  "rebuffer1553",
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
  "rebuffer1568",
  "rebuffer1569",
  "rebuffer1570",
  "rebuffer1571",
  "rebuffer1572",
  "rebuffer1574",
  "rebuffer1576",
  "rebuffer1577",
  "rebuffer1579",
  "rebuffer1580",
  "rebuffer1581",
  "rebuffer1582",
  "rebuffer1583",
  "rebuffer1584",
  "rebuffer1585",
  "rebuffer1587",
  "rebuffer1588",
  "rebuffer1591",
  "rebuffer1592",
  "rebuffer1593",
  "rebuffer1594",
  "rebuffer1595",
  "rebuffer1596",
  "rebuffer1597",
  "rebuffer1599",
  "rebuffer1600",
  "rebuffer1601",
  "rebuffer1602",
  "rebuffer1603",
  "rebuffer1604",
  "rebuffer1605",
  "rebuffer1606",
  "rebuffer1607",
  "rebuffer1608",
  "rebuffer1609",
  "rebuffer1610",
  "rebuffer1611",
  "rebuffer1612",
  "rebuffer1613",
  "rebuffer1614",
  "rebuffer1615",
  "rebuffer1616",
  "rebuffer1617",
  "rebuffer1618",
  "rebuffer1619",
  "rebuffer1621",
  "rebuffer1622",
  "rebuffer1623",
  "rebuffer1624",
  "rebuffer1625",
  "rebuffer1626",
  "rebuffer1627",
  "rebuffer1628",
  "rebuffer1629",
  "rebuffer1630",
  "rebuffer1631",
  "rebuffer1632",
  "rebuffer1633",
  "rebuffer1634",
  "rebuffer1635",
  "rebuffer1637",
  "rebuffer1638",
  "rebuffer1639",
  "rebuffer1640",
  "rebuffer1641",
  "rebuffer1642",
  "rebuffer1643",
  "rebuffer1644",
  "rebuffer1645",
  "rebuffer1646",
  "rebuffer1647",
  "rebuffer1648",
  "rebuffer1649",
  "rebuffer1650",
  "rebuffer1651",
  "rebuffer1963",
  "rebuffer1978",
  "rebuffer2220",
  "rebuffer2539",
  "rebuffer2585",
  "rebuffer2679",
  "rebuffer2697",
  "rebuffer2703",
  "rebuffer3929",
  "rebuffer3930",
  "rebuffer3931",
]
