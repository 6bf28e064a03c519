First full pass
===============

Every level was built from the committed files of commit 63653de in an empty
build folder, from synthesis through detailed routing, the ECO after routing,
fill, GDS and the partitions' views (17:30 to 17:37 UTC on 22 December 2026,
four threads, eight for detailed routing). These are the layouts that the
deciding sign-off runs, the flat timing and the simulations of the final
netlists read. A first pass at commit 4c94546 (14:49 to 14:57) gave the same
conditioner and is described at the end.

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS (ps)
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
     - DRC
     - antennas
     - cells
     - cell area (um2)
   * - ``ldpc_dec``
     - -31.71
     - +9.24 / 0
     - +10.03
     - 0
     - 0
     - 82,945
     - 11,783
   * - ``llr_cond``
     - -5.34
     - +2.78 / 0
     - +16.92
     - 0
     - 0
     - 39,980
     - 6,395
   * - ``ibanda``
     - +80.05
     - +25.38 / 0
     - +10.35
     - 0
     - 0
     - 19,170
     - 3,295

The figures are the flow's own, on its extraction (``summary.txt`` of each
level). Global routing had no overflow at any level.

Utilization and outlines
------------------------

``make check-final`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - level
     - cells in rows
     - utilization
     - with 8% more cells
     - target
     - SLVT share
   * - ``ldpc_dec``
     - 12,102 of 23,350 um2
     - 51.8%
     - 56.0%
     - 56%
     - 16.1%
   * - ``llr_cond``
     - 6,695 of 17,641 um2
     - 38.0%
     - 41.0%
     - 62%
     - 24.0%
   * - ``ibanda``
     - 3,713 of 28,406 um2
     - 13.1%
     -
     - none
     - 6.3%

At 56% after the final drop, the decoder needs 23,340 um2 of rows, which its
outline of 205.956 x 220.32 um gives with 10 um2 to spare. The conditioner's
cells would need 10,798 um2 of rows at 62%, but its width is set by its macro
columns (two edge strips, the history and table columns, a logic column and
four slot pairs), so it keeps 227.232 x 220.32 um. The die is therefore
1,178.928 x 233.28 um (0.275 mm2, 5.05:1).

Clock at the partition pins
---------------------------

``build/ibanda/pnr/clock_skew.rpt`` gives the late latency of ``core_clk`` at
each partition clock pin:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_cond``
     - ``u_dec0`` to ``u_dec3``
     - spread
   * - SS
     - 469.6 ps
     - 516.7 to 519.4 ps
     - 49.8 ps
   * - FF
     - 306.1 ps
     - 330.0 to 334.1 ps
     - 28.0 ps

The decoders lie within 2.7 ps of each other. The conditioner is clocked
earlier because the top's tree is balanced at the registers inside the
partitions, and the conditioner's own tree is deeper (354.2 ps against 299.4 ps
late latency at SS). Flat timing holds every path between the levels (run
record *Flat timing of the block*).

Final netlists in simulation
----------------------------

``make sim-checks`` on the final layouts passed at every level: no control
output unknown after reset in four-state simulation, a pattern shifted end to
end through every chain (12 decoder chains of at most 1,266 flops, 10
conditioner chains of at most 787, the top's 63), and only the reset
synchronizers off the chains (the scan note, *Results*).

The first pass
--------------

The same flow at commit 4c94546 gave the decoder +19.09 ps and +8.75 ps, and
the top +16.58 ps and +11.15 ps, with 82,276 and 18,440 cells. Both
partitions passed their whole sign-off runs there (run records *First sign-off
run of the conditioner* and *First sign-off run of the decoder*). The top's
whole run (16:47 to 18:07 UTC) ended in ``SIGNOFF FAIL`` on five checks, which
the later commits mended:

::

    FAIL  structure    fail listed: 68 [[allow]] names that match no finding: unread_input in0_tdata[64] ...
    FAIL  crossings    fail unlisted/func: 58 crossings with no [[crossing]] entry: scan_in[57] (asynchronous) to u_dec3.scan_in[11]
                       fail reset/core_rst_n: core_rst_n reaches u_cond.core_rst_n, which is no flip-flop ...
    FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the database: ldpc_dec is not drawn as in its library
    FAIL  electrical   fail slew/func/SS: 31 pins over; worst rebuffer2582/A 1.119 ns (at most 0.32)
    FAIL  drc          fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (387.97, 126.54) in ibanda ...

* The reserved ingress bits enter ``u_cond``'s pins at the top, so the list of
  unread inputs belongs to the conditioner only (commit 63653de).
* The raw core reset and the functional ``scan_in`` ports end at partition
  pins, where the search can not follow them. Both now have a written entry
  (commit 63653de).
* The decoder and the conditioner each defined a ``VIA_VIA56_3_2_66_58`` of a
  different size, and the top's GDS kept the conditioner's in every decoder.
  Each level's via cells now carry its name (commit f1f8116).
* Setup repair replaced the ``scan_in`` port buffers with its own, placed up
  to 110 um from the west edge, on nets that are kept as they are (commit
  d7b3042 moves the first cell behind every input port next to it).
* The decoder's netlist changed with its fixed values for open array reads
  (commit 35aa597), which its equivalence proof needed.

The same run passed its mutants (26 of 30, 18 of 20 in control logic),
levels, slack, IR drop, power and the bench.

The top's deciding run
----------------------

On the layouts of commit 63653de the top's whole run went from 18:40 to 19:53
UTC with ``--record`` (73 minutes at four cores, 13.4 GB at most), after both
partitions had passed theirs on the same GDS. It ended in ``SIGNOFF PASS
ibanda: 29 passed``, and its figures are the top's rows of
``runs/signoff.csv``.

::

    PASS  structure    6 of 6 items passed, 37 s
    PASS  crossings    7 of 7 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 640 s
    PASS  lvs          7 of 7 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  mutants      2 of 2 items passed, 2832 s
    PASS  drc          3 of 3 items passed, 4374 s
            note: the deck ran on 567 of the die's 2832 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS ibanda: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (4c94546)
     - deciding run (63653de)
   * - setup slack, func at SS
     - +25.5 ps
     - +27.4 ps
   * - hold slack, func at FF
     - +5.4 ps
     - +6.8 ps
   * - slew over the limit
     - 31 pins, up to 1.119 ns
     - none
   * - M6.AUX.3 markers
     - 4
     - 0
   * - power on the workload (estimate)
     - 550.3 mW
     - 556.5 mW, 551.4 mW of it in the partitions and SRAMs
   * - static IR drop (estimate)
     - 0.83%
     - 0.85% (5.9 mV), against 1.0%
   * - coverage, lines and branches
     - 99.9%, 98.9%
     - 99.9%, 98.9%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - cells of all levels (synthesized)
     - 319,060
     - 316,317

The four M6 markers did not come back once each level's vias carried its own
name, over the same 567 windows, so they most likely came from the
conditioner's larger VIA56 drawn in the decoders. The top's power counts each partition with the power of its
own run (80.6 mW and 114.6 mW). The top's timing reads the partitions' Liberty
views, and the flat timing of the same layouts is in the run record *Flat
timing of the block*. The mutant check could not try the survivors for
equivalence (the design is too large), so survivors 14, 15, 17, 18, 94 and 106
stand as listed in the verification note.
