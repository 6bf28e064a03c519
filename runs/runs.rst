Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(setup) and the fast corner (hold). Placement runs use ideal clocks, and later
stages the flow's own extraction, so only the sign-off runs are sign-off
figures. Area is standard-cell area without macros. Runs on the working tree
name the commit that followed them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis
     - working tree before 19dad45
     - ``ldpc_dec``
     - synthesis
     - -102 (estimate)
     -
     -
     -
     -
     - 70,103 cells
   * - first synthesis
     - working tree before 2e059c7
     - ``llr_cond``
     - synthesis
     - -156 (estimate)
     -
     -
     -
     -
     - 27,770 cells
   * - first placement
     - working tree before 4e67e2b
     - ``ldpc_dec``
     - placement
     - +15.9
     - 0
     - -8.7
     -
     -
     - 50.0% utilization
   * - first placement
     - working tree before 4e67e2b
     - ``llr_cond``
     - placement
     - -19.6
     - -32.9
     - -6.9
     -
     -
     - 56.2% utilization
   * - first placement
     - working tree before 4e67e2b
     - ``ibanda``
     - placement
     - -760.7
     - -198,200
     - -6.8
     -
     -
     - 12.6% utilization
   * - 5:1 strip, first routing
     - a7b389a
     - ``ldpc_dec``
     - routed, filled
     - +7.5
     - 0
     - +7.2
     - 0
     - 0
     - 11,799
   * - 5:1 strip, first routing
     - a7b389a
     - ``llr_cond``
     - routed, filled
     - +6.1
     - 0
     - +16.2
     - 0
     - 0
     - 6,459
   * - 5:1 strip, first routing
     - a7b389a
     - ``ibanda``
     - routed, filled
     - +31.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,210
   * - clean CI run
     - e3793ee
     - ``ldpc_dec``
     - routed, filled
     - -26.2
     - -152.9
     - +3.8
     - 0
     - 0
     - 11,822
   * - clean CI run
     - e3793ee
     - ``llr_cond``
     - routed, filled
     - -0.3
     - -0.3
     - +16.7
     - 0
     - 0
     - 6,218
   * - clean CI run
     - e3793ee
     - ``ibanda``
     - routed, filled
     - +22.3
     - 0
     - +2.6
     - 0
     - 0
     - 3,283

   * - ECO after routing
     - b782c8c on the netlists of e3793ee
     - ``ldpc_dec``
     - routed, repaired, filled
     - +3.6
     - 0
     - +9.1
     - 0
     - 0
     - 82,416 cells
   * - ECO after routing
     - b782c8c on the netlists of e3793ee
     - ``llr_cond``
     - routed, repaired, filled
     - +0.2
     - 0
     - +16.7
     - 0
     - 0
     - 39,938 cells
   * - ECO after routing
     - b782c8c on the netlists of e3793ee
     - ``ibanda``
     - routed, repaired, filled
     - +22.6
     - 0
     - +3.1
     - 0
     - 0
     - 18,282 cells
   * - first full pass
     - 4c94546
     - ``ldpc_dec``
     - routed, repaired, filled
     - +19.1
     - 0
     - +8.8
     - 0
     - 0
     - 82,276 cells
   * - first full pass
     - 4c94546
     - ``llr_cond``
     - routed, repaired, filled
     - +2.8
     - 0
     - +16.9
     - 0
     - 0
     - 39,980 cells
   * - first full pass
     - 4c94546
     - ``ibanda``
     - routed, repaired, filled
     - +16.6
     - 0
     - +11.2
     - 0
     - 0
     - 18,440 cells
   * - sign-off, whole run
     - 4c94546
     - ``llr_cond``
     - SIGNOFF PASS
     - +2.3
     - 0
     - +17.4
     -
     - 0
     - 6,396
   * - sign-off, whole run
     - 4c94546
     - ``ldpc_dec``
     - SIGNOFF PASS
     - +18.8
     - 0
     - +8.1
     -
     - 0
     - 11,742
   * - sign-off, whole run
     - 4c94546 with the bench of 1ab5000
     - ``ibanda``
     - SIGNOFF FAIL (5 checks)
     - +25.5
     - 0
     - +5.4
     -
     - 4 markers
     - 3,190
   * - deciding pass
     - 63653de
     - ``ldpc_dec``
     - routed, repaired, filled
     - +9.2
     - 0
     - +10.0
     - 0
     - 0
     - 82,945 cells
   * - deciding pass
     - 63653de
     - ``llr_cond``
     - routed, repaired, filled
     - +2.8
     - 0
     - +16.9
     - 0
     - 0
     - 39,980 cells
   * - deciding pass
     - 63653de
     - ``ibanda``
     - routed, repaired, filled
     - +25.4
     - 0
     - +10.4
     - 0
     - 0
     - 19,170 cells
   * - flat timing
     - 63653de
     - block
     - flat, SS and FF
     - +3.6
     - 0
     - +10.0
     -
     -
     -
   * - sign-off, whole run
     - 63653de
     - ``ldpc_dec``
     - SIGNOFF PASS
     - +20.1
     - 0
     - +8.9
     -
     - 0
     - 11,787
   * - sign-off, whole run
     - 63653de
     - ``llr_cond``
     - SIGNOFF PASS
     - +2.3
     - 0
     - +17.4
     -
     - 0
     - 6,396
   * - sign-off, whole run
     - 63653de
     - ``ibanda``
     - SIGNOFF PASS
     - +27.4
     - 0
     - +6.8
     -
     - 0
     - 3,302
   * - conditioner floorplan 1
     - working tree before ead6fb8
     - ``llr_cond``
     - global route
     - -39.8 (placed)
     -
     -
     - 0
     -
     - 5,979 (placed)
   * - conditioner floorplan 2
     - ead6fb8
     - ``llr_cond``
     - routed, repaired, filled
     - +5.5
     - 0
     - +15.4
     - 0
     - 0
     - 39,541 cells
   * - conditioner floorplan 3
     - working tree before ead6fb8
     - ``llr_cond``
     - global route failed (GRT-0116)
     - +19.6 (tree)
     -
     -
     - GRT-0116
     -
     - 6,023 (placed)
   * - strip of 1,146.528 um
     - ead6fb8
     - ``ibanda``
     - routed, repaired, filled
     - +29.9
     - 0
     - +3.2
     - 0
     - 0
     - 18,774 cells
   * - throughput on every code
     - 54022f2
     - ``ibanda``
     - RTL simulation, 2,543, 3,066 and 3,365 Mbit/s (short, medium, long)
     -
     -
     -
     -
     -
     -
   * - base closure
     - 9e3fada
     - ``ldpc_dec``
     - routed, repaired twice, filled
     - +5.1
     - 0
     - +9.8
     - 0
     - 0
     - 73,854 cells
   * - base closure
     - 9e3fada
     - ``llr_cond``
     - routed, repaired twice, filled
     - +4.6
     - 0
     - +10.3
     - 0
     - 0
     - 40,585 cells
   * - base closure
     - 9e3fada
     - ``ibanda``
     - routed, repaired twice, filled
     - +20.2
     - 0
     - +10.3
     - 0
     - 0
     - 19,197 cells
   * - flat timing, both modes
     - 9e3fada
     - block
     - flat, SS and FF, func and shift
     - +5.2
     - 0
     - +9.8
     -
     -
     -
   * - sign-off, whole run
     - 9e3fada
     - ``ldpc_dec``
     - SIGNOFF PASS
     - +21.6
     - 0
     - +9.1
     -
     - 0
     - 10,951
   * - sign-off, whole run
     - 9e3fada
     - ``llr_cond``
     - SIGNOFF PASS
     - +15.9
     - 0
     - +7.5
     -
     - 0
     - 6,391
   * - sign-off, whole run
     - 9e3fada
     - ``ibanda``
     - SIGNOFF PASS
     - +15.6
     - 0
     - +10.2
     -
     - 0
     - 3,241
   * - decoder outline of 195.156 um
     - working tree before 1e4a21e
     - ``ldpc_dec``
     - routed, repaired, filled
     - -47.4
     - -500.6
     - +8.7
     - 0
     - 0
     - 79,413 cells
   * - CI in a clean clone, 28 min 37 s
     - 633a6ba
     - all levels, both revisions
     - 38 steps passed, 1 open (check-utilization-band)
     -
     -
     -
     -
     -
     -
   * - decoder 784 rows, stacks centred
     - working tree before 6ac123a
     - ``ldpc_dec``
     - routed, repaired, filled
     - -27.85
     - -54.36
     - +10.09
     - 0
     - 0
     - 11,053
   * - decoder 784 rows, lower stacks in place
     - working tree before 6ac123a
     - ``ldpc_dec``
     - routed, repaired, filled
     - +12.30
     - 0
     - +10.43
     - 0
     - 0
     - 10,965
   * - flat timing on the 784-row base decoder
     - working tree before 6ac123a
     - block, func at SS
     - flat
     - -11.55
     - -273.24
     - +10.43 (FF)
     -
     -
     -
   * - release run
     - 6bcba8a (layouts of 9e3fada)
     - ``llr_cond``
     - SIGNOFF PASS, 29 checks
     - +15.9
     - 0
     - +7.5
     -
     - 0
     - 6,391
   * - release run
     - 6bcba8a (layouts of 9e3fada)
     - ``ldpc_dec``
     - SIGNOFF PASS, 29 checks
     - +21.6
     - 0
     - +9.1
     -
     - 0
     - 10,951
   * - final-flow
     - 6ac123a
     - ``ldpc_dec``, final
     - routed, repaired, filled
     - +10.15
     - 0
     - +10.03
     - 0
     - 0
     - 11,805
   * - final-flow
     - 6ac123a
     - ``ibanda``, final
     - routed, repaired, filled
     - +9.71
     - 0
     - +11.39
     - 0
     - 0
     - 3,212
   * - flat timing, final revision
     - 6ac123a
     - block, both modes
     - flat
     - +7.85
     - 0
     - +10.03
     -
     -
     -
   * - release run
     - 6ac123a (layouts of 9e3fada)
     - ``ibanda``
     - SIGNOFF PASS, 30 checks
     - +15.6
     - 0
     - +10.2
     -
     - 0
     - 3,248
   * - release run
     - ae2fb32 (layouts of 6ac123a)
     - ``ldpc_dec``, final
     - SIGNOFF PASS, 30 checks
     - +8.6
     - 0
     - +9.8
     -
     - 0
     - 11,809
   * - release run
     - ae2fb32 (layouts of 6ac123a)
     - ``ibanda``, final
     - SIGNOFF PASS, 31 checks
     - +6.9
     - 0
     - +11.1
     -
     - 0
     - 3,219
   * - CI in a clean clone, 27 min 36 s, 28.1 GB at most
     - ae2fb32
     - all levels, both revisions
     - 38 steps passed, 1 open (check-utilization-band)
     -
     -
     -
     -
     -
     -
   * - flows from an empty build folder, both revisions
     - ecb890b
     - all levels
     - routed, GDS, views
     - every ``10_final.figures`` equal to the earlier layouts'
     -
     -
     - 0
     - 0
     -
   * - release run, new machine
     - ecb890b
     - ``llr_cond``
     - SIGNOFF PASS, 29 checks
     - +15.9
     - 0
     - +7.5
     -
     - 0
     - 6,391
   * - release run, new machine
     - ecb890b
     - ``ldpc_dec``
     - SIGNOFF PASS, 29 checks
     - +21.6
     - 0
     - +9.1
     -
     - 0
     - 10,951
   * - release run, new machine
     - ecb890b
     - ``ibanda``
     - SIGNOFF PASS, 30 checks
     - +15.6
     - 0
     - +10.2
     -
     - 0
     - 3,248
   * - release run, new machine
     - ecb890b
     - ``ldpc_dec``, final
     - SIGNOFF PASS, 30 checks
     - +8.6
     - 0
     - +9.8
     -
     - 0
     - 11,809
   * - release run, new machine
     - ecb890b
     - ``ibanda``, final
     - SIGNOFF PASS, 31 checks
     - +6.9
     - 0
     - +11.1
     -
     - 0
     - 3,219
   * - CI in a clean clone, 25 min 30 s, 29.8 GB at most
     - 5488ac1
     - all levels, both revisions
     - 38 steps passed, 1 open (check-utilization-band)
     -
     -
     -
     -
     -
     -
   * - base decoder in 784 rows
     - ada0901
     - ``ldpc_dec``
     - final
     - +12.30
     - 0
     - +10.43
     - 0
     - 0
     - 10,965
   * - conditioner floorplan 4, 764 rows
     - (scratch copy, not committed)
     - ``llr_cond``
     - final
     - -163.99
     - -2,072
     - +11.64
     - 0
     - 0
     - 6,384
   * - conditioner floorplan 5, registers held
     - (scratch copy)
     - ``llr_cond``
     - global route, failed
     - 
     - 
     - 
     - GRT-0116
     - 
     - 
   * - conditioner floorplan 6, engine band above
     - (scratch copy)
     - ``llr_cond``
     - global route
     - -144.99
     - -7,346
     - +13.00
     - 0
     - 
     - 6,527
   * - conditioner floorplan 7, pins the whole edge
     - (scratch copy)
     - ``llr_cond``
     - global route
     - -110.72
     - -8,373
     - +3.61
     - 0
     - 
     - 6,422
   * - conditioner floorplan 8, tighter outputs in placement
     - (scratch copy)
     - ``llr_cond``
     - global route
     - -41.26
     - -2,030
     - +8.41
     - 0
     - 
     - 6,442
   * - conditioner floorplan 9, chain budget moved
     - (scratch copy)
     - ``llr_cond``
     - global route, failed
     - 
     - 
     - 
     - GRT-0116
     - 
     - 
   * - top on the 784-row decoders, ingress hold in u_cond alone
     - b0e12c8
     - ``ibanda``
     - final
     - +20.81
     - 0
     - +11.11
     - 0
     - 0
     - 3,190
   * - flat timing, base, func
     - b0e12c8
     - all levels
     - flat, SS / FF
     - +12.45 (ingress +31.92)
     - 0
     - +10.43 (ingress +11.41)
     - 
     - 
     - 
   * - final revision, decoder holding the base pins
     - 7816629
     - ``ldpc_dec`` final
     - final
     - +10.73
     - 0
     - +10.01
     - 0
     - 0
     - 11,768
   * - final revision, top
     - 7816629
     - ``ibanda`` final
     - final
     - +25.16
     - 0
     - +11.09
     - 0
     - 0
     - 3,257
   * - flat timing, final revision, func
     - 7816629
     - all levels
     - flat, SS / FF
     - +13.76 (ingress +25.30)
     - 0
     - +10.01 (ingress +19.34)
     - 
     - 
     - 
   * - release 1.1, clean clone, ``make signoff``
     - ea70d9c
     - ``llr_cond``
     - SIGNOFF PASS, 28 checks
     - +15.9
     - 0
     - +7.5
     -
     - 0
     - 6,391
   * - release 1.1, clean clone, ``make signoff``
     - ea70d9c
     - ``ldpc_dec``
     - SIGNOFF PASS, 28 checks
     - +19.7
     - 0
     - +10.0
     -
     - 0
     - 10,969
   * - release 1.1, clean clone, ``make signoff``
     - ea70d9c
     - ``ibanda``
     - SIGNOFF PASS, 30 checks
     - +14.8
     - 0
     - +10.6
     -
     - 0
     - 3,196
   * - release 1.1, clean clone, flat timing, base
     - ea70d9c
     - all levels
     - flat, SS / FF
     - +12.45 (ingress +31.92)
     - 0
     - +10.43 (ingress +11.41)
     -
     -
     -
   * - release 1.1, clean clone, ``make signoff``
     - ea70d9c
     - ``ldpc_dec``, final
     - SIGNOFF PASS, 29 checks
     - +21.8
     - 0
     - +6.6
     -
     - 0
     - 11,772
   * - release 1.1, clean clone, ``make signoff``
     - ea70d9c
     - ``ibanda``, final
     - SIGNOFF PASS, 30 checks
     - +28.6
     - 0
     - +10.9
     -
     - 0
     - 3,264
   * - release 1.1, clean clone, flat timing, final
     - ea70d9c
     - all levels
     - flat, SS / FF
     - +13.76 (ingress +25.30)
     - 0
     - +10.01 (ingress +19.34)
     -
     -
     -
   * - release 1.1, CI in a clean clone, 27 min 43 s, 29.8 GB at most
     - ea70d9c
     - all levels, both revisions
     - 37 steps passed, 2 open (check-utilization-band, check-final)
     -
     -
     -
     -
     -
     -
   * - conditioner with the output register stage, 764 rows, floorplan 4's bands (``rows764``)
     - 37fdc31
     - ``llr_cond``
     - routed
     - +2.90
     - 0.00
     - +16.17
     - 0
     - 0
     - 7,040 (65.6%, over the band)
   * - the same with the output registers held by their pins (``rows764_held``)
     - 37fdc31
     - ``llr_cond``
     - global route
     - -
     - -
     - -
     - GRT-0116, 154%
     - -
     - -
   * - engine channel between the stacks (``rows764_mid_held``, design 1)
     - 37fdc31
     - ``llr_cond``
     - routed
     - +1.56
     - 0.00
     - +3.34
     - 0
     - 0
     - (63.0%)
   * - group-of-four rotator, channel of 25.92 um (``rows764_channel``)
     - 07c76a4
     - ``llr_cond``
     - routed
     - +0.85
     - 0.00
     - +2.50
     - 0
     - 0
     - 6,699 (62.4%)
   * - channel of 21.6 um, output registers held (``rows764_channel_low``), chosen
     - 07c76a4
     - ``llr_cond``
     - routed
     - +5.58
     - 0.00
     - +14.80
     - 0
     - 0
     - 6,688 (62.3%)
   * - decoder M5 at 2.7 um pitch, base
     - abdfa13
     - ``ldpc_dec``
     - routed
     - +6.63
     - 0.00
     - +10.33
     - 0
     - 0
     - 11,030 (flow)
   * - decoder M5 at 2.7 um pitch, final revision
     - abdfa13
     - ``ldpc_dec``, final
     - routed
     - -20.19
     - -69.63
     - +9.44
     - 0
     - 0
     - 11,993 (flow)
   * - decoder with two pin-edge M5 pairs, base
     - 5ff28c7
     - ``ldpc_dec``
     - routed
     - +10.09
     - 0.00
     - +10.07
     - 0
     - 0
     - 11,308 (52.4%)
   * - decoder with two pin-edge M5 pairs, final revision
     - 5ff28c7
     - ``ldpc_dec``, final
     - routed
     - +2.82
     - 0.00
     - +10.27
     - 0
     - 0
     - 12,035 (55.8%)
   * - top on the 764-row conditioner, BUFx6f ingress port buffers
     - working tree before the release 1.2 commit
     - ``ibanda``
     - routed
     - +13.36
     - 0.00
     - +10.23
     - 0
     - 0
     - 3,244 (flow)
   * - flat timing of release 1.2's layouts, base and final
     - working tree before the release 1.2 commit
     - block
     - flat, func and shift
     - +5.99 and +5.99
     - 0.00
     - +10.07 and +10.27
     - -
     - -
     - -
   * - release 1.2, record runs of every level (``--record``), 04:20 to 06:29
     - 0dab919 (working tree before it)
     - all levels, both revisions
     - sign-off
     - +14.4, +18.1, +9.9, +7.3, +13.0
     - -
     - +4.5, +9.5, +8.2, +9.8, +9.8
     - -
     - 0
     - -
   * - release 1.2, clean clone, ``make signoff`` with ``--release``, 06:31 to 08:26, 42.7 GB at most
     - 0dab919
     - all levels, both revisions
     - sign-off, flat timing, own checks
     - as the record runs
     - -
     - as the record runs
     - -
     - 0
     - -
   * - release 1.2, CI in a clean clone, 33 min 2 s, 28.1 GB of memory and 14.3 GB of disk at most
     - 4565456
     - all levels, both revisions
     - 42 steps passed, 0 open
     -
     -
     -
     -
     -
     -
   * - egress reset ECO, first full cone copy (run record *Egress reset ECO*)
     - working tree before c8033b8
     - ``ibanda`` ECO, base
     - detailed route
     - -2,705.8
     -
     - -14.2
     - 0
     - 0
     - 1,291 cells added, 1,657 swept
   * - egress reset ECO as released, both revisions
     - c8033b8
     - ``ibanda`` ECO, base and final
     - fill, GDS
     - +13.19, +12.99
     - 0
     - +10.96, +11.27
     - 0
     - 0
     - 3,248.9 and 3,280.2
   * - ECO record runs (``--record``), one at a time in the working tree
     - 3f7f066 and 06e4451
     - ``ibanda_eco``, ``ibanda_final_eco``
     - sign-off
     - +11.1, +12.7
     - -
     - +8.6, +11.0
     - -
     - 0
     - 3,255.6 and 3,286.9
   * - release 1.3, clone of 06e4451, release runs of five configurations, ECO checks, 17:33 to 19:54, 42.4 GB at most
     - 06e4451
     - ``llr_cond``, ``ldpc_dec``, ``ldpc_dec_final``, ``ibanda_eco``, ``ibanda_final_eco``
     - sign-off, flat timing, own checks of the ECOs
     - +14.4, +18.1, +7.3, +11.1, +12.7
     - -
     - +4.5, +9.5, +9.8, +8.6, +11.0
     - -
     - 0
     - -
   * - ready gate inside the conditioner (run record *Resets and the shift mode*)
     - working tree before 8799f82
     - ``llr_cond``
     - global route, failed
     - -23.5 (8_grt before repair)
     - -161.9
     - 9.7
     - 2 gcell edges short
     - -
     - 6,442.8
   * - release 1.4 layouts, base, flow's extraction
     - 8799f82
     - ``ibanda`` (partitions as release 1.2)
     - fill, GDS
     - +17.77
     - 0
     - +10.25
     - 0
     - 0
     - 3,192.9
   * - release 1.4 layouts, final revision, flow's extraction
     - 5d77a66
     - ``ibanda`` final (partitions as release 1.2)
     - fill, GDS
     - +5.78
     - 0
     - +6.89
     - 0
     - 0
     - 3,274.6
   * - release 1.4 record runs (``--record --only``) of the tops' moved figures
     - 14ab92b
     - ``ibanda``, ``ibanda_final``
     - sign-off, part
     - +31.5, +9.0
     - -
     - +6.4, +10.6
     - -
     - -
     - 3,199.7 and 3,281.3
   * - release 1.4, working tree, ``make signoff`` with ``--release``, 08:04 to 10:19
     - aff6b50
     - all levels, both revisions
     - sign-off, flat timing, own checks
     - +14.4, +18.1, +31.5, +7.3, +9.0
     - -
     - +4.5, +9.5, +6.4, +9.8, +10.6
     - -
     - 0
     - -
   * - release 1.4, CI in a clean clone, 41 min 37 s, 28.4 GB of memory at most
     - ee62825
     - all levels, both revisions
     - 45 steps passed, ``top-logic-test`` failed (mended in d793593)
     -
     -
     -
     -
     -
     -
   * - release 1.5 trial: RTL of 410f261 with release 1.4's flow
     - working tree before 5951dad
     - ``ibanda``
     - global route
     - -496.1 (``egress_rst_n`` to ``u_egress_reset``)
     - -2,785.9
     - +10.83
     - 0
     - -
     - 3,224.6
   * - release 1.5 trial: ``egress_rst_n`` repeater chain, sample flop at its pin, ready gates kept (run record *Release 1.5*)
     - 5951dad
     - ``ibanda``, both revisions
     - fill, GDS
     - +9.06, +16.47
     - 0
     - +7.93, +3.84
     - 0
     - 0
     - 3,203.3 and 3,182.3
   * - release 1.5 record runs (``--record --only``) of that final top
     - 5951dad
     - ``ibanda_final``
     - sign-off, part: ``slack`` failed
     - +35.1
     - -
     - -1.3 (``in0_tdata[21]`` at ``u_cond``)
     - -
     - -
     - 3,188.9
   * - release 1.5 trial: one BUFx4f before ``u_cond``'s clock pin, with the ingress hold ECO
     - working tree before f1d1445
     - ``ibanda``, both revisions
     - fill, GDS
     - +23.68, +18.16
     - 0
     - +6.07, -1.20
     - 0
     - 0
     - 3,224.5 and 3,177.8
   * - release 1.5 layouts, flow's extraction
     - f1d1445
     - ``ibanda``, both revisions (partitions as release 1.2)
     - fill, GDS
     - +11.96, +16.00
     - 0
     - +10.61, +8.90
     - 0
     - 0
     - 3,191.0 and 3,191.8
   * - release 1.5 record runs (``--record --only``) of the tops
     - f1d1445
     - ``ibanda``, ``ibanda_final``
     - sign-off, part
     - +20.5, +19.3
     - -
     - +10.3, +2.6
     - -
     - -
     - 3,197.7 and 3,198.4
   * - release 1.5, working tree, ``make signoff`` with ``--release``, 15:26 to 17:45
     - 3b660f8
     - all levels, both revisions
     - sign-off, flat timing, own checks
     - +14.4, +18.1, +20.5, +7.3, +19.3
     - -
     - +4.5, +9.5, +10.3, +9.8, +2.6
     - -
     - 0
     - -

Records
-------

* *First synthesis and the lane count*
* *Check messages held to 63*
* *First placement of every level*
* *Read credits counted at the port*
* *Routing on the 5:1 strip*
* *First sign-off run of the conditioner*
* *First sign-off run of the decoder*
* *Flat timing of the block*
* *First full pass*
* *Conditioner floorplan*
* *Throughput on every code*
* *Closure of the base revision*
* *Hand-off views*
* *Decoder outline*
* *Final revision*
* *Release 1.0*
* *Release 1.1*
* *Release 1.2*
* *Egress reset ECO*
* *Release 1.3*
* *Resets and the shift mode*
* *Release 1.4*
* *Release 1.5*

Congestion maps of the conditioner's outlines are in ``conditioner_outlines/``
(``make congestion-map-llr_cond`` with ``FLOORPLAN_llr_cond``).

Pictures: ``<level>_placed.png`` and ``<level>_routed.png`` for every level,
and ``ibanda_block.png`` of the whole block. They are generated by the flow's
picture step (``make final-<level>``) and committed as it leaves them.
``eco_ibanda_top.png`` and ``final_eco_ibanda_top.png`` show the east end of each
release 1.3 ECO layout with the patch's cells in colour (``make eco-flow`` at
1c5d320).
``final_ibanda_block.png`` and ``final_ldpc_dec_routed.png`` are the same
pictures of the final revision, which ``make final-flow`` leaves in
``build/final/src/runs/``; they were copied from there after the run of
6ac123a.
