First sign-off run of the conditioner
=====================================

The whole sign-off run of ``llr_cond`` ran from 04:53 to 05:28 on the routed
layout of commit a7b389a, with the configuration of commit 86d8f91 (the
ingress budget of commit b57cd44 reached only its constraint files). It took
35 minutes at four cores and 24 GB at most. A first attempt at 03:35 was
stopped by the kernel at 20 minutes, when it and other runs had used the whole
memory.

24 checks passed: lock, size, structure, design, bench (15 items), coverage
(100% of lines, 99.3% of branches), mutants (96.7% caught, 90.0% in control),
gatesim (24 items), equiv, lvs (traced; the kit has no LVS deck), grid, ir,
power, placement, macros, routing, crossings, parasitics, slack (42 items),
corners, clocks, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +26.0 ps
   * - hold slack
     - +14.6 ps
   * - power (top bench workload)
     - 81.3 mW, of which 66.5 mW in the SRAMs (estimate: typical-only views and
       the specified 3.0 and 1.2 mW added)
   * - static IR drop
     - 0.86% (6.0 mV), against 1.5%
   * - die
     - 50,064 um2

Four checks failed::

    FAIL  drc          rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm'
                       at (176.30, 75.52) in llr_cond ... stock blocks have none
    FAIL  electrical   slew/func/SS: 1 pins over; worst rebuffer14149/A 0.3342 ns (at most 0.32)
    FAIL  sdc          input_delay/shift: in0_tdata[0] ... [0, 0.32] ns (max at least 0.444)
    ERROR record       runs/signoff.csv has no row for llr_cond

* The router's own check found none of the M4 spacing markers. The three
  that the report names lie at x = 176.28 to 176.30 um, on the west edge of a
  slot macro (placed at x = 176.256 um), where its M4 pins are. The cause was
  not diagnosed further in this session.
* One repair buffer drives a slew of 334 ps against 320 ps.
* The ``sdc`` failure came from the mix of versions: the run read the old
  444 ps port budget from its configuration and the new 320 ps from the
  constraint files. The configuration now has both.
* No figures were recorded yet, so the ``record`` check has nothing to compare.

The decoder and the top have had no whole run yet.

Second run: SIGNOFF PASS
------------------------

The whole run of ``llr_cond`` was repeated with ``--record`` from 15:12 to
15:45 UTC on 22 December 2026, on the layout that the flow rebuilt from commit
4c94546, with the pending list that this record lands with. It ended
in ``SIGNOFF PASS llr_cond: 27 passed``, and its figures are the conditioner's
rows of ``runs/signoff.csv``. Three changes closed the first run's failures:

* The GDS writer now leaves the SRAM cells empty (commit d5b669c). All 628
  markers lay inside the slot macros, whose LEF abstract draws each signal pin
  24 nm from a supply stripe, and sign-off read the pin shapes as drawn metal.
  The kit has no GDS for these macros.
* Repair holds slew to 90% of the limit, and the ECO after routing repairs
  slew again (commit 5dca1b2).
* The ingress ports take the partition budget, so the configuration and the
  constraints agree (commit 5f8a9cf).

::

    PASS  drc          3 of 3 items passed, 1803 s
            note: 50096 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 515 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1917 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llr_cond: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (a7b389a)
     - second run (4c94546)
   * - M4.S.2 markers
     - 628
     - 0
   * - worst slew (ps, limit 320)
     - 334
     - within the limit
   * - setup slack (ps)
     - +26.0
     - +2.3
   * - hold slack (ps)
     - +14.6
     - +17.4
   * - power (mW, estimate)
     - 81.3
     - 80.6, of which 66.4 in the SRAMs
   * - static IR drop (estimate)
     - 0.86%
     - 0.95% (6.7 mV), against 1.5%
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3% by the top's bench

The setup slack fell from +26.0 to +2.3 ps because the ingress inputs now carry
the partition budget, whose worst path (``scan_in[5]`` to
``grant_seq_held[0]``) runs against it. Power and IR drop rest on the
typical-only SRAM views and are estimates. The DRC deck ran on 106 of the
die's 529 windows, as sign-off draws them.

Third run: the deciding one
---------------------------

Commit f1f8116 renames the via cells in every level's GDS, so the conditioner's
GDS changed in its cell names alone, and the layout built from commit 63653de
is otherwise the same (same DEF, +2.78 ps and +16.92 ps in the flow). Its whole
run went from 18:09 to 18:42 UTC with ``--record`` (33 minutes, 24.3 GB at
most) and ended in ``SIGNOFF PASS llr_cond: 27 passed``, with the same figures
as the second run: setup +2.3 ps, hold +17.4 ps, power 80.6 mW and IR drop
0.95% (estimates), 100% of lines and 99.3% of branches covered.
