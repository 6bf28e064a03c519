First sign-off run of the decoder
=================================

The whole run of ``ldpc_dec`` ran with ``--record`` from 15:46 to 16:40 UTC on
22 December 2026, on the layout that the flow rebuilt from commit 4c94546. It
took 53.5 minutes at four cores and 11.5 GB at most, and ended in ``SIGNOFF
PASS ldpc_dec: 27 passed``. Its figures are the decoder's rows of
``runs/signoff.csv``. The bench is the top's, so every check of behaviour ran
the decoder as ``u_dec0`` to ``u_dec3`` of ``ibanda_tb``, with the bench of
commit 1ab5000.

::

    PASS  equiv        6 of 6 items passed, 172 s
            note: compared only with scan_en = 0
    PASS  slack        42 of 42 items passed, 1338 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  coverage     3 of 3 items passed, 1364 s
            note: branches: 99.1% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2820 s
            note: the deck ran on 97 of the die's 483 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3197 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS ldpc_dec: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +18.8 ps
   * - hold slack, func at FF
     - +8.1 ps
   * - setup slack, shift at SS
     - +6,728 ps
   * - clock skew (own registers)
     - 19.6 ps
   * - coverage, lines and branches
     - 100%, 99.1%
   * - mutants caught, all and control
     - 93.3% and 90.0%
   * - power (top bench workload, estimate)
     - 113.0 mW, of which 60.2 mW in the SRAMs and 10.4 mW in the clock
   * - static IR drop (estimate)
     - 1.03% (7.2 mV), against 1.5%
   * - cells placed
     - 82,362 (11,742 um2 without macros)
   * - die
     - 45,376 um2

The SRAM power rests on the typical-only macro views and the specified 3.0 mW
added to each 256x128 macro, so power and IR drop are estimates. The mutant
survivors are those of the verification note (*Surviving mutants*). The DRC
deck ran on a draw of 97 windows of 483.

The project's own equivalence proof of this netlist (``make equiv-ldpc_dec``)
ended without a verdict, while sign-off's ``equiv`` and ``rtl`` checks proved
it.

Second run: the deciding one
----------------------------

Commit 35aa597 synthesizes the decoder with one fixed value for each read
past the end of an array, so that its own proof converges (EQUIVALENT in
45 s), and commit f1f8116 renames the via cells in every level's GDS. The
decoder's layout was built again from commit 63653de (17:30 UTC), and its whole
run went from 17:37 to 18:27 UTC with ``--record``: 49 minutes at four cores
and 12.0 GB at most. It ended in ``SIGNOFF PASS ldpc_dec: 27 passed``, and its
figures replace the first run's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (4c94546)
     - second run (63653de)
   * - synthesized cells
     - 69,735
     - 69,068
   * - placed cells
     - 82,362
     - 83,032 (11,787 um2)
   * - setup slack, func at SS
     - +18.8 ps
     - +20.1 ps
   * - hold slack, func at FF
     - +8.1 ps
     - +8.9 ps
   * - clock skew (own registers)
     - 19.6 ps
     - 24.4 ps
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - power (estimate)
     - 113.0 mW
     - 114.6 mW, 60.2 mW in the SRAMs, 11.7 mW in the clock
   * - static IR drop (estimate)
     - 1.03% (7.2 mV)
     - 0.89% (6.2 mV), against 1.5%
