Integration notes
=================

Ibanda-LDPC is handed to chip integration as one hard block, a strip of
1,146.5 x 233.3 um (4.91:1, from the measured cells; the plan estimated 1,078 x
210 um) that the chip places four times between the downstream
modulator and the Ethernet switch cluster. It has one supply, two clocks, two
resets, two ingress streams on its west edge and one egress stream on its east
edge. These notes cover what the chip team needs to place, connect, power and
test it.

The ports, beats and register map are specified in the interface note
(*Ibanda-LDPC interface*). The floorplan, clock plan and power plan are
derived in the plan (*Ibanda-LDPC plan*).

Views handed over
-----------------

Each revision is handed over as one set of views, which ``make handoff`` builds
from a clean checkout of that revision into ``build/handoff/REVISION/LEVEL/``,
one folder for each of ``ldpc_dec``, ``llr_cond`` and ``ibanda``. None of them
is kept in the repository. Any layout whose inputs changed is built again
first. The target then checks that every view below is present and not empty,
and only then writes ``MANIFEST.txt``, which lists each file with its size and
SHA-256. ``make check-handoff`` repeats the check on a finished set.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - for
     - made by
   * - routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - the placed and routed level with fill. The ``.odb`` is the router's
       own format, and other tools read the DEF.
     - ``final-LEVEL``, copied
   * - GDS
     - ``LEVEL.gds``
     - mask data. The top's GDS holds both partitions merged in.
     - ``gds-LEVEL``, copied
   * - netlist
     - ``LEVEL.v``
     - the final netlist with the scan chains. The top's netlist instantiates
       the partitions, whose netlists are their own.
     - ``final-LEVEL``, copied
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed level, extracted as sign-off extracts them.
       The kit's extraction rules hold a single process model, so the three
       files are the same.
     - ``handoff`` (``handoff_spef.tcl``)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the timer read them on the routed level,
       with nothing sourced and every port budget against its reference
       register
     - ``handoff`` (``handoff_timing.tcl``, slow corner)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models, each written in a session of its own corner from the
       functional constraints without driving cells
     - ``views-LEVEL`` for the partitions, ``handoff`` for the top
       (``abstract.tcl``)
   * - LEF
     - ``LEVEL.lef``
     - abstract with the outline, the pins, the supply pins and every used
       layer closed except over the pins
     - ``views-LEVEL`` for the partitions, ``handoff`` for the top
       (``abstract.tcl``)
   * - timing reports
     - ``LEVEL_MODE_setup_slow.rpt``, ``LEVEL_MODE_hold_fast.rpt``
     - setup at the slow corner and hold at the fast one in both modes, the
       top with the partitions by their Liberty views
     - ``handoff`` (``handoff_timing.tcl``)
   * - flat timing
     - ``ibanda_flat_MODE_slow.rpt``, ``ibanda_flat_MODE_fast.rpt``
     - the whole block in both modes, with the partitions linked from their
       routed netlists and SPEF as ``make flat-timing`` does it
     - ``handoff`` (``scripts/flat/flat_timing.tcl``)
   * - IR reports
     - ``LEVEL_ir.rpt``
     - static drop on VDD and VSS at the typical corner in the ``func`` mode
     - ``handoff`` (``handoff_ir.tcl``)

The drop analysis is the flow's own. Its power is vectorless, with every input
toggling in 10% of the core clock cycles (``HANDOFF_ACTIVITY``), and each net is
fed along its top-layer straps, which are the supply pins. The top loads each
partition instance with the total power of that partition's report. These
reports are therefore not the signed-off drop, which sign-off's ``ir`` check
takes from the workload run and which the run records give. Sign-off's ``ir``
check is not run by ``make handoff``, because it needs the power check and its
gate-level workload run of each level.

The SRAM views (``fakeram_256x128`` at every level and ``fakeram7_256x32`` in
``llr_cond``) are characterized at the typical corner only. The following
views rest on them and are estimates where they do.

.. list-table::
   :header-rows: 1

   * - view
     - what is an estimate
   * - timing reports, flat timing
     - every path that starts or ends at an SRAM pin, timed by the typical
       tables at each corner with 10% derates either way
   * - Liberty
     - every arc whose path runs through an SRAM
   * - SDC
     - nothing, but it carries the SRAM derates
   * - IR reports
     - the whole figure, since each SRAM draws its typical Liberty power plus
       3.0 mW (256x128) or 1.2 mW (256x32) from the levels' limits

The routed database, GDS, netlist, SPEF and LEF do not depend on the SRAMs'
timing or power.

``make handoff REVISION=final`` writes the final revision's set in the same
way, into ``build/handoff/final/``, once the final revision's flow has routed
its levels into ``build/final/LEVEL/pnr/`` (``HANDOFF_BUILD_final``).

The base revision ships first. The final revision follows with the final RTL
drop and replaces every view, but its LEF keeps the outline and pins of the
base revision (see `Final drop`_).

Timing figures
--------------

The SPEF, SDC and timing reports of every level come from sign-off's own
extraction and timer. OpenROAD extracts the routed DEF with the kit's via
resistances, and OpenSTA times it in one session for each mode and corner. The
worst slack in the reports is therefore the signed-off figure, and that is the
figure that holds. In the ``func`` mode it is as follows, in ps.

.. list-table::
   :header-rows: 1

   * - level
     - base, setup at SS / hold at FF
     - final, setup at SS / hold at FF
   * - ``ldpc_dec``
     - +18.11 / +9.51
     - +7.29 / +9.83
   * - ``llr_cond``
     - +14.40 / +4.51
     - the base's
   * - ``ibanda``
     - +9.86 / +8.19
     - +13.03 / +9.76

Sets whose ``MANIFEST.txt`` names a commit older than a7d6d4f were timed with
the router's extraction and timer, and their reports differ from these figures
by up to 17 ps (run record *Hand-off views*, section *Sign-off's extraction and
timer*). Build such a set again before timing with it.

Each partition is timed alone against its port budgets (444 ps on most ports),
which count from the clock arrival at one reference register near the mean of
its tree (``-reference_pin`` in the SDC). For an output port, OpenSTA takes the
late arrival at that register. A timer that takes the early arrival and credits
the clock path shared with the launching register reads the partitions' output
ports 30 to 37 ps lower, and a few of them just below zero (-5.5 ps on one port
of ``llr_cond``, -3.3 ps at worst on the final ``ldpc_dec``). The top's own
output ``in0_tready`` reads 82 ps lower in the same way, and every top output
stays positive. The partition budgets only split each path between two
partitions. Every such path is timed from register to register in the flat
timing, and through the partitions' timing views in the top's sign-off, and
both pass. The chip times the block at its own pins through ``ibanda_*.lib``
and does not see these budgets.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``core_clk``, ``egress_clk``, ``core_rst_n``, ``egress_rst_n``,
       ``in0_*``, ``in1_*``, ``scan_en``, ``scan_in[62:0]``, ``scan_out[62:0]``
     - 330
   * - east
     - ``eg_*``
     - 133
   * - north, south
     - none
     -

The north and south edges face neighbours that do not connect to the block, so
they carry no signal pin. The block routes on M1 to M7. M8 and above are left
to the chip, apart from the connections to the block's supply pins.

The block is timed with the following delays outside its pins, which the chip
must meet.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input and output delay
   * - ``in*``
     - ``func``
     - 300 ps of ``core_clk``
   * - ``eg_*``
     - ``func``
     - 625 ps of ``egress_clk``
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 3 ns

The block assumes a driver of BUFx4_ASAP7_75t_R strength and a load of 5 fF
on each port.

Clocks
------

``core_clk`` (1.35 GHz) and ``egress_clk`` (800 MHz) enter on the west edge and
are asynchronous to each other. The block assumes no phase relation between
them. ``egress_clk`` runs inside the block to its east end, where the egress
logic sits.

* The chip's tree ends at the block's clock pins. The block balances its own
  tree behind each pin, and the latency from the pin to the registers is part
  of the Liberty view.
* The setup uncertainty inside the block is 22 ps on ``core_clk`` and 30 ps on
  ``egress_clk``, and 8 ps for hold. The jitter of the chip's clocks at the
  pins must fit within it.
* In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1.
* The clocks must run while a reset is asserted, because every register but
  the synchronizers resets synchronously.

Resets
------

``core_rst_n`` and ``egress_rst_n`` are active low and asynchronous. The block
synchronizes each of them at every level, so the chip can drive them from any
source and release them at any time. Either reset can be asserted alone, and
the block's behaviour for each is given in the interface note, section *Clocks,
resets and modes*, and at the egress edge by edge in section *Egress through a
reset of one domain*.

* Hold each reset low for at least the edges of its clock that the interface
  note gives (section *Clocks, resets and modes*), with both clocks running.
  Each reset also crosses into the other clock domain, and every register
  resets on a clock edge. The block works at that minimum with traffic in
  flight.
* After a core reset, ``in0_tready`` and ``in1_tready`` stay low for a further
  256 cycles while the conditioner clears its pilot memories. The demappers
  must wait for ``tready``.
* While ``scan_en`` is 1 the synchronizers hold their outputs inactive, so a
  reset has no effect during shifting.
* A receiver on ``eg_*`` must not take a beat while ``egress_rst_n`` is 0.
  The block judges ``egress_rst_n`` at the pin as the receiver does, so a
  change of ``egress_rst_n`` must be timed against ``egress_clk`` like
  ``eg_tready``: one that comes in the 350 ps before an edge may count at
  either edge (interface note, section *Egress through a reset of one
  domain*). The egress side stops on that sample of the pin, two edges after
  it falls, so a reset of the minimum length is safe at any delay of the
  block's own reset tree.
* A demapper must not send a beat in the 300 ps after ``core_rst_n`` falls.
  ``in0_tready`` and ``in1_tready`` follow the reset to 0 within that time,
  and a beat taken in it is lost.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal. Its timing is signed
off at the SS corner (0.63 V). The supply pins are the block's M7 straps, which
run north to south over the whole strip. The chip connects its grid to them
from M8 along their length.

The static drop inside the block is held to 2.5% of the supply, measured from
the M7 pins to any cell.

.. list-table::
   :header-rows: 1

   * - where
     - share
     - at 0.7 V
   * - inside each partition, from its M6 pins
     - 1.5%
     - 10.5 mV
   * - the top level, from the M7 pins to the partitions' M6 pins and the top's
       own cells
     - 1.0%
     - 7.0 mV

The drop in the chip's grid down to the block's M7 pins is not part of this
2.5% and must be held by the chip's own budget. The block's power, for the
chip's grid, is taken from the sustained workload run (``test=workload``) and
is given in the run records. Each busy 256x128 macro counts for about 6.6 mW
in the drop analysis and each busy 256x32 for about 4.8 mW (planned).

Scan
----

The block has 63 mux-D scan chains. ``scan_in[i]`` and ``scan_out[i]`` belong
to one chain, and the assignment of chains to partitions and clocks is given in
the interface note, section *Scan chains*.

* Shift at 100 MHz on both clocks with ``scan_en`` at 1. Chain 62 is clocked
  by ``egress_clk`` and all the others by ``core_clk``.
* No chain holds more than 1,500 flops. The exact order and length of each
  chain follow from the netlist.
* The scan flops have only an inverted output, so the data inverts along a
  chain. The pattern generator must take the polarity from the netlist.
* Only the flops of the reset synchronizers are outside the chains. Every clock
  gate is open while ``scan_en`` is 1.
* The SRAM clocks are open during shifting too, so the SRAM contents are not
  kept across a scan test.

The final revision keeps the same 63 chains and adds no scan port.

Final drop
----------

The final revision adds a per-iteration count of unsatisfied checks and a
histogram of posterior magnitudes to each decoder. The chip sees the
following:

* The outline and every pin, supply pins included, stay exactly where the base
  revision put them. The chip's floorplan and its routing to the block stay
  valid.
* The GDS, netlist, Liberty, SPEF, SDC and reports change. They must be taken
  together from the final revision.
* The egress carries a new packet type, statistics (``eg_tuser`` 2, a header
  beat and two data beats). The base revision never sends it. Its format is
  not yet approved, so a consumer that does not use it should discard packets
  of that type.
* The ports, clocks, resets, scan chains and port budgets stay as they are.
* The final revision is signed off on the same limits as the base.
