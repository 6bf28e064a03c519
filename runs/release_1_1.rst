Release 1.1
===========

Release 1.1 is commit ea70d9c. It was cloned into an empty folder on a new
machine on 23 December 2026 and built with one command, ``make -j2
signoff``, from 22:49:58 UTC to 01:09:32 UTC. The thread counts are the
make defaults (four, eight for detailed routing); ``-j2`` let the two
partitions' flows run side by side and changed nothing else, since every
step of ``make signoff`` after them runs alone. The run laid out every
level of both revisions, built release 1.0 from commit ecb890b as far as the
top's floorplan (``make release-reference``), ran one whole sign-off run of
each level with ``--release``, which compares every recorded figure with
``runs/signoff.csv``, and ran flat timing and the project's own checks in
the base and in the final revision's patched copy. At most 43.6 GB of
memory were in use on the machine (sampled every 30 s).

The figures in ``runs/signoff.csv`` came from sign-off runs of the same
layouts on the machine before, whose logs went with it. Every one of them
equals the figure of the run below to the six digits that the file keeps
(compared from each run's ``report.json``), so the file stands as the record
of these runs and was not written again.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - flow (UTC)
     - cells
     - setup / hold in the flow (ps)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - ``llr_cond``
     - 22:50 to 22:53
     - 40,585
     - +4.58 / +10.27
     - c8c968e3cd9310e5
     - da9d28083a495ce9
   * - ``ldpc_dec``
     - 22:50 to 22:54
     - 75,390
     - +12.30 / +10.43
     - 6f3291ed6946d0aa
     - 3578383d3638b68c
   * - ``ibanda``
     - 22:54 to 22:58
     - 18,652
     - +20.81 / +11.11
     - 5af584d848e539df
     - aa0c7a1210edee59
   * - ``ldpc_dec``, final
     - 00:10 to 00:13
     - 80,327
     - +10.73 / +10.01
     - 75d82c996bd36efa
     - 03db49ae81c7dda9
   * - ``ibanda``, final
     - 00:13 to 00:17
     - 19,438
     - +25.16 / +11.09
     - 0387eb80f81c21a4
     - ffa2682f90819928

The conditioner's DEF and GDS equal release 1.0's byte for byte (run record
*Release 1.0*): its layout did not change. The decoder and the top are those
of run records *Decoder outline* (section *The base in 784 rows*) and *Flat
timing of the block* (section *Clock at the registers*), with the same flow
figures.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - level
     - run (UTC)
     - verdict
     - setup / hold (ps)
     - power (mW), IR drop on VDD
     - mutants, all and control
     - lines, branches
   * - ``llr_cond``
     - 22:58 to 23:12
     - SIGNOFF PASS, 28 checks
     - +15.9 / +7.5
     - 80.2, 0.59%
     - 30 of 30, 18 of 20
     - 100%, 99.3%
   * - ``ldpc_dec``
     - 23:13 to 23:30
     - SIGNOFF PASS, 28 checks
     - +19.7 / +10.0
     - 93.6, 0.76%
     - 27 of 30, 17 of 20
     - 100%, 98.7%
   * - ``ibanda``
     - 23:34 to 00:05
     - SIGNOFF PASS, 30 checks
     - +14.8 / +10.6
     - 470.3, 0.71%
     - 26 of 30, 17 of 20
     - 99.9%, 98.7%
   * - ``ldpc_dec_final``
     - 00:17 to 00:36
     - SIGNOFF PASS, 29 checks
     - +21.8 / +6.6
     - 97.4, 0.76%
     - 28 of 30, 18 of 20
     - 100%, 98.6%
   * - ``ibanda_final``
     - 00:36 to 01:06
     - SIGNOFF PASS, 30 checks
     - +28.6 / +10.9
     - 485.7, 0.74%
     - 27 of 30, 17 of 20
     - 99.9%, 98.6%

Power and IR drop are estimates, since they rest on the SRAMs' typical-only
views. The clone had no lock folder beside it, so each run's ``lock`` check
was not applicable; ``signoff lock`` in the working tree gave LOCK PASS (22 of
22 locked files unchanged, no pending row off the locked list). The base
decoder's row utilization goal read 52.3% (50 to 54%) and the final
decoder's 56.0% (54 to 58%). Throughput on the workload was 2,543 Mbit/s in
the base and 2,541 Mbit/s with the statistics packets. The peak of 43.6 GB
came during the final top's run.

The survivors of each draw are those of release 1.0's release runs, by
number, file, line and change: 98 and 106 (conditioner, control); 1, 9, 27,
107, 108 and 111 (decoder); 12, 14, 15, 16, 94, 106 and 107 (top).
The final revision's survivors match those too: 1, 10, 106 and 112 of the
final decoder are the base decoder's 1, 9, 107 and 111 by file and change,
and the final top left 14, 16, 17, 94, 107 and 108, the survivors of its
release 1.0 run after survivor 99 got its test. None was run by hand again
for release 1.1.

The released outline
--------------------

``make release-reference`` unpacked commit ecb890b into
``build/release-1.0/src`` and built it as far as the top's floorplan (23:30 to
23:34; ``1_floorplan.def`` sha256 0991ea86f46d23d3). The base top's
``frozen`` check compares its routed layout with that floorplan::

    PASS  frozen       4 of 4 items passed, 98 s
          outline      0 changes
          ports        0 changes
          pins         0 changes
          pin_order    0 changes

The final decoder's ``frozen`` check compares it with the base decoder's
routed layout, and the final top's with the base top's routed layout; each
passed its four items (outline, ports, pins, pin order) with 0 changes. The
base top holds release 1.0's outline and pins, so the final top does too.
Both tops keep the die area goal (267,462 um2, 1,146.528 x 233.28 um).

Flat timing and own checks
--------------------------

In the base (00:05 to 00:08):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - +12.45 ps setup at SS (inside ``u_dec0``), +10.43 ps hold at FF
   * - flat timing, ingress
     - +31.92 ps setup at SS (``in0_tdata[9]``), +11.41 ps hold at FF
       (``in0_tdata[59]``)
   * - flat timing, shift
     - +5,583.56 ps setup at SS, +10.43 ps hold at FF
   * - clock at the registers
     - insertion delay 289.5 ps ``u_cond``, 290.5 to 292.3 ps decoders at SS
       (180.4 and 181.3 to 182.8 ps at FF); ingress registers -6.9 ps from the
       block's mean at SS (-15.0 to -0.3), +1.2 ps at FF (-3.7 to +5.4)
   * - ``sim-checks``
     - pass: reset simulation of RTL, netlist and stitched netlist at each
       level; every chain shifted (12 of at most 1,266 flops, 10 of at most
       787, 63 over the block)
   * - ``check-floorplan``, ``check-utilization``, ``check-slvt``,
       ``check-channels``, ``check-clock-gating``
     - pass
   * - ``check-utilization-band``
     - fails as listed in ``tb/pending``: ``llr_cond`` 49.3% against 60 to
       64%; ``ldpc_dec`` 52.3% against 50 to 54% passes
   * - ``check-final``
     - fails as listed, on the same ``llr_cond`` figure; SLVT 14.2%, 24.0% and
       2.9% pass

In the final revision's patched copy (01:05 to 01:09):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - +13.76 ps setup at SS, +10.01 ps hold at FF
   * - flat timing, ingress
     - +25.30 ps setup at SS (``in0_tdata[14]``), +19.34 ps hold at FF
       (``in0_tdata[59]``)
   * - flat timing, shift
     - +5,549.14 ps setup at SS, +10.01 ps hold at FF
   * - clock at the registers
     - insertion delay 289.3 ps ``u_cond``, 300.8 to 302.0 ps decoders at SS
       (179.7 and 187.5 to 188.0 ps at FF); ingress registers -6.7 ps from the
       block's mean at SS (-14.8 to -0.1), -5.6 ps at FF (-10.5 to -1.5)
   * - ``sim-checks``
     - pass: reset simulations, every chain shifted (12 of at most 1,335
       flops in the decoder, 63 of at most 1,335 over the block)
   * - ``check-utilization``, ``check-clock-gating``
     - pass; 89.2% of the decoder's flops behind a clock gate
   * - ``check-final``
     - fails as listed, on ``llr_cond`` alone; the final decoder reads 56.0%
       against 54 to 58%, SLVT 14.7%, 24.0% and 2.8%
   * - ``check-utilization-band``
     - fails as listed, on ``llr_cond`` alone; the final decoder passes

``make signoff`` ended with exit status 2, because the four failures above,
all of them the conditioner's 49.3%, are failures of the command; every other
part passed. No other check failed.

CI
--

``.ci/run`` was then run alone in another clean clone of commit ea70d9c with
an empty home folder (01:28:44 to 01:56:27 UTC): 37 steps passed and two stood
open, ``check-utilization-band`` and ``check-final``, both listed in
``tb/pending`` on the conditioner's 49.3%. At most 29.8 GB of memory were in
use (sampled every 10 s). The clone's ``final.gds`` of all five layouts equal
those of the ``make signoff`` run above, byte for byte.

What was not run
----------------

The hand-off views (``make handoff``) were not built again for release 1.1.
No survivor of the release runs was run by hand again; each was matched with
release 1.0's by number, file, line and change.
