Resets and the shift mode
=========================

Four faults at the resets and in the shift mode (review rows R14-1 to R14-4)
were mended in the RTL and the constraints of both revisions, and both
revisions were laid out again with them. The egress reset change of release
1.3, which had gone in as an ECO on release 1.2's routed tops, is now part of
the RTL as well, so the ECO's scripts and patches no longer run in the build.
They run at 1c5d320.

The runs of the top bench
-------------------------

Each fault has a run of the top bench. Two of them model a delay that zero-delay
simulation does not have: ``tb/ibanda/reset_tree.sv`` is bound into
``top_reset_ctrl`` and drives the synchronizer flops from copies of the raw
reset delayed by a plusarg. It forces the flops, not the synchronizers'
``rst_n_async`` ports, because the simulator merges a port with its net, and
a force there also moved the new sample synchronizer's input, which would have
hidden the mend. The model reaches inside the design, so it is listed in
``tb/ibanda/bench.f`` only, and those two runs are not sign-off runs.

``make mend-bench-before`` runs them on the RTL before the mends, which
``tests/cases/mends_undone.patch`` restores in a copy of the tree, and passes
only if each fails there. ``make mend-bench`` runs them on the tree and passes
only if each passes. ``final-mend-bench-before`` and ``final-mend-bench`` do
the same in the final revision's copy with ``tests/cases/mends_undone_final.patch``.

.. list-table::
   :header-rows: 1

   * - run
     - before the mends
     - after, base
     - after, final revision
   * - ``reset_on_offer``
     - BENCH FAIL, 15 misses
     - pass, 8 results
     - pass, 8 results and 8 statistics packets
   * - ``egress_reset_tree``, 1,000 ps
     - BENCH FAIL, 15 misses, watchdog
     - pass, 10 results, 20 responses
     - pass
   * - ``egress_reset_tree``, 2,962 ps
     - BENCH FAIL, 15 misses
     - pass
     - pass
   * - ``core_reset_skew``, 1,900 ps
     - BENCH FAIL, stale beat in 7 of 8 resets, 14 misses
     - pass, 0 of 8
     - pass
   * - ``core_reset_skew``, 2,962 ps
     - BENCH FAIL, stale beat in 8 of 8, 22 misses
     - pass
     - pass
   * - ``shift_mode``
     - exit 1, ``beat_stable`` and ``confirm_without_packet`` fired
     - pass
     - pass
   * - ``reset_phases``
     - not run
     - pass, 1,028 resets, 0 mixed beats
     - pass, 1,543 results and statistics packets

Lines from the runs before the mends:

::

   in0_tready is 1 at a rising edge of core_clk in a core reset
   burst after the reset on stream 0: still busy after 40000 cycles, with 2 results ... outstanding
   result seq 1 of stream 1 ...: header 00028c01, expected 00028c00
   core reset 1, falling 156 to 312 ps after an egress_clk edge: a beat on offer at 1 egress edges after
     the fall, with no packet sent (eg_tuser 0, eg_tlast 1, ...)
   [ProcAssertFail] ... u_egress_out.beat_stable

Sign-off takes at most 12 bench runs, and the top bench had 12. Its
``core_reset`` and ``egress_reset`` runs therefore also hold ``reset_on_offer``
and ``shift_mode``; both names still run alone in the simulator.

The ready gate
--------------

The first mend gated each stream's ready register inside the conditioner
with the raw reset. The conditioner then came out of synthesis restructured
(27,708 cells against 27,748), and its global route stopped two gcell edges
short at the south-east slot macros, where release 1.2's netlist routes:

::

   [WARNING GRT-1285] 1394 nets must cross the edge of the area from (162.4, 0.0) to (194.8, 67.3) um,
     but at these settings the router counts 1375 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The gate was moved to the top, between the conditioner's ready outputs and
the block's pins, where the interface's rule applies. The conditioner is
release 1.2's, byte for byte. The synchronizer's output was not used for the
gate, because timing does not trace through its asynchronous clear, so no
constraint could bound that path. The raw reset is used, and the
path from ``core_rst_n`` to ``in0_tready`` and ``in1_tready`` is bounded to
300 ps from pin to pin.

The reset paths on the routed base top
--------------------------------------

Read with the flow's extraction at SS on the routed base top, before
sign-off:

.. list-table::
   :header-rows: 1

   * - path
     - delay
     - bound
   * - ``core_rst_n`` to ``in1_tready``, pin to pin
     - 212.0 ps
     - 300 ps
   * - ``egress_rst_n`` to ``u_egress_reset_sample``, setup
     - slack +17.8 ps at 900 ps of input delay
     - met
   * - ``core_rst_n`` to ``u_core_reset``
     - 1,791.5 ps
     - 2,962.8 ps
   * - ``core_rst_n`` to ``u_core_reset_egress``
     - 1,850.0 ps
     - 2,962.8 ps
   * - ``egress_rst_n`` to ``u_egress_reset``
     - 2,758.6 ps
     - 2,962.8 ps

The raw resets take up most of their bound, since nothing else asks the
router to keep them short. That is why the acceptance of a last beat can no
longer follow ``u_egress_reset``, which sees the reset more than two egress
periods after the pin, and why the write pointer now waits 13 core periods
after a core reset: the skew between the two core reset synchronizers is only
58.5 ps on this layout, but the bound allows 2,962.8 ps.

What the runs do not show
-------------------------

* In ``egress_reset_tree`` the leads of 100 and 350 ps fall inside the 350 ps
  window of the new constraint, where the interface lets the last beat count
  either way. Zero-delay RTL makes the outcome definite there, so the run
  does not say what timed silicon does in the window.
* At 1,000 ps of tree delay the lead of 1,150 ps passes on the old RTL, as it
  must. At 1,900 ps of skew the phase 468 to 624 ps after an egress edge
  showed no stale beat on the old RTL. With no skew the old RTL passes
  ``core_reset_skew``, since the fault needs the skew.
* The tree model delays both edges of the reset by the same amount and makes
  no glitch.
* The runs' guards ("no tlast beat put on offer", "ports did not reopen")
  were never seen to fail. The check that the model is bound was seen to fail
  with ``reset_tree.sv`` left out of the file list.
* On the old RTL ``shift_mode`` still prints BENCH PASS. Only the exit code
  and the assertion lines mark the failure, which the make targets read.
* The ingress drivers now miss a beat that meets ``tready`` at an edge in
  reset in every run. Existing runs with a beat on offer at a reset were not
  run on the old RTL with this check.
