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
