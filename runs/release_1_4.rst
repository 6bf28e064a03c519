Release 1.4
===========

Release 1.4 lays both revisions out again with the four reset and shift mends
and release 1.3's egress reset change in the RTL (run record *Resets and the
shift mode*). Its inputs are those of commit aff6b50. Later commits change
records, documents and the egress FIFO's unit bench, which no layout or
sign-off run reads.

Layouts
-------

The layouts were built in the working tree with the make defaults. A clone of
the repository at aff6b50, with an empty build folder, built every level of
both revisions again from 08:05 to 08:35 UTC on 25 December 2026, beside the
first sign-off runs. Its DEF and GDS of all six layouts and the partitions'
LEF and Liberty views equal the working tree's byte for byte. The partitions'
DEF and GDS also equal those that a clone at 1c5d320 (release 1.3) builds, so
both partitions are release 1.2's.

Sign-off runs
-------------

``runs/signoff.csv`` got the tops' moved figures from partial record runs
(``--record --only`` of the checks that give them) at 14ab92b, because the
tops carry 13 timing exceptions against release 1.3's 10. The first release
run of the base top, at 5d77a66, had failed only the ``sdc`` check: the
constraints time ``egress_rst_n`` against ``egress_clk`` now, and no
``[[timing.port]]`` entry gave its budget (14ab92b adds it).

``make signoff`` then ran as one command in the working tree at aff6b50, from
08:04 UTC, with every layout already built:

.. list-table::
   :header-rows: 1

   * - run
     - start (UTC)
     - verdict
     - setup / hold (ps)
   * - ``signoff-llr_cond``
     - 08:04
     - SIGNOFF PASS, record 16 of 16
     - +14.4 / +4.5
   * - ``signoff-ldpc_dec``
     - about 08:24
     - SIGNOFF PASS, record 17 of 17
     - +18.1 / +9.5
   * - ``signoff-ibanda``
     - about 08:43
     - SIGNOFF PASS, frozen 4 of 4, record 16 of 16
     - +31.5 / +6.4
   * - ``signoff-final-ldpc_dec``
     - about 09:13
     - SIGNOFF PASS, frozen 4 of 4, record 18 of 18
     - +7.3 / +9.8
   * - ``signoff-final-ibanda``
     - 09:45
     - SIGNOFF PASS, frozen 4 of 4, record 16 of 16
     - +9.0 / +10.6

Between the two revisions' runs it made release 1.0's floorplan and ran flat
timing, ``sim-checks`` and the layout, SLVT, channel and clock-gating checks of
the base, and after them the same checks in the final revision's copy. It
ended at 10:19 UTC with exit 0. ``signoff lock`` in the working tree gives
LOCK PASS.

.. list-table::
   :header-rows: 1

   * - own check
     - base
     - final revision
   * - flat timing, func: setup at SS / hold at FF
     - +5.99 / +10.07 ps
     - +5.78 / +10.27 ps
   * - flat timing, shift: setup at SS
     - +17.77 ps
     - +5.77 ps
   * - flat ingress setup at SS / hold at FF
     - +9.45 ps (``in1_tdata[22]``) / +23.14 ps
     - +10.70 ps (``in1_tdata[16]``) / +19.15 ps
   * - ingress registers against the mean clock arrival at SS
     - -11.8 ps (-17.4 to -8.5)
     - -5.2 ps (-10.9 to -2.0)
   * - scan
     - 63 chains of at most 1,266 flops, 8 flops off them
     - 63 chains of at most 1,335 flops, 8 off them
   * - SLVT share, routed
     - 12.3%, 24.0%, 2.1%
     - 14.5%, 24.0%, 4.9%

The worst flat setup path of the final revision, and of both revisions in the
shift mode, is ``egress_rst_n`` into ``u_egress_reset_sample``, whose 350 ps
window the constraints take from the egress period in both modes.

CI (``.ci/run`` with an empty HOME) ran in a clean clone at ee62825 in
2,497 s with at most 28.4 GB of memory in use. 45 steps passed, the new reset
lane among them, and ``top-logic-test`` failed: the egress FIFO's unit bench
still tied the port ``core_reset_n`` that the FIFO words lost in 76e65fc.
d793593 connects it to the new ports, and ``make top-logic-test`` then passed
in the clone. CI was not run again as a whole.

Not run in release 1.4: the hand-off views of the new layouts and ``make
signoff`` in a clean clone (the clone above built the layouts only).

