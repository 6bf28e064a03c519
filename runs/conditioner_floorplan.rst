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
