Release 1.3
===========

Release 1.3 puts the egress reset fix onto release 1.2's routed tops as an ECO
(run record *Egress reset ECO*). Its inputs are those of commit 06e4451. Later
commits change records, documents and the hand-off's make rules only.

Clone and layouts
-----------------

A clone of the repository was made in an empty folder at commit dcc3d4d
(release 1.2's record), and its layouts were built there with the make
defaults from 14:41 to 15:09 UTC on 24 December 2026: every level of both
revisions and release 1.0 as far as the top's floorplan. Their DEF and GDS
equal the working tree's byte for byte. The clone was then moved forward
(``git pull``, fast-forwards that touch no input of those layouts) and built
both ECOs with ``make eco-flow`` at 96577b6, whose ECO inputs equal 06e4451's.
The ECO layouts equal the working tree's byte for byte as well. ``make
eco-bench`` passed there, all thirteen top runs of each revision.

Sign-off runs
-------------

``runs/signoff.csv`` got its two new rows from record runs of the ECO layouts
in the working tree, each alone on the machine: ``ibanda_eco`` at 3f7f066
(37.5 min) and ``ibanda_final_eco`` at 06e4451 (39 min), both SIGNOFF PASS.
Two earlier record runs of the final ECO were stopped by the kernel for want of
memory while another whole run or the hand-off ran beside them.

In the clone, ``make signoff`` started at 06e4451 at 17:33 UTC. Its release
runs of the two partitions passed, with every figure within the record's
bounds. It was stopped at 18:27, in the base top's run, so that the time left
in the session went to the ECOs' release runs, which the make target takes
last. Those ran one at a time with their own make targets:

.. list-table::
   :header-rows: 1

   * - run
     - start (UTC)
     - verdict
     - setup / hold (ps)
   * - ``make signoff``: ``signoff-llr_cond``
     - 17:33
     - SIGNOFF PASS, record 16 of 16
     - +14.4 / +4.5
   * - ``make signoff``: ``signoff-ldpc_dec``
     - about 17:58
     - SIGNOFF PASS, record 17 of 17
     - +18.1 / +9.5
   * - ``make signoff-eco``
     - 18:27
     - SIGNOFF PASS, frozen 7 of 7, record 16 of 16
     - +11.1 / +8.6
   * - ``make signoff-final-ldpc_dec``
     - 18:59
     - SIGNOFF PASS, record 18 of 18
     - +7.3 / +9.8
   * - ``make signoff-final-eco``
     - 19:19
     - SIGNOFF PASS, frozen 7 of 7, record 16 of 16
     - +12.7 / +11.0

At most 42.4 GB of memory were in use during the ECO runs (sampled every
30 s). The ``lock`` check is not applicable in the clone, which has no lock
beside it. ``signoff lock`` in the working tree gives LOCK PASS.

Not run in release 1.3: the release runs of ``ibanda`` and ``ibanda_final``
(the unpatched tops, which the ECOs replace and whose layouts are release 1.2's
byte for byte, signed off in release 1.2's clean clone), the final decoder's
own checks in the patched copy, and ``make signoff`` to its end as one command.
The top bench changed since release 1.2 only by the two reset width checks.

ECO checks
----------

``make check-route-eco`` and ``make eco-checks`` ran in the clone after the
release runs (19:49 to 19:54 UTC), and passed:

.. list-table::
   :header-rows: 1

   * - check
     - base ECO
     - final ECO
   * - routing, antennas, setup / hold in the flow
     - 0, 0, +13.19 / +10.96 ps
     - 0, 0, +12.99 / +11.27 ps
   * - flat timing, func: setup at SS, hold at FF
     - +5.99 / +10.07 ps
     - +5.99 / +10.27 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +5,329.69 / +10.07 ps
     - +5,509.11 / +10.27 ps
   * - reset simulation (RTL, synthesized, stitched)
     - 5 control outputs known for 400 cycles
     - the same
   * - scan shift and chain count
     - 63 chains of 174 to 1,266 flops, 8 flops off the chains
     - 63 chains of 174 to 1,335 flops, 8 off the chains

The worst flat setup path lies inside ``u_cond`` and is release 1.2's.
``make eco-bench-released`` was not run in the clone. Its run, on the working
tree's copy, is the verification note's (section *Release 1.3*).
