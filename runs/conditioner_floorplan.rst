Conditioner floorplan
=====================

The first full pass placed the conditioner in a 227.232 x 220.32 um outline
at 38.0% utilization (6,703 um2 of cells in 17,641 um2 of rows). Every macro
column there had a channel or strip of its own: a 6.48 um west strip, the
history column facing an 8.64 um channel, the table column facing an 8.9 um
logic column, four back-to-back slot pairs with their pins facing out into
three 8.64 um channels, and a 17.28 um east strip. The placed picture showed
the logic spread thinly over the whole partition.

We redrew it from the data flow. Every column now turns its pin edge to a
channel that it shares with the column facing it. The history column (pins
east) and the map and profile column (pins west) face each other across the
stream channel. Each slot pair faces itself across its own channel, so that
the four macros of pair j read into one channel, and the pairs back onto the
column west of them. Stream 0 now enters above the macros (pins from 199.8 um)
and stream 1 below them (from 4.32 um), and the block's ingress pins moved with
them. Halos went from 2.0 um to 1.08 um beside a macro and 0.54 um above and
below it. The ``cw_out_*`` registers stay in an east strip next to their
pins, where the chain meets the channel to ``u_dec0``.

Three floorplans were judged at placement and global route on the netlist of
commit 63653de (22 December 2026, 21:27 to 21:44 UTC, four threads). The
utilization is standard-cell area over the rows outside the halos.

.. list-table::
   :header-rows: 1

   * - floorplan
     - outline (um)
     - channels, east strip (um)
     - placed utilization
     - placed WNS (ps)
     - global route
     - result
   * - first full pass
     - 227.232 x 220.32
     - 8.64 to 8.9, 17.28
     - 34.8%
     - -5.3
     - 4.6% of the area over 100%, 112% at most
     - routed, 38.0% final
   * - 1: shared channels
     - 194.832 x 220.32
     - 5.74, 5.74
     - 44.4%
     - -39.8
     - 11.0% over 100%, 137% at (185.8, 85.5)
     - not routed
   * - 2: wider east strip
     - 194.832 x 220.32
     - 4.88, 10.06
     - 44.4%
     - +19.2
     - 7.5% over 100%, 119% at (175.6, 96.9)
     - routed, 48.6% final
   * - 3: narrowest
     - 184.032 x 220.32
     - 4.02, 3.58
     - 54.3%
     - +19.6 after the tree
     - GRT-0116, 18.9% over 100%, 153% at (177.8, 96.9)
     - failed

In the first floorplan the congestion sat over the last slot pair and the east
strip, between 56 and 130 um in height. That is where the transfer engine
turns 512 bits from the four pair channels into 480 bits for the chain
registers, through its rotator and its column buffer of 2,880 flops (1,304 um2
of the conditioner's 5,979 um2). The second floorplan moves 0.86 um from each
channel into the east strip, which gives the engine room beside the chain
registers. The peak fell from 137% to 119% and the partition routed with no
violation:

.. code-block:: text

   stage     WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  cells
   6_place   19.22     0.00      12.30      -         -    5732.02     34558
   8_grt     -18.94    -58.44    17.44      0         -    6296.14     39532
   10_final  5.49      0.00      15.44      -         0    6296.99     39541

The third floorplan takes the width to what 62% needs on the rows, 184.032 um
(11,090 um2 of rows, about 59% with the final cells). Its global route
failed:

.. code-block:: text

   [WARNING GRT-1285] 852 nets must cross the edge of the area from (179.6, 46.2)
   to (184.0, 108.9) um, but at these settings the router counts 804 tracks across it

These are the engine's wires between the last pair's lower macro and the east
edge. A narrower partition squeezes exactly the strip that the engine needs.

What limits the conditioner is its height. The two-high macro stacks take
172.32 um of the 220.32 um, so the rows above and below them hold 9,000 um2
at any width that fits the ten columns, which is 85% of what 62% of the final
cells needs (about 10,600 um2). Only about 1,500 um2 of rows are then left for
five channels and the east strip, in which neither the pin escape of four
macros a channel nor the engine's 852 wires at the east strip fit. The second floorplan is kept. It meets the
die-area goal (42,925 um2 against 43,300) at 48.6% utilization, and the miss
stands in ``signoff/pending`` under ``check-utilization-band``.

The block's strip shrank by the same 32.4 um (three steps of the partitions'
10.8 um grid), to 1,146.528 x 233.28 um (267,462 um2 against the goal of
268,000, 4.91:1). The channel after ``u_cond`` stays 10.368 um wide. On the
same decoders the top then routed with no violation at +29.88 ps setup and
+3.23 ps hold. Its worst hold paths are the stream 0 ingress wires into
``u_cond``.

Shorter outlines
----------------

The three floorplans above changed only the width. The conditioner need not be
as tall as the decoders: the block's ingress pins stay where they are, and the
top bends the wires to ``u_cond``'s own pins across the west margin and the
channel to ``u_dec0``. For 62% of the final cells (about 6,640 um2) the rows
must come to about 10,700 um2, which at 194.832 um wide is 764 rows
(206.28 um) with the stacks centred. That takes 14 um out of the two bands.

Six floorplans of 764 rows were judged at placement and global route on the
netlist of release 1.0 (23 December 2026, 18:20 to 19:20 UTC, four threads,
eight for detailed routing). Every one has 10,734 um2 of rows. The ingress pins
take three M4 tracks a pin in the band beside their history macro, and the
chain pins start at 109.44 um, unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - floorplan
     - what it changed
     - utilization
     - global route
     - result
   * - 4: bands of 17.28 and 16.68 um
     - height alone
     - 55.9% placed, 61.3% at global route
     - 16.8% of the area over 100%, 134% at (176.7, 112.9); -31.5 ps
     - routed with no violation at -40.1 ps, then -164.0 ps after the routed
       repair
   * - 5: registers held by their pins
     - the ``cw_out_*`` registers in a region of the east strip above 107.4 um
     - not routed
     - GRT-0116, 38.2% over 100%, 225% at (182.4, 108.3)
     - failed
   * - 6: engine band above
     - lower stacks at 10.8 um, a band of 23.16 um above the upper stacks
     - not routed
     - 24.3% over 100%, 141% at (173.3, 85.5); -145.0 ps, TNS -7,346 ps
     - stopped
   * - 7: pins the whole edge
     - chain pins every 0.384 um from 7.68 um, registers held in the whole
       east strip
     - not routed
     - 16.8% over 100%; -110.7 ps, TNS -8,373 ps
     - stopped
   * - 8: tighter outputs in placement
     - the ``cw_out_*`` budget at 594 ps while placing, 444 ps after
     - 62.3% at global route
     - 18.9% over 100%; -41.3 ps, TNS -2,030 ps
     - stopped
   * - 9: chain budget moved
     - ``cw_out_*`` at 300 ps outside throughout, as the hop into
       ``u_dec0``'s edge register allows
     - 57.5% placed
     - GRT-0116, 2,226 nets across the east area below 100.3 um against
       1,937 tracks
     - failed

Floorplan 4 is the one that routed. Its routed timing missed on 39 endpoints,
all of them ``cw_out_*`` outputs::

    found_setup_wns_ps -40.07  found_setup_tns_ps -225.73  (9_eco)
    -163.99 slack (VIOLATED)  cw_out_data[198] (output port)

The placer had put the chain registers next to the transfer engine, on average
84.9 um and at most 191.8 um from their pins (71.0 um in the 816-row layout). The
engine's column buffer and rotator fill the east halves of both bands, and the
registers follow them. The routed repair then inserted 549 buffers and resized
1,441 cells on those output nets, whose new wires went round the crowded east
strip, and the slack fell from -40 ps to -164 ps in two rounds.

Each later floorplan attacked that cause and met another limit:

* Held beside their pins (5), the registers pulled the engine's 2,665 nets
  across the lower end of the east strip, which has 2,119 tracks.
* With one tall band above the stacks (6), about 700 engine cells stayed in the
  lower band, next to the lower slot macros, and the paths between the two
  halves missed by 145 ps.
* With the pins spread over the whole edge (7) the registers stayed in the
  strip but not beside their pins, and 1,906 register inputs missed by up to
  162 ps.
* Tightening the outputs while placing (8) brought the registers to 32.1 um of
  their pins on average, but 2,405 register inputs then missed by up to 222 ps
  before repair.
* Moving 144 ps of the chain hop to the conditioner (9) changed the timing-driven
  placement enough that the lower east area overflowed again (the GRT-1285
  report names the same area as in 5).

In every floorplan the tightest area is the east end, between 85 and 113 um in
height. The transfer engine needs both bands at their 816-row height, because
its inputs arrive from the four pair channels along their whole height and its
outputs must reach the chain registers within the 296 ps that the output budget
leaves. At 764 rows it fits only as floorplan 4, which routes but cannot meet
the output budget. The conditioner therefore keeps floorplan 2 (49.3%), and the
miss stays in ``tb/pending`` with floorplan 4's 61.3% as the best figure.

.. image:: llr_cond_764_rows.png

The picture is floorplan 8 after global routing: the engine fills both bands
and the east strip.

Floorplans 4 to 9 were built in a scratch copy of the tree and are not
reproduced by any make target. Pictures were kept of floorplan 8 only.

Output register stage
---------------------

Release 1.2 changes the transfer path instead of the floorplan. The conditioner
drives ``cw_out_*`` from an output register that copies the chain register
(plan, section *Chain output stage*), so the wire from the engine to the edge
gets a whole cycle. Every outline below was judged at placement and global
route, and the ones that routed at global route with little negative slack
were taken on through detailed routing and the ECO stage. Each is named in
``flow/llr_cond/floorplans.tcl`` and builds again with
``make FLOORPLAN_llr_cond=NAME``. Design 1 is the stage alone, on the RTL of
commit 37fdc31. Design 1b adds the group-of-four rotator and the chain register
without reset, on the RTL of commit 8c87415, and its runs build from commit
07c76a4. All ran on 24 December 2026 between 02:55 and 03:25 UTC, four
threads, eight for detailed routing. The global-route figures are the router's
share of the die above 100% and its tightest area.

.. list-table::
   :header-rows: 1

   * - design, outline
     - what it changes
     - global route
     - WNS at global route (ps)
     - routed
   * - 1, ``rows764``
     - floorplan 4's bands, registers free
     - 19.3%, 135% at (176.7, 112.9)
     - -29.0
     - +2.90 / +16.17 ps, 65.6%, over the band
   * - 1, ``rows764_held``
     - output registers in a 4.32 um region by the pins
     - GRT-0116, 23.8%, 154% at (177.8, 96.9)
     - no route
     - failed
   * - 1, ``rows764_up``
     - lower stacks at 4.32 um, one band of 29.64 um above, stream 1
       through the south edge
     - GRT-1285, 2,376 nets across the east area above 112.9 um against
       1,947 tracks
     - no route
     - failed
   * - 1, ``rows764_up_held``
     - as ``rows764_up``, registers held
     - 17.6%, 144% at (181.3, 85.5)
     - -82.3
     - stopped
   * - 1, ``rows764_mid``
     - lower stacks at 10.8 um, a 19.44 um gap between the stacks, stream 0
       through the north edge
     - 20.4%, 143% at (155.0, 91.2)
     - -120.3
     - stopped
   * - 1, ``rows764_mid_held``
     - as ``rows764_mid``, registers held
     - 13.0%, 138% at (168.7, 86.6)
     - -25.1
     - +1.56 / +3.34 ps, 63.0%
   * - 1b, ``rows764``
     - as design 1
     - GRT-1285, 2,472 nets against 2,095 tracks, 32.1%
     - no route
     - failed
   * - 1b, ``rows764_mid``
     - as design 1
     - GRT-0116, 23.6%, 153% at (168.7, 86.6)
     - no route
     - failed
   * - 1b, ``rows764_mid_held``
     - as design 1
     - GRT-1285, 2,407 nets against 2,396 tracks, 18.2%
     - no route
     - failed
   * - 1b, ``rows764_channel``
     - lower stacks at 4.32 um, a 25.92 um channel between the stacks,
       stream 0 north, stream 1 south, registers free
     - 12.8%, 135% at (173.3, 85.5)
     - -29.5
     - +0.85 / +2.50 ps, 62.4%
   * - 1b, ``rows764_channel_held``
     - as ``rows764_channel``, registers held
     - 10.8%, 133% at (181.3, 85.5)
     - -16.6
     - -1.19 / +13.63 ps, 60.6%
   * - 1b, ``rows764_channel_low``
     - a 21.6 um channel, registers held
     - 17.3%, 140% at (134.5, 85.5)
     - -23.5
     - +5.58 / +14.80 ps, 62.3%, chosen

The routed figures are the flow's setup and hold slack after the ECO stage and
the utilization of ``make check-utilization-band`` on the routed DEF.

Design 1 showed that the stage removes the output budget as a limit but not the
congestion. With floorplan 4's bands and the registers free, the conditioner
routed with no violation and met timing, but the engine's repair and hold cells
took it to 65.6% of its rows. Holding the output registers by their pins
overflowed the east strip, as in floorplan 5, because the chain registers then
sat in the lower band and their 497 nets climbed the strip. With one tall band
above the stacks the engine stretched from that band down the east strip and
its own paths missed by 82 ps.

The fix came from the engine's place. The four slot pairs read into vertical
channels whose multiplexers meet at the gap between the lower and upper
stacks, and the lowest chain pins start at 109.44 um, just above it. Widening
that gap into a channel gives the engine one place next to both. The first try
(``rows764_mid``, 19.44 um) routed with the registers held at 63.0%, but with
the smaller netlist of design 1b the same outline overflowed by 11 tracks, a
sign that it had no margin. The channel outlines take the band below the
stacks down to 4.32 um, since stream 1 then enters across the south edge and
the stream logic has the channel's west half. All three routed with no
violation. ``rows764_channel_low`` keeps the upper band at 12.36 um for
stream 0 and is the only one with margin on both setup and the band, so the
conditioner takes it (``flow/llr_cond/settings.tcl``).

The congestion map of each outline is in ``runs/conditioner_outlines``, drawn
by ``make congestion-map-llr_cond`` from the cells before global routing and
the gcells that the router reported overflowing (orange to red), with the
transfer engine in red, the chain registers in blue and the output registers in
green. Floorplan 4 of release 1.1 against the chosen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan 4 (release 1.0 netlist)
     - ``rows764_channel_low``
   * - rows
     - 764
     - 764
   * - global route, share above 100%
     - 16.8%
     - 17.3%
   * - tightest area
     - 134% at (176.7, 112.9)
     - 140% at (134.5, 85.5)
   * - routed setup slack
     - -40.1 ps, -164.0 ps after repair
     - +5.58 ps
   * - output registers from their pins
     - 84.9 um on average, 191.8 um at most (one register stage)
     - 11.7 um on average, 99.6 um at most
   * - utilization, routed
     - not measured
     - 62.3%

.. image:: conditioner_outlines/design1b_rows764_channel_low.png

The tightest area has moved from the east strip to the channel, where the
engine's rotator and column buffer sit, and the east strip holds only the
chain and output registers.

The other eleven maps come from the same stages of their outlines. Only the
five outlines that were routed have routed figures. The scratch builds of
these runs were not kept, so each figure above comes back only by building its
outline again.
