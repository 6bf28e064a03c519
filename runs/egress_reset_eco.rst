Egress reset ECO
================

Release 1.3 puts the egress reset fix (plan, section *Egress reset ECO*) onto
release 1.2's routed top of each revision. These are the runs of the ECO
stage (``make eco-flow``, ``flow/eco_functional.tcl``) on the working tree's
release 1.2 databases, in the order in which they decided its method. Timing
is the stage's own, on extracted wires at the slow (setup) and fast (hold)
corners.

First runs: the whole cones
---------------------------

The patched top synthesizes to 12,566 cells against the release's 12,710, but
synthesis numbers and restructures its gates anew, so no gate or net name of
the two netlists can be paired. A first comparison of the cones by structure
flagged 5,298 changed endpoints, because the buffer tree of the core reset's
fanout had changed. Taking buffers and inverter pairs out left 3,858, still
most of the top. ``scripts/eco_cones.py`` therefore compares logic, not
structure: every register output gets the same 4,096 random bits in both
netlists, each gate is evaluated from its Liberty function, and an endpoint is
changed when its bits differ. That gave 2,266 changed endpoints (the 2,096 FIFO
word inputs, 16 word gates and the egress registers behind the new
synchronizer) and 1,315 cells of patched cones, of which about 1,000 copied
the FIFO's read multiplexer into every ``eg_tdata`` input.

The first full ECO added 1,291 cells and swept 1,657. The new cells found room
only up to 97 um away, and the new flops were placed at x = 420 um, in the
south channel under the decoders, because their placement took the mean of
every connected cell, clock and scan pins included:

::

   272.16  u_logic.u_reset.u_core_reset_egress_hold.stage1$_DFF_P_/CLK
   -2705.77   slack (VIOLATED)     path group egress_clk, 70 hold buffers in front of stage1

The 70 hold buffers came from the same run's hold repair, which saw a
2.4 ns hold miss through the far clock leaf.

Added registers taken as wires
------------------------------

The patch copies far less when an added register that only delays a signal is
taken as a wire for the comparison. The egress endpoints then keep their
logic, and the patched cone drives the released net that it takes over
instead: ``!core_reset_egress_n`` (the AND of the synchronizer output and
``!scan_en``) and the enable of the completed count's clock gate. Registers
that another added register merely copies (the first stage of the new
synchronizer) are not followed, so a released net is never driven from the
middle of a chain. Cones of added registers are copied whole, because a
released net of the same logic can sit behind hold cells sized for its old
loads. The patch came down to 2,116 changed endpoints, 2 released nets driven
anew and 160 new cells (154 in the final revision). The equivalence proof of
the sign-off runs checks the result against the patched RTL.

Placement, clocks and repair
----------------------------

.. list-table::
   :header-rows: 1

   * - change of the stage
     - base setup / hold (ps)
     - final setup / hold (ps)
     - cause
   * - patch taken as wires, cells placed at the mean of all connections
     - -1,072 / -65.9
     -
     - new flops and gates far from their logic
   * - clock and scan pins and partitions left out of the mean
     - +12.68 / +10.22
     - +12.11 / +10.50, 2 routing violations
     - the inverter of ``scan_en`` placed at x = 639 um, its wire against
       ``u_dec3``'s M6 edge
   * - mean of the released cells that a new cell drives
     - +13.69 / -5.95
     - +0.08 / +8.25
     - a word gate's enable through released decode nets with new loads,
       and ``last_accepted`` behind ``eg_tready`` on a late clock leaf
   * - margins of 15 ps
     - +13.47 / +6.26
     - +1.08 / +12.72
     - hold cells on released paths too, 1,079 nets routed again
   * - clock leaf of the nearest released register, margins of 5 ps, setup
       repair with buffers
     - +13.33 / -4.17
     - +13.01 / +10.50
     - hold of ``last_accepted`` read 9 ps better on the placement estimate
   * - repair again on the routed patch
     - +14.13 / +10.56
     - +13.27 / +10.61
     - 845 and 447 released cells moved, because they were unlocked before
       the repair
   * - released cells locked through every repair, which runs on extracted
       wires after a first route, then a second incremental route
     - +13.15 / +10.96
     - +13.00 / +11.27
     -
   * - ``scan_en`` and other ports taken from the nearest branch of their
       buffer tree
     - +13.19 / +10.96
     - +12.99 / +11.27
     - a new load on the port's own net at the west edge had broken the slew
       limit
   * - release 1.2, the same flow
     - +13.36 / +10.23
     - +12.99 / +10.50
     -

The repair pads 309 hold endpoints that meet hold too narrowly, most of them
the FIFO words' D inputs, which now come straight from the packetizer's output
register through one inverter. No released buffer is taken out
(``-skip_buffer_removal``), and every released cell stays locked through each
legalization.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - patch cells (logic, ties, registers)
     - 164
     - 157
   * - all new cells, repair included (``eco_*`` and the registers)
     - 569
     - 581
   * - released cells swept
     - 282
     - 280
   * - released cells moved
     - 0
     - 0
   * - nets routed again
     - 768
     - 815
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - stage time, memory
     - 21 s, 3.2 GB
     - 21 s, 3.1 GB

The new registers went into chain 62 of ``egress_clk``, each in front of the
nearest chain register on its own clock (base: ahead of
``u_write_sync.stage2[4]`` and ``egress_fifo_count[2]``). The sign-off runs of
both ECO layouts are in the run record *Release 1.3*.

Not done
--------

* The comparison by random bits can miss a change. The equivalence proof of
  each sign-off run would then fail. It passed at both revisions.
* The ECO keeps the FIFO words' new hold cells, about 200 a revision, where a
  new route through the packetizer's register would have needed none.
