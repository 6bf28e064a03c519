Flat timing of the block
========================

We timed the whole block flat on the routed layouts of commit 63653de with
``make flat-timing`` at 18:13 UTC on 22 December 2026. The top was linked from
the three routed netlists, with the top's SPEF and each partition's SPEF read
for every instance copy (``read_spef -path``), in the functional mode with
propagated clocks. Each corner took 25 to 28 s and 4.1 GB. Every connected
driver was annotated, and 486 drivers whose nets reach no other pin were
listed.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (ps)
     - TNS (ps)
     - worst path
     - levels
   * - setup at SS
     - +3.59
     - 0
     - ``in1_tdata[24]`` to ``u_cond/u_ingress1.edge_data[24]``
     - top, ``u_cond``
   * - hold at FF
     - +10.03
     - 0
     - ``u_dec0/u_syndrome.u_old_hard.entries[13][34]`` to
       ``entries[30][3]`` (scan input)
     - ``u_dec0``
   * - hold at SS (reported only)
     - +20.77
     - 0
     - ``u_dec1/u_lanes.g_lane[44].r_negative`` to
       ``u_post_mem.g_bank[0].held_data[211]`` (scan input)
     - ``u_dec1``
   * - setup at FF (reported only)
     - +203.50
     - 0
     - ``in0_tvalid`` to ``u_cond/u_ingress0.edge_valid``
     - top, ``u_cond``

The worst setup path is an ingress port. Its 300 ps budget counts from the
mean clock arrival of the block's registers, which flat is a register of
``u_dec2`` (clock at 796.3 ps), and the port then passes seven hold buffers,
two in the top and five in ``u_cond``, which the conditioner needs for the
hold side of the same budget at FF. The worst hold path lies wholly inside a
decoder, and equals the decoder's own final figure (+10.03 ps), so the top adds
no hold loss to it. No path between the levels is among the worst.

SS excerpt of the worst setup path (``build/flat/flat_slow.rpt``)::

     542.30 ^ u_dec2/clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     796.25 ^ u_dec2/u_check_mem.read_data[285]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1096.25 v input external delay
    1147.48 v hold8443/Y (HB1xp67_ASAP7_75t_R)
    1204.06 v hold5472/Y (HB2xp67_ASAP7_75t_R)
    1370.23 v u_cond/hold31605/Y (BUFx2_ASAP7_75t_R)
    1370.27 v u_cond/u_ingress1.edge_data[24]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                slack (MET) 3.59

``core_clk`` at the partition clock pins (first buffer inside each partition):

.. list-table::
   :header-rows: 1

   * - instance
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``u_cond``
     - 411.3 / 469.9
     - 268.4 / 306.4
   * - ``u_dec0``
     - 452.4 / 517.8
     - 290.0 / 331.1
   * - ``u_dec1``
     - 454.1 / 518.8
     - 289.5 / 330.2
   * - ``u_dec2``
     - 455.0 / 519.5
     - 293.0 / 334.3
   * - ``u_dec3``
     - 453.1 / 516.9
     - 291.9 / 332.9

The decoders' pins lie within 2.6 ps of each other at SS. ``u_cond`` gets its
clock 47 to 50 ps earlier, because the top's tree is matched at the registers
and the conditioner's own tree is deeper (late latency 354.2 ps to its deepest
register against 299.4 ps in the decoder, in each level's final report at SS).

The first flat run, on the layouts of commit 4c94546, gave +12.00 ps at SS and
+8.75 ps at FF, with the same kinds of worst paths.

What was not checked: the shift mode flat, and any corner but SS and FF. The
kit's extraction rules hold one process model, so both corners use the same
parasitics.

Ingress budget
--------------

The worst setup path above passes seven hold cells, two in the top and five in
``u_cond``, so hold on the ingress was being repaired at both levels. We
measured on the same layouts what the top's path from the block's pins gives at
``u_cond``'s pins, as input delays counted from the conditioner's own mean clock
arrival. For each of the 129 ingress bits the hold slack at FF and the setup
slack at SS were read in three sessions of the router's timer: the routed
conditioner alone with ``llr_cond_func.sdc`` (0 and 444 ps), the routed top with
the partitions' timing views and ``ibanda_func.sdc``, and the flat block as
``make flat-timing`` links it. In the top's session its 175 hold cells on
these paths were removed and the 58 port buffers that hold repair had turned
into ``HB1xp67`` cells were set back to ``BUFx4f``. Each figure below is the
conditioner's budget plus the difference between the two slacks of a bit. The
flat figures are the top's less its frame offset, which was the same on every
bit (14.46 ps at FF, 24.79 ps at SS). These sessions were scratch scripts and are
not part of the repository.

.. list-table::
   :header-rows: 1

   * - what the top's path gives at ``u_cond``'s pins
     - flat timing
     - the top's own timing
   * - minimum input delay, FF
     - -26.3 to -14.9 ps
     - -40.8 to -29.3 ps
   * - maximum input delay, SS
     - 374.8 to 405.5 ps
     - 350.0 to 380.7 ps

The cause lies in the clock, not in the wire. In the top's timing the path of
``in1_tdata[24]`` launches at 429.4 ps, the early arrival of the top's reference
register, and reaches ``u_cond``'s pin 10.7 ps later, while the pin is clocked
at 268.2 ps early and 306.1 ps late. The conditioner's reference register sits
175.0 ps behind its own clock pin, so the data arrives 41 ps ahead of that
register's edge as the conditioner would count it (the measured figure for this
bit is -39.0 ps). Its padded pins had 21.2 to 35.3 ps of hold
in its own timing but -17.4 to +4.3 ps in the top's once the top's cells were
out, short of the top's 10 ps margin on every bit, and up to 27.4 ps short.

The new budget (-31 ps and 410 ps on ``in0_*`` and ``in1_*``, derived in
*Ibanda-LDPC plan*, section *Ingress budget*) was tried on the existing routed conditioner:

.. list-table::
   :header-rows: 1

   * - ``u_cond`` alone, 129 ingress bits
     - 0 and 444 ps
     - -31 and 410 ps
   * - hold at FF, router's timer
     - +21.2 to +35.3 ps
     - -9.9 to +4.3 ps, 94 bits negative
   * - hold at FF, sign-off
     - met
     - -12.4 ps, 115 endpoints miss
   * - setup at SS, router's timer
     - +1.5 to +56.2 ps
     - +35.5 to +90.2 ps

The sign-off figures come from ``signoff run signoff/llr_cond.toml --only
sdc,slack`` on the constraints of this change (22:20 to 22:36 UTC), whose
``sdc`` check passed the new budget in both modes::

    FAIL  slack        40 of 42 items passed, 366 s
            fail hold/func/FF: -0.012377 ns (at least 0), in0_tdata[60] to u_ingress0.edge_data[60]$_DFF_P_/D; 115 of 19644 endpoints miss, by 0.5379 ns in all
    PASS  sdc          20 of 20 items passed, 969 s

None of the conditioner's 317 hold cells on these paths becomes unnecessary. It needs 21.6 ps more at FF on an average bit and 29.9 ps
at most to keep its 20 ps repair margin. The top's 175 hold cells and its 58
delay cells at the ports do become unnecessary: with the conditioner at 20 ps
the top's timing finds the ingress pins at 10.2 ps or more.

What the next layout should give, estimated by scaling each bit's added hold
delay at FF by the ratio of SS to FF delay of the hold cells it has now (2.2 to
2.6):

.. list-table::
   :header-rows: 1

   * - ingress bits, flat timing
     - now
     - estimate
   * - setup at SS, worst and mean
     - +3.6, +17.4 ps
     - +8.7, +32.7 ps
   * - hold at FF, worst
     - +26.8 ps
     - +24.7 ps
   * - ``u_cond`` alone, setup at SS, worst
     - +1.5 ps
     - -4.7 ps

The estimated gain on the worst bit is small. The hold the ingress needs is set
mostly by the clock, and one budget for all bits leaves up to 11.5 ps of spread
between bits, mostly from the size of the top's port buffer. With a budget for
each bit the same estimate gives +30.8 ps, but that would tie the conditioner's
constraints to one layout of the top. Two risks are open until the next layout:
the conditioner may not fit every added cell under its own 410 ps setup budget
on the worst bits, and the top adds a cell wherever the conditioner's final hold
on a bit ends under 19.8 ps. The flat run of the next layout decides both.

Shift mode
----------

``make flat-timing`` now times the shift mode as well, with ``ibanda_shift.sdc``
(``scan_en`` at 1, both clocks at 10 ns, 3 ns on the scan ports), at SS and FF
with the same rules: it fails on negative setup at SS, negative hold at FF or
a driver without parasitics. Reports and summaries are
``build/flat/flat_MODE_CORNER.*``. We ran it on the layouts of 63653de at
22:12 UTC on 22 December 2026. All four runs passed, in 22 to 26 s and 4.1
to 4.2 GB each.

.. list-table::
   :header-rows: 1

   * - mode, check
     - worst slack (ps)
     - worst path
     - levels
   * - func, setup at SS
     - +3.59
     - ``in1_tdata[24]`` to ``u_cond/u_ingress1.edge_data[24]``
     - top, ``u_cond``
   * - func, hold at FF
     - +10.03
     - ``u_dec0/u_syndrome.u_old_hard.entries[13][34]`` to
       ``entries[30][3]`` (scan input)
     - ``u_dec0``
   * - shift, setup at SS
     - +5,486.87
     - ``u_logic.u_egress_fifo.g_entry[7].word[116]`` to ``scan_out[59]``
     - top
   * - shift, hold at FF
     - +10.03
     - as in func
     - ``u_dec0``

The shift setup path is the end of the top's chain 59 at the east end, which
drives ``scan_out[59]`` at the west pins through 16 buffers in the south
channel::

     768.51 ^ u_logic.u_egress_fifo.g_entry[7].word[116]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     894.94 ^ u_logic.u_egress_fifo.g_entry[7].word[116]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    2226.72 ^ output3508/Y (BUFx2_ASAP7_75t_R)
    2227.51 ^ scan_out[59] (out)
   -3000.00 7714.38   output external delay

Hold in shift equals hold in func on every path that we looked at. The worst
hold paths are scan inputs inside the decoders in both modes, and the worst path
between levels is ``in1_tdata[4]`` into ``u_cond`` at +26.77 ps in both. The
chain hops between partitions hold by 41.4 ps or more.

The shift check was seen to fail once. A copy of ``ibanda_shift.sdc`` with
``core_clk`` at 500 ps, given as ``FLAT_SDC_shift``, made ``make
flat-timing-shift-ss`` end with ``result FAIL: setup slack -4013.13 ps in shift
at slow`` (60,438 endpoints) and exit 2, and ``make flat-timing`` ran all four
runs and exited 2 on it. The shift run at FF passed on the same copy, as it
judges hold only.

On the layouts of 9e3fada
-------------------------

The layouts built from commit 9e3fada carry the clock-gated RTL, the redrawn
conditioner, the ingress budget above and the two rounds of routed repair. We
timed them flat with ``make flat-timing`` at 23:17 UTC (four threads, 2 min 5 s
for all four runs).

.. list-table::
   :header-rows: 1

   * - mode, check
     - worst slack (ps)
     - worst path
   * - func, setup at SS
     - +5.20
     - ``in0_tdata[15]`` to ``u_cond/u_ingress0.edge_data[15]``
   * - func, hold at FF
     - +9.81
     - ``u_dec2/u_check_mem.cmd_data[366]`` to ``cmd_data[372]`` (scan input)
   * - shift, setup at SS
     - +5,705.26
     - ``scan_in[52]`` to a scan input in ``u_dec3``
   * - shift, hold at FF
     - +9.81
     - the same path as in func

Every connected driver was annotated. The ingress is still the worst setup
path, at +5.20 ps against the aim of +20 ps, and hold on it is still fixed in
both levels: the top's port buffer is an HB1 delay cell followed by one hold
cell, and ``u_cond`` adds eight more cells::

    1110.56 v input external delay
    1143.77 v input2876/Y (HB1xp67_ASAP7_75t_R)
    1174.83 v hold5878/Y (BUFx2_ASAP7_75t_R)
    1196.57 v u_cond/input16311/Y (BUFx2_ASAP7_75t_SL)
    1397.26 v u_cond/hold34376/Y (HB1xp67_ASAP7_75t_R)
    1397.41 v u_cond/u_ingress0.edge_data[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                slack (MET) 5.20

The budget alone does not settle it. Inside ``u_cond`` the ingress registers
hang one leaf buffer deeper than the partition's mean clock arrival. At SS
they are clocked about 47 ps before that mean and at FF about 25 ps after it,
so the path needs about 100 ps of delay at FF, which the delay cells turn into
about 240 ps at SS. The conditioner pads to its hold margin of 20 ps and ends
at +4.0 ps setup in its own flow, yet the top still finds some pins under its
own margin of 10 ps and pads them again, as on the path above. With one
round of routed repair, a margin of 12 ps had left the conditioner at +0.1 ps
against -10.4 ps at 20 ps, so a smaller margin trades the top's padding for
the conditioner's setup rather than removing it. A fix needs the ingress registers clocked at the mean
arrival at both corners, which the clock tree step does not yet give. The miss
is listed in the README.

Clock at the registers
----------------------

The ingress misses above were read as a skew of the conditioner's clock: its
clock pin gets ``core_clk`` about 50 ps before the decoders', and the path
reports show its ingress registers clocked about 115 ps before the reference
register. ``make flat-timing`` now prints each partition's insertion delay and
the offset of the ingress registers from the mean arrival of all the block's
registers, each midway between early and late, as the port budgets count them.
We ran the new script on the layouts of release 1.0 (before) and on the
784-row decoders with the top's new ingress rule (after), at 19:00 UTC on
23 December 2026.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before, SS
     - before, FF
     - after, SS
     - after, FF
   * - mean of all 73,707 registers
     - 755.8
     - 479.6
     - 722.6
     - 462.8
   * - insertion delay, ``u_cond``
     - 288.4
     - 179.7
     - 289.5
     - 180.4
   * - insertion delay, ``u_dec0`` to ``u_dec3``
     - 269.8 to 270.9
     - 168.5 to 168.9
     - 290.5 to 292.3
     - 181.3 to 182.8
   * - ``u_cond`` clock pin, early / late
     - 438.2 / 500.2
     - 284.4 / 324.4
     - 404.0 / 461.6
     - 265.6 / 303.3
   * - ingress registers less the mean, mean
     - -4.8
     - +3.6
     - -6.9
     - +1.2
   * - ingress registers less the mean, range
     - -12.9 to +1.8
     - -1.3 to +7.8
     - -15.0 to -0.3
     - -3.7 to +5.4

The top's tree already balances the partitions against their insertion delays
at both corners, and the ingress registers sit at the block's mean within
15 ps. The 115 ps is the late arrival of the reference register (its mean plus
5% derate) against the early arrival of the capture register (its mean less
5%), about 0.1 of the latency at each corner. No tree can remove it, because a
port path earns no credit for the clock path that it shares with the
registers. What made it bind was the hold padding. The conditioner padded for
its budget, and the top padded the same pins again: on the 784-row decoders
the worst path carried an ``HB1xp67`` port buffer and an ``HB2xp67`` in ``u_cond``
and missed by 11.55 ps.

The top now keeps its 197 ingress port buffers and their nets to ``u_cond`` out
of every hold repair, and the conditioner alone pads these paths, as its budget
assumes (plan, section *Ingress budget*). Flat timing of the ingress paths, with
the worst bit of each check:

.. list-table::
   :header-rows: 1

   * - layouts
     - setup at SS
     - hold at FF
   * - release 1.0 (816-row decoders)
     - +5.20 ps, ``in0_tdata[15]``
     - met (+9.81 ps worst path, inside ``u_dec2``)
   * - 784-row decoders, both levels padding (record *Decoder outline*)
     - -11.55 ps, ``in0_tdata[32]``
     - not recorded
   * - base, 784-row decoders, the conditioner padding alone
     - +31.92 ps, ``in0_tdata[9]``
     - +11.41 ps, ``in0_tdata[59]``
   * - final revision, the same
     - +25.30 ps, ``in0_tdata[14]``
     - +19.34 ps, ``in0_tdata[59]``

Excerpt of the base's worst ingress path at SS (the top's port buffer, then
``u_cond``'s own input buffer and six hold cells)::

     769.98 ^ u_dec0/u_ctrl.bank_history[9]$_SDFF_PP0_/CLK   (reference register)
    1069.98 v input external delay
    1110.28 v input2904/Y (BUFx2_ASAP7_75t_L)
    1133.24 v u_cond/input16368/Y (BUFx3_ASAP7_75t_SL)
    1340.10 v u_cond/u_ingress0.edge_data[9]$_DFF_P_/D
    1411.71 ^ u_cond/u_ingress0.edge_data[9]$_DFF_P_/CLK
               31.92   slack (MET)

The whole flat runs passed in both modes at both corners in both revisions.
In the base the worst setup path moved inside ``u_dec0`` (+12.45 ps) and the
worst hold path stayed inside a decoder (+10.43 ps); in the final revision they
are +13.76 ps inside ``u_dec3`` and +10.01 ps. ``make flat-timing`` now also gives the worst
ingress path of each check in its summaries (``ingress_setup_slack`` and
``ingress_hold_slack``).

The 764-row conditioner
-----------------------

Release 1.2 draws ``u_cond`` 764 rows tall with stream 0 entering across its
north edge and stream 1 across its south edge (run record *Conditioner
floorplan*, section *Output register stage*), and gives the decoder two more M5
strap pairs. Flat timing on the layouts of the working tree after 5ff28c7
(24 December 2026, four threads):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - base, SS / FF
     - final, SS / FF
   * - func, worst setup / hold
     - +5.99 / +10.07
     - +5.99 / +10.27
   * - shift, worst setup / hold
     - +5,329.79 / +10.07
     - +5,503.40 / +10.27
   * - ingress setup at SS / hold at FF
     - +14.24 (``in1_tdata[22]``) / +16.92
     - +16.51 (``in1_tdata[14]``) / +18.60
   * - ingress registers less L, mean (range)
     - -16.3 (-22.0 to -13.1) / -6.3 (-11.5 to -3.0)
     - -7.1 (-12.8 to -3.9) / +0.4 (-4.7 to +3.7)
   * - I(``u_cond``) / I(``u_dec*``)
     - 299.2 / 286.7 to 288.1, and 187.2 / 179.9 to 180.4
     - (not read)

The worst setup path of both revisions lies inside ``u_cond`` (the pilot gain
to its partial products, +5.99 ps). Both modes pass at both corners.

The first flat run on these layouts missed the ingress by 7.02 ps at SS. The
top's wires to ``u_cond``'s north and south pins are up to about 70 um long,
and its kept port buffers had been sized down to BUFx2 on placement's
estimates. They are now set to BUFx6f (``ingress_port_buffer``), and the port
buffer of the worst bit went from 49.1 ps to 25.7 ps.

The ingress then meets its budget in both revisions but not the aim of +20 ps
at SS. We measured the budget again by the plan's method, bit by bit, as the
difference of each ingress path's slack in the conditioner's own timing and in
the flat timing (129 ingress bits that reach a register):

.. list-table::
   :header-rows: 1

   * - input delay at ``u_cond``'s pins (ps)
     - flat timing, release 1.2 base
     - budget
   * - minimum, FF
     - -34.1 (``in0_tdata[37]``) to -18.0
     - -31
   * - maximum, SS
     - 386.3 to 410.1 (``in1_tdata[19]``)
     - 410

The 5 ps that the budget kept to spare on either side are used up, and the
worst minimum lies 3.1 ps under the budget. Flat hold still passes, because
the conditioner repairs the ingress to its 20 ps margin. Inside ``u_cond`` the
hold cells that the minimum asks for take about 200 ps of the ingress path at
SS, so the conditioner's own ingress setup slack is as low as +5.6 ps, and the
flat setup slack of each bit is its own slack plus what its maximum leaves
under 410 ps. In the base, the top's tree also reaches
``u_cond``'s clock pin 8.9 ps earlier than the insertion delays ask (the
conditioner's views give clock tree paths of 271 to 341 ps around a mean of
299 ps), which puts the ingress registers 16.3 ps before the block's mean at
SS, over the plan's 15 ps. We left the budget, the margins and the tree as
they are: a tighter budget would only move more of the window into hold cells.
The aim of +20 ps and the 15 ps of the base's ingress registers stay open.
