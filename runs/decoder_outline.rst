Decoder outline
===============

The decoder's outline of 205.956 x 220.32 um was sized in the first full pass
for 56% utilization after the final drop. Clock gating then took the decoder
from 69,068 to 58,053 synthesized cells, and utilization outside the macro
keep-outs fell to 48.2% at the base and 51.9% with the drop, against 50 to 54%
and 54 to 58% (``make check-utilization-band``, final revision's goal). Four
outlines were laid out. Each was built with ``make final-ldpc_dec`` at four
threads, eight for detailed routing; the figures are the flow's own (its
extraction, not sign-off's).

.. list-table::
   :header-rows: 1

   * - outline (um)
     - what it changed
     - global route
     - final WNS / hold (ps)
     - utilization
   * - 205.956 x 220.32 (816 rows)
     - the first full pass's outline, on the layouts of 9e3fada
     - no overflow, 7.7% of the area over 100%, 121% at most
     - +5.06 / +9.81
     - 48.2% (11,265 um2 in 23,350 um2 of rows)
   * - 195.156 x 220.32
     - 10.8 um off the central column, the next width on the partitions' grid
     - no overflow, 14.9% of the area over 100%
     - -47.4 / +8.7
     - 55.4% placed
   * - 205.956 x 211.68 (784 rows), stacks centred
     - 32 rows off, 16 above and 16 below the macro stacks
     - no overflow; 2,525 gcells over capacity, up to 4 tracks over
     - -27.85 / +10.09
     - about 52.7% (from its cell area of 11,053 um2)
   * - 205.956 x 211.68, lower stacks at 25.92 um
     - the same 32 rows, all off the band above the upper stacks
     - no overflow; 452 gcells over capacity, up to 3 tracks over
     - +12.30 / +10.43
     - 52.3% (11,279 um2 in 21,570 um2 of rows)

The width is bound by the central column, which holds the 60 lanes and both
rotators between the two groups of three macro columns: taking 10.8 um from it
overloaded its routing. Height is freer. The macro stacks take 172.32 um of the
height, and the bands above and below them hold the edge registers of the two
chains and the unload. The hd chain's pins run from 4.3 to 30.1 um on both
edges and those of the cw chain from 112.3 to 207.6 um, so the band below the
stacks carries the hd chain's edge registers and the band above carries only
the top of the cw chain's.

Centred in 784 rows, the stacks moved 4.32 um down. The gap between the lower
and upper stacks, which the cw chain's control pins (112.3 to 115.6 um) face,
moved with them, and the band below the stacks shrank over the hd pins. Global
routing found 2,525 gcells over capacity: 1,336 between 80 and 120 um around the
gap, 544 below 40 um and 226 above 180 um. After routing
three hd inputs missed setup::

    hd_in_data[114] to u_hd.west_data[114]   -27.85 ps
    hd_in_data[86]  to u_hd.west_data[86]    -15.27 ps
    hd_in_data[116] to u_hd.west_data[116]    -8.05 ps

With the lower stacks kept at 25.92 um, as in 816 rows, all 32 rows come off
the band above the upper stacks, which falls from 22.08 to 13.44 um and still
holds the cw pins up to 207.6 um. The stack gap and the band below stay where
they were. The congested gcells fell to 452 (225 of them around the gap), and
the decoder closed in its own flow with more slack than in 816 rows.

The block
---------

The decoders stand on the top's south channel, so in 784 rows every chain pin
keeps its height and the top keeps its die, pins and partition row, with a band
of 8.64 um free above the four decoders. The pin placer puts the decoder's
south pins (clock, reset, scan, ``dec_id``) on each floorplan anew. The top was rebuilt on each revision's
decoder and timed flat with ``make flat-timing`` (func mode, SS).

.. list-table::
   :header-rows: 1

   * - revision, decoder outline
     - decoder, final WNS / hold (ps)
     - utilization
     - top, final WNS / hold (ps)
     - flat setup at SS (ps), worst path
   * - base, 816 rows (layouts of 9e3fada)
     - +5.06 / +9.81
     - 48.2%
     - +20.24 / +10.26
     - +5.20, ``in0_tdata[15]`` into ``u_cond``
   * - base, 784 rows
     - +12.30 / +10.43
     - 52.3%
     - +25.08 / +4.20
     - **-11.55**, ``in0_tdata[32]`` into ``u_cond``, 51 endpoints
   * - final, 784 rows
     - +10.73 / +10.01
     - 56.0% (12,082 um2 in 21,570 um2)
     - +15.24 / +9.30
     - +13.76, inside ``u_dec3``

The base's flat miss is the ingress budget again (run record *Flat timing of
the block*): the 300 ps of the ingress ports count from the mean clock arrival
of the whole block, which the decoders' gated flops set, and the conditioner's
ingress registers are clocked about 115 ps before it at SS::

     831.57 ^ u_dec1/u_check_mem.cmd_data[100]$_SDFF_PP0_/CLK   (the mean arrival)
    1131.57 v input external delay
    1193.74 v input2733/Y (HB1xp67_ASAP7_75t_R)
    1424.94 v u_cond/hold31962/Y (HB2xp67_ASAP7_75t_R)
    1457.35 ^ u_cond/u_ingress0.edge_data[32]$_DFF_P_/CLK
              slack (VIOLATED) -11.55

Against the layouts of 9e3fada the mean arrival came 21 ps later, the
conditioner's ingress clock 11 ps later, and the path 6.7 ps longer. The
decoder's own tree in 784 rows is what moved the mean. The same outline with
the final drop's decoder left the mean where the ingress passes, and the flat
run's worst path moved inside a decoder.

The 784-row outline is therefore the final revision's only (``eco/final.patch``,
section *Final revision* of the layout flow note), where it meets the goal of
54 to 58%. The base keeps 816 rows and its layouts of 9e3fada, and its
decoder's 48.2% stays listed in ``signoff/pending``. Of the three smaller
outlines, two failed the decoder's own timing (195.156 um wide; 784 rows with
the stacks centred) and one the block's flat timing (784 rows). The next step
is the one that the flat record names: clock the conditioner's ingress
registers at the mean arrival at both corners.

The base in 784 rows
--------------------

The ingress miss above came from hold padding at two levels, not from the
clock (run record *Flat timing of the block*, section *Clock at the
registers*). Once the top kept its ingress port buffers out of hold repair,
the base took the 784-row outline too (23 December 2026, four threads, eight
for detailed routing). The decoder's own flow gave the same figures as the row
above, +12.30 ps and +10.43 ps at 52.3%, and the block's flat timing passed in
both modes.

.. list-table::
   :header-rows: 1

   * - base block, decoders in 784 rows
     - figure
   * - top, final WNS / hold (flow)
     - +20.81 / +11.11 ps
   * - flat setup at SS, worst path
     - +12.45 ps, inside ``u_dec0``
   * - flat ingress setup at SS / hold at FF
     - +31.92 / +11.41 ps
   * - flat hold at FF, worst path
     - +10.43 ps, inside ``u_dec0``

The decoder's 48.2% at the base is no longer an open item. The final revision
now holds the base decoder's pins instead of placing its south pins anew.
