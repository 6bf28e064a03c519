Release 1.5
===========

Release 1.5 mends an egress reset fault that release 1.4 left (review row
R15-1), lays both revisions out again with it, and records what became of the
flat ingress figures that release 1.4's new tops had lowered (R15-2). Its
inputs are those of commit 3b660f8. Later commits change records and
documents, which no layout or sign-off run reads.

Egress reset at the minimum length
----------------------------------

The top bench's ``egress_reset_tree`` takes ``+egress_reset_edges=N`` for the
length of its resets. With the reset tree at 2,962 ps (the constraints'
bound) and ``egress_rst_n`` low for 2 or 3 egress edges, the RTL of fd5b87c
failed in both revisions, and the RTL of 410f261 passes:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of fd5b87c (``make pin-bench-before``, ``make final-pin-bench-before``)
     - RTL of 410f261 (``make mend-bench``, ``make final-mend-bench``)
   * - base, 2 edges
     - fail, 12 misses: a response of target 0 tag 2 twice, a read never
       answered, a result packet of 9 beats with a wrong header
     - pass, 0 misses
   * - base, 3 edges
     - fail, 9 misses
     - pass, 0 misses
   * - final revision, 2 edges
     - fail, 37 misses: statistics packets with no result ahead of them,
       ``eg_tvalid`` 1 at the first edge after the rise
     - pass, 0 misses
   * - final revision, 3 edges
     - fail, 26 misses
     - pass, 0 misses

``make mend-bench`` and ``make final-mend-bench`` pass all nine runs of each
revision (the six of release 1.4, the two above and ``reset_phases``), and
``make mend-bench-before`` and ``make final-mend-bench-before`` fail all eight
runs of each on the RTL before release 1.4's mends. The twelve top runs of
the final revision's bench (``make final-bench-top``) pass. These ran in the
working tree between 410f261 and 8dfaa5d.

The runs model the reset tree in zero-delay RTL: inside the 350 ps window
before an edge they do not show what timed silicon does (run record *Resets
and the shift mode*, section *What the runs do not show*).

Layouts
-------

Each trial below is a layout of the top in the working tree, with the
partitions of release 1.2. "GRT" figures are the flow's own timing at global
route; "flat" figures are ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
   * - RTL of 410f261, release 1.4's flow
     - nothing else
     - GRT -496.1 ps from ``egress_rst_n`` to ``u_egress_reset``: repair had
       strung 35 small buffers along the wire (about 1.9 ns), and the bound
       leaves it about 1.3 ns after the tree
   * - ingress port buffers at their pins
     - each in the row nearest its pin, held there
     - the top's own ingress slack at GRT 12.1 ps lower on average than
       release 1.4's GRT
   * - ingress port buffers halfway along their wires
     - placed at the middle of each wire, then legalized
     - port to ``u_cond`` pin 0.5 ps longer on average than the trial
       before last
   * - BUFx12f ingress port buffers
     - in place of BUFx6f
     - the top's own worst ingress slack at GRT +3.42 against +0.78 ps
       (release 1.4), mean 0.5 ps lower
   * - repeater chain on ``egress_rst_n``
     - 14 BUFx12f along the south channel
     - GRT +443.6 ps on that path; flat ingress +16.51 / +23.10 ps, shift
       +11.77 ps, whose worst path ran from ``core_rst_n`` through 125 ps of
       hold cells to ``in0_tready``
   * - the same, sample flop at its pin, ready gates' hold kept off the reset
     - kept gate outputs and port buffers
     - base flat ingress +29.61 / +12.99 ps, shift +60.13 ps; final
       revision +8.45 / +25.67 ps, and sign-off's record run of the final top
       failed hold at two in0 bits (-1.3 and -0.6 ps)
   * - one BUFx4f before ``u_cond``'s clock pin after the tree
     - on top of the above, first try
     - base flat ingress +46.96 / +5.41 ps, flat hold +5.41 ps
   * - repeater chain up to the synchronizers, ingress hold ECO
     - release 1.5's flow
     - base +7.99 / +22.74 ps; final revision +5.01 / +30.68 ps
   * - the same with one BUFx4f before ``u_cond``'s clock pin
     - second try
     - base +41.04 / +11.51 ps; final revision's ingress registers 8.7 ps
       past the block's mean, its top 1.2 ps short of hold at ``u_cond``'s
       pins after 157 port buffer swaps

Every layout of the base partitions that the trials rebuilt (after a hook was
put into and taken out of the clock tree stage, and after the ECO stage's
hook) came out equal byte for byte to the build of release 1.4, whose
partitions are release 1.2's: DEF, GDS, netlist, LEF and Liberty views. The
final revision's decoder, rebuilt the same way, equals its build from before
the ECO stage's hook; no checksum of release 1.4's final decoder was kept to
compare with, and its sign-off figures equal release 1.4's.

Release 1.5's layouts, the flow's own figures after the ECO (setup / hold at
SS / FF): base top +11.96 / +10.61 ps, final revision's top +16.00 /
+8.90 ps, no router violation, no overflow. The base top needed no ingress
swap; the final revision's took four in the first ECO round and two in the
second. In the flow's extraction the reset reaches ``u_egress_reset``
599.4 ps after the pin in the base and 536.2 ps in the final
revision.

Flat timing
-----------

``make flat-timing`` in the working tree at f1d1445, and in the final
revision's patched copy:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - base
     - final revision
     - release 1.4, base / final
   * - func, setup at SS / hold at FF
     - +5.99 / +10.07
     - +5.01 / +10.27
     - +5.99 / +10.07, +5.78 / +10.27
   * - ingress, setup at SS / hold at FF
     - **+7.99** (``in1_tdata[16]``) / +22.74
     - **+5.01** (``in1_tdata[18]``) / +30.68
     - +9.45 / +23.14, +10.70 / +19.15
   * - shift, setup at SS / hold at FF
     - +28.45 / +10.07
     - +16.00 / +10.27
     - +17.77 / +10.07, +5.77 / +10.27
   * - ingress registers against the block's mean at SS, mean (range)
     - -16.6 (-22.2 to -13.3)
     - -8.0 (-13.7 to -4.8)
     - -11.8 (-17.4 to -8.5), -5.2 (-10.9 to -2.0)

The worst flat setup path of the final revision is now an ingress bit
(+5.01 ps), 0.77 ps under release 1.4's +5.78 ps. In the shift mode the worst
setup path of both revisions is ``egress_rst_n`` into
``u_egress_reset_sample``'s first flop, which sits beside the pin's buffer at
the west end, where ``egress_clk`` arrives early against the egress
registers' mean.

Sign-off runs
-------------

``runs/signoff.csv`` got the tops' figures of these layouts from partial
record runs (``--record --only bench,placement,size,slack,power,routing,
exceptions,constrained,sdc``) at f1d1445, committed in 3b660f8. The first
record run of the final revision's top, on the layout before the ingress hold
step, had failed ``slack`` on two in0 bits (review row R15-5).

``make signoff`` then ran as one command in the working tree at 3b660f8, from
15:26 UTC on 25 December 2026, with every layout already built:

.. list-table::
   :header-rows: 1

   * - run
     - end (UTC)
     - verdict
     - setup / hold (ps)
   * - ``signoff-llr_cond``
     - 15:42
     - SIGNOFF PASS, record 16 of 16
     - +14.4 / +4.5
   * - ``signoff-ldpc_dec``
     - 16:06
     - SIGNOFF PASS, record 17 of 17
     - +18.1 / +9.5
   * - ``signoff-ibanda``
     - 16:36
     - SIGNOFF PASS, frozen 4 of 4, record 16 of 16
     - +20.5 / +10.3
   * - ``signoff-final-ldpc_dec``
     - 17:09
     - SIGNOFF PASS, frozen 4 of 4, record 18 of 18
     - +7.3 / +9.8
   * - ``signoff-final-ibanda``
     - 17:42
     - SIGNOFF PASS, frozen 4 of 4, record 16 of 16
     - +19.3 / +2.6

Between the two revisions' runs it made release 1.0's floorplan and ran flat
timing, ``sim-checks`` and the layout, SLVT, channel and clock-gating checks of
the base, and after them the same checks in the final revision's copy. It
ended at 17:45 UTC with exit 0. ``signoff lock`` in the working tree
gives LOCK PASS.

The release runs caught the same mutants as release 1.4's: 27 of 30 and 17 of
20 (decoder), 30 of 30 and 17 of 20 (conditioner), 26 of 30 and 17 of 20
(top, survivors 12, 14, 15, 16, 94, 106 and 107), 28 of 30 and 18 of 20
(final decoder) and 27 of 30 and 17 of 20 (survivors 14, 16, 17, 94, 107 and 108) (final top). Coverage of the top bench: 99.8% of
lines and 98.9% of branches (release 1.4: 99.9% and 99.1%); the stop flag's
set branch is reached only in the runs with a modelled reset tree, which are
not among sign-off's runs. Scan: 63 chains of at most 1,266 flops, 8 off them
(base), 63 chains of at most 1,335 flops, 8 off them (final revision).

Not run in release 1.5: the hand-off views of the new layouts, CI as a whole
(the new ``pin-bench-before`` and ``final-pin-bench-before`` targets ran by
hand, above), and ``make signoff`` in a clean clone.
