Release 1.2
===========

Release 1.2 is commit 0dab919. A clone of the repository was made in an empty
folder at commit ae826e6, whose files equal the release commit's but for
``runs/signoff.csv`` and the verification note, and its layouts were built
there with the make defaults (four threads, eight for detailed routing, the
two partitions side by side) from 05:29 to 06:05 UTC on 24 December 2026:
every level of both revisions, and release 1.0 as far as the top's floorplan
(``make release-reference``). The clone was then moved to the release commit
(``git pull``, a fast-forward that touches no input of a layout) and ``make
signoff`` ran there from 06:31:55 to 08:26:47 UTC. It found every layout up to
date, ran one whole sign-off run of each level with ``--release``, which
compares every recorded figure with ``runs/signoff.csv``, and ran flat timing
and the project's own checks in the base and in the final revision's patched
copy. It ended with exit status 0. At most 42.7 GB of memory were in use
(sampled every 30 s).

``runs/signoff.csv`` was written by record runs (``--record``) of the same
layouts in the working tree, one level at a time from 04:20 to 06:29 UTC, each
ending in SIGNOFF PASS. Every release run passed its ``record`` check against
it. The mutant verdicts of a few draws differ between the two runs of the same
layouts (verification note, section *Release 1.2*).

Layouts
-------

The clone's layouts equal the working tree's byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup / hold in the flow (ps)
     - ``final.def`` (sha256, first 16)
     - ``final.gds`` (sha256, first 16)
   * - ``llr_cond``
     - 40,874
     - +5.58 / +14.80
     - a490b0d1853aaa00
     - eed6fbd9350f5a6e
   * - ``ldpc_dec``
     - 75,899
     - +10.09 / +10.07
     - 15ec685a52e14f6c
     - 0506e6e31dbfc180
   * - ``ibanda``
     - 18,861
     - +13.36 / +10.23
     - a45e6ed28f4f084f
     - 5064c7c23654cac0
   * - ``ldpc_dec``, final
     - 80,639
     - +2.82 / +10.27
     - fc3bc2a503412af7
     - b271963060fca067
   * - ``ibanda``, final
     - 19,215
     - +12.99 / +10.50
     - 62472f3aa2da5ff0
     - dcc1cadc81f21ad0

The conditioner is the outline ``rows764_channel_low`` of run record
*Conditioner floorplan* (section *Output register stage*). The decoders carry
the grid of commit 5ff28c7, and the top the ingress port buffers of a6e0b0a.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - level
     - run (UTC, about)
     - verdict
     - setup / hold (ps)
     - power (mW), IR drop on VDD
     - mutants, all and control
     - lines, branches
   * - ``llr_cond``
     - 06:32 to 06:48
     - SIGNOFF PASS, 28 checks
     - +14.4 / +4.5
     - 79.9, 0.55%
     - 30 of 30, 17 of 20
     - 100%, 99.6%
   * - ``ldpc_dec``
     - 06:48 to 07:06
     - SIGNOFF PASS, 28 checks
     - +18.1 / +9.5
     - 93.8, 0.42%
     - 27 of 30, 17 of 20
     - 100%, 98.7%
   * - ``ibanda``
     - 07:07 to 07:34
     - SIGNOFF PASS, 30 checks
     - +9.9 / +8.2
     - 470.7, 0.71%
     - 26 of 30, 17 of 20
     - 99.9%, 98.8%
   * - ``ldpc_dec_final``
     - 07:40 to 07:56
     - SIGNOFF PASS, 29 checks
     - +7.3 / +9.8
     - 96.0, 0.54%
     - 28 of 30, 18 of 20
     - 100%, 98.6%
   * - ``ibanda_final``
     - 07:56 to 08:22
     - SIGNOFF PASS, 30 checks
     - +13.0 / +9.8
     - 479.7, 0.73%
     - 27 of 30, 17 of 20
     - 99.9%, 98.7%

Power and IR drop are estimates, since they rest on the SRAMs' typical-only
views. The clone had no lock folder beside it, so each run's ``lock`` check
was not applicable; ``signoff lock`` in the working tree gave LOCK PASS. The
conditioner's row utilization goal read 62.3% (60 to 64%), the base decoder's
52.4% (50 to 54%) and the final decoder's 55.8% (54 to 58%). Throughput on
the workload was 2,542 Mbit/s in the base and 2,540 Mbit/s with the statistics
packets. The mutant survivors are compared with release 1.1's in the
verification note (section *Release 1.2*).

The released outline
--------------------

``make release-reference`` in the clone unpacked commit ecb890b into
``build/release-1.0/src`` and built it as far as the top's floorplan. The base
top's ``frozen`` check compares its routed layout with that floorplan::

    PASS  frozen       4 of 4 items passed
          outline      0 changes
          ports        0 changes
          pins         0 changes
          pin_order    0 changes

The final decoder's ``frozen`` check compares it with the base decoder's
routed layout, and the final top's with the base top's; each passed its four
items with 0 changes. Both tops keep the die area goal (267,462 um2,
1,146.528 x 233.28 um).

Flat timing and own checks
--------------------------

In the base:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - +5.99 ps setup at SS (inside ``u_cond``), +10.07 ps hold at FF
   * - flat timing, ingress
     - +14.24 ps setup at SS (``in1_tdata[22]``), +16.92 ps hold at FF
       (``in0_tdata[52]``); the plan's aim of +20 ps is missed
   * - flat timing, shift
     - +5,329.79 ps setup at SS, +10.07 ps hold at FF
   * - clock at the registers
     - insertion delay 299.2 ps ``u_cond``, 286.7 to 288.1 ps decoders at SS
       (187.2 and 179.9 to 180.4 ps at FF); ingress registers -16.3 ps from
       the block's mean at SS (-22.0 to -13.1), -6.3 ps at FF (-11.5 to -3.0)
   * - ``sim-checks``
     - pass: reset simulation of RTL, netlist and stitched netlist at each
       level; every chain shifted (12 of at most 1,266 flops, 10 of at most
       837, 63 over the block)
   * - ``check-floorplan``, ``check-utilization``, ``check-slvt``,
       ``check-channels``, ``check-clock-gating``
     - pass
   * - ``check-utilization-band``
     - pass: ``ldpc_dec`` 52.4% (50 to 54%), ``llr_cond`` 62.3% (60 to 64%)
   * - ``check-final``
     - pass; SLVT 12.3%, 24.0% and 2.3%

In the final revision's patched copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - +5.99 ps setup at SS, +10.27 ps hold at FF
   * - flat timing, ingress
     - +16.51 ps setup at SS (``in1_tdata[14]``), +18.60 ps hold at FF
       (``in0_tdata[24]``); the aim of +20 ps is missed
   * - flat timing, shift
     - +5,503.40 ps setup at SS, +10.27 ps hold at FF
   * - clock at the registers
     - ingress registers -7.1 ps from the block's mean at SS (-12.8 to -3.9),
       +0.4 ps at FF (-4.7 to +3.7)
   * - ``sim-checks``
     - pass: 12 chains of at most 1,335 flops in the decoder, 63 of at most
       1,335 over the block
   * - ``check-final``, ``check-utilization``, ``check-utilization-band``,
       ``check-clock-gating``
     - pass; the final decoder reads 55.8% against 54 to 58%, SLVT 14.5%,
       24.0% and 2.7%

``make signoff`` ended with exit status 0: every part passed.

Hand-off views
--------------

``make handoff`` for both revisions at the release commit in the working tree
found all 58 views of each up to date (built at 04:44 to 04:53 UTC from a tree
whose files equal the release commit's) and wrote the manifests::

    # Ibanda-LDPC hand-off, revision base, commit 0dab919
    # Ibanda-LDPC hand-off, revision final, commit 0dab919

Their figures are in run record *Hand-off views*, section *Release 1.2*.

CI
--

CI (``.ci/run``) was not run in a clean clone of the release commit beside the
clean ``make signoff``, for want of memory. A later CI run of commit cddcb62
failed three steps on a full disk: ``final-flow`` (the router exited 1),
``mutants-ldpc_dec`` (a syntax error in the mutant netlist, most likely a file
cut short) and ``mutants-llr_cond`` (no output from the bench build). A clean
clone of the same commit run on this machine, whose disk was then nearly full,
failed the same three steps, and its compiler reported "No space left on
device". Two changes to ``scripts/ci.sh`` followed: the run reads the free
space of ``build/`` first and stops before any step with less than 30 GB, and
every step that runs is reported. ``cond-reset-test``, ``chain-fields-test``
and ``final-bench`` had run without being reported, so a failure of theirs
would not have failed CI; the first clean run of the new script (9654981)
failed ``final-bench`` as unlisted, although it had passed.

CI in a clean clone of commit 4565456, with an empty home folder, from 10:29
to 11:02 UTC on 24 December 2026::

    79.4 GB free for build/ at the start, 30 GB needed
    PASS  final-flow  841 to 1611 s
    PASS  final-bench  1611 to 1644 s
    PASS  mutants-ibanda  0 to 1117 s
    PASS  mutants-ldpc_dec  1117 to 1982 s
    PASS  mutants-llr_cond  1117 to 1611 s
    memory in use: at most 28.1 GB, at 461 s
    free for build/: at least 65.1 GB, at 1612 s
    open steps: 0
    42 passed, 0 failed

The survivors of CI's mutant runs were not compared with the release runs';
the verdicts of a few draws differ between runs of the same layouts
(verification note, section *Release 1.2*).

What was not run
----------------

``chain-fields-test`` was added after the release commit for the
conditioner's new survivor 97, so the release runs did not have it; it passes
in the CI run above. No other survivor was run by hand again.
