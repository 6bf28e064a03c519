Hand-off views
==============

Release 1.2
-----------

``make handoff`` and ``make handoff REVISION=final`` built every view of both
revisions again on the layouts of release 1.2 (24 December 2026, 04:44 to
04:53 UTC, four threads), from a working tree whose files equal those of the
release commit. ``make handoff`` at the release commit found every view up to
date and wrote each ``MANIFEST.txt`` with that commit (run record *Release
1.2*). Each revision has 58 views. Each drop report names the activity it
uses in its second line.

Worst slack of each level in its own views, setup at SS and hold at FF, in ps,
as this run wrote them with the router's extraction and timer. These figures
are not sign-off's. They read up to 17 ps below it on the partitions and 9 ps
above it at the top, and section *Sign-off's extraction and timer* replaces
them:

.. list-table::
   :header-rows: 1

   * - level
     - base, func
     - base, shift
     - final, func
     - final, shift
   * - ``ldpc_dec``
     - +1.13 / +10.07
     - +6,704.43 / +10.07
     - +0.36 / +10.27
     - +6,703.66 / +10.27
   * - ``llr_cond``
     - +0.26 / +6.30
     - +6,725.08 / +6.30
     - the base's
     - the base's
   * - ``ibanda``
     - +19.09 / +9.52
     - +5,334.53 / +9.52
     - +12.40 / +10.50
     - +5,529.80 / +10.50

Static drop at the typical corner, vectorless at an input activity of 0.1 with
the SRAMs' additions (estimates), on VDD / VSS:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1's layouts
     - release 1.2, base
     - release 1.2, final
   * - ``ldpc_dec``
     - 1.47% / 1.55% (base), 1.66% / 1.53% (final)
     - 192.9 mW, 0.84% / 0.75%
     - 210.8 mW, 0.94% / 1.07%
   * - ``llr_cond``
     - 0.73% (release 1.0)
     - 135.3 mW, 0.68% / 0.71%
     - the base's
   * - ``ibanda``
     - 0.69% (release 1.0)
     - 936.7 mW, 0.72% / 0.79%
     - 1,009.2 mW, 0.69% / 0.76%

The final decoder's 2.58% of release 1.0 came from a layout of commit 6ac123a
that no longer exists. On release 1.1's layouts, read again with the same
script, the final decoder dropped 1.66% and the base 1.55%, both over the
1.5% share of a partition. The drop map placed 94% of the worst 1% of nodes
in two bands 5 um wide on the pin edges of the inner macro columns (x 76.2 to
81.5 um and 124.7 to 129.7 um). The M1/M2 rails of the central column end at
the 2.0 um halo there, and the nearest M5 pairs (75.90 and 129.90 um) fall
just inside the halo, so those rails were fed from one end only over about
5 um. The cells in the two bands draw 8.7 and 10.1 uW/um2 against 8.1 uW/um2
inside the column, and the drop per watt of the base and the final decoder is
about the same (7.6 and 7.9 %/W), so the activity is not the cause. The grid
now adds one M5 pair 0.4 um outside the halo of each of those pin edges
(5ff28c7). At the workload's activity the decoder's sign-off drop is 0.42% in
this release (0.76% in release 1.1).

Sign-off's extraction and timer
-------------------------------

The setup reports above put the three partitions at +1.13 ps (base decoder),
+0.36 ps (final decoder) and +0.26 ps (conditioner), where the release 1.2
sign-off runs of the same layouts read +18.11, +7.29 and +14.40 ps. We timed
the worst paths of both again in scratch, each with the other's parasitics,
and found two causes. The constraints files, the corner libraries, the 5%
derates and the 22 ps setup uncertainty were the same in both, but for one
condition in the flops' views that only the shift mode sees (below).

* Parasitics. The hand-off's SPEF came from the router's own extraction. It
  gave 5.4 to 6.1% more wire capacitance than sign-off's (171.2 against
  162.5 pF on the conditioner, 204.6 against 192.8 pF on the base decoder,
  47.7 against 44.9 pF at the top) and 1.3 to 1.5% less resistance. Register
  paths in the partitions read 5 to 10 ps slow. At the top the difference sat
  in the clock tree. The reference register's clock arrived 393.4 ps after
  the clock pin of ``u_cond`` in the hand-off report and 401.5 ps after it in
  sign-off's, so the ingress inputs read 10 ps fast.
* Output budgets. Each partition port budget counts from the clock arrival at
  one reference register near the mean of the tree (``-reference_pin`` in the
  SDC). For an output port the router's timer takes that register's early
  arrival and credits the clock path that it shares with the launching
  register. Sign-off's timer (OpenSTA) takes the late arrival with no credit.
  On the worst output ports this is worth 30 to 37 ps in the partitions and
  82 ps on the top's ``in0_tready``. Both timers take the late arrival for
  input ports.

The conditioner's ``cw_out_data[223]`` shows the second cause. The hand-off
report counts the reference register at 285.9 ps plus 22.3 ps of credit::

       0.61 1026.63 ^ u_stream0.d_high[1][11]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
     -22.00 1004.63   clock uncertainty
      22.26 1026.89   clock reconvergence pessimism
    -444.00  582.89   output external delay
               0.26   slack (MET)

OpenSTA on sign-off's parasitics counts it at 330.7 ps::

       4.09 1071.37 ^ u_transfer.row_data[342]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     -22.00 1049.37   clock uncertainty
       0.00 1049.37   clock reconvergence pessimism
    -444.00  605.37   output external delay
              31.43   slack (MET)

Slack of single paths in ps, setup at SS in the ``func`` mode. The first
column is the hand-off report above, the second the router's timer on
sign-off's SPEF, and the third sign-off's timer on sign-off's SPEF, which
equals the sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - hand-off
     - router's timer, sign-off's SPEF
     - sign-off
   * - ``llr_cond``
     - ``cw_out_data[223]``, output
     - +0.26
     - -5.51
     - +31.43
   * - ``llr_cond``
     - ``u_stream0.pilot_gain[9]`` to ``pilot_partial[2][22]``
     - +5.99
     - +14.36
     - +14.40
   * - ``ldpc_dec``, base
     - ``scan_out[0]``, output
     - +1.13
     - +5.46
     - +39.67
   * - ``ldpc_dec``, base
     - ``u_lanes.g_lane[2].r_negative`` to ``u_check_mem.g_sign_slot[6].signs[2]``
     - +13.17
     - +17.97
     - +18.11
   * - ``ldpc_dec``, final
     - ``scan_out[10]``, output
     - +0.36
     - +4.27
     - +34.40
   * - ``ldpc_dec``, final
     - ``cw_in_data[390]``, input
     - +9.88
     - +6.09
     - +7.29
   * - ``ibanda``, base
     - ``in1_tdata[22]`` to ``u_cond``, input
     - +19.09
     - +9.08
     - +9.86
   * - ``ibanda``, base
     - ``in0_tready``, output
     - +19.99
     - +16.96
     - +99.21

The router's timer on sign-off's parasitics puts the conditioner at -5.51 ps
and the final decoder at -3.34 ps, both on output ports. On input paths it
stays within 1.2 ps of sign-off, because it picks another reference register
near the mean
(``u_logic.u_response_queue.g_entry[3].word[31]`` at the top, 0.75 ps later
than sign-off's).

``make handoff`` now extracts and times every level as sign-off does (commit
a7d6d4f). The SPEF comes from OpenROAD's extractor on the level's DEF with the
kit's via resistances, and the reports and SDCs from OpenSTA on the DEF. The
timer reads the flops from run-time copies without the condition on the clock
gates' clock arc, as sign-off does. With the kit's own views the shift mode
lost the gated registers (+6,756.45 against +6,727.20 ps on the conditioner).

We ran ``make handoff`` and ``make handoff REVISION=final`` at a7d6d4f into a
scratch build folder whose layouts were links to those of release 1.2, with
checksums equal to the sign-off runs' inputs (24 December 2026, 15:15 to
15:38 UTC, two jobs of two threads, 4.2 GB in the largest session). Every SPEF
equals sign-off's extraction but for its date line, every SDC names sign-off's
reference registers, and each revision has its 58 views. Worst slack in ps,
before in the run of 04:44 to 04:53 (section *Release 1.2*) and after in this
one:

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func``, before
     - after
     - setup ``shift``, before
     - after
     - hold, before
     - after
   * - ``ldpc_dec``, base
     - +1.13
     - +18.11
     - +6,704.43
     - +6,725.79
     - +10.07
     - +9.51
   * - ``ldpc_dec``, final
     - +0.36
     - +7.29
     - +6,703.66
     - +6,723.67
     - +10.27
     - +9.83
   * - ``llr_cond``
     - +0.26
     - +14.40
     - +6,725.08
     - +6,727.20
     - +6.30
     - +4.51
   * - ``ibanda``, base
     - +19.09
     - +9.86
     - +5,334.53
     - +5,334.89
     - +9.52
     - +8.19
   * - ``ibanda``, final
     - +12.40
     - +13.03
     - +5,529.80
     - +5,542.25
     - +10.50
     - +9.76

Every after figure equals the release 1.2 sign-off run of its level
(``setup_slack_func_SS``, ``setup_slack_shift_SS`` and ``hold_slack_func_FF``
in its report) to 0.01 ps. Hold is the same in both modes. Note that the
earlier hold figures were 0.4 to 1.8 ps better than sign-off's.

The flat timing and the drop analysis still run in the router, now on the new
SPEF. Flat setup at SS went from +5.99 to +10.26 ps (base) and to +14.36 ps
(final), and flat hold at FF from +10.07 to +9.51 ps and from +10.27 to
+9.81 ps. The vectorless power fell by about 1% with the lower wire
capacitance, and the drop by at most 0.05 points (final decoder 208.2 mW,
0.90% / 1.02%).

Not checked or not run:

* The partitions' and the top's LEF and Liberty views are still written by the
  router from its own extraction. They were not compared with sign-off.
* The flat timing keeps the router's reading of output budgets at the top's
  own ports.
* No sign-off run was made. Sign-off figures are those of the release 1.2
  runs.
* The views in ``build/handoff`` are still those of the run of 04:44. They
  are replaced once ``make handoff`` runs at a7d6d4f or later.


``make handoff`` built every view of the base revision (23 December 2026,
00:44 to 00:52 UTC, four threads, in a second checkout at commit 06e1d3f whose
base partitions equal the base build byte for byte). ``make handoff
REVISION=final`` built those of the final revision again on its layouts of
6ac123a, with the decoder 784 rows tall (05:25 to 05:32 UTC, four threads).
Each revision has 58 views in ``build/handoff/REVISION``, with their sizes and
checksums in ``MANIFEST.txt``. The integration notes list the views.

Timing
------

Worst slack of each level in its own views, setup at SS and hold at FF, in ps.
The partitions are timed alone against their port budgets and the top against
the partitions' Liberty views. These figures come from the router's extraction
and timer, which on the release 1.2 layouts read up to 17 ps away from
sign-off's worst slack and up to 82 ps on single output ports (section
*Sign-off's extraction and timer*).

.. list-table::
   :header-rows: 1

   * - level
     - base, func
     - base, shift
     - final, func
     - final, shift
   * - ``ldpc_dec``
     - +13.50 / +9.81
     - +6,716.80 / +9.81
     - +8.43 / +10.03
     - +6,712.23 / +10.03
   * - ``llr_cond``
     - +13.54 / +7.84
     - +6,731.45 / +7.84
     - the base's
     - the base's
   * - ``ibanda``
     - +13.17 / +10.26
     - +5,713.25 / +10.26
     - +8.42 / +11.39
     - +5,527.95 / +11.39
   * - block, flat
     - +5.20 / +9.81
     - +5,705.26 / +9.81
     - +7.85 / +10.03
     - +5,527.49 / +10.03

From the final revision's flat report (``ibanda_flat_func_slow.rpt``)::

    setup at slow: worst slack 7.85 ps, total negative slack 0.00 ps, 0 failing endpoints
    hold at fast: worst slack 10.03 ps, total negative slack 0.00 ps, 0 failing endpoints

Static IR drop
--------------

The hand-off's drop analysis is vectorless: every input toggles in 10% of the
core cycles, with the SRAMs' typical views and the 3.0 and 1.2 mW that the
specification adds for each. It is a view for the chip's own power grid, not
the sign-off figure, which comes from the workload (0.80%, 0.59% and 0.69%
for the base). All figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - base, power and drop
     - final, power and drop
   * - ``ldpc_dec``
     - 196.9 mW, 1.52% (10.7 mV)
     - 203.4 mW, 2.58% (18.1 mV)
   * - ``llr_cond``
     - 139.0 mW, 0.73%
     - the base's
   * - ``ibanda``
     - 956.6 mW, 0.69%
     - 982.2 mW, 0.99%

At this activity, about twice the workload's, a decoder's drop exceeds the 1.5%
that a partition is given. The final decoder, 32 rows lower with 4% more cells,
drops 2.58% on VDD and 1.94% on VSS here; its sign-off figure on the workload
is in run record *Final revision*. The top's analysis warns that five supply pins of
the partitions have metal that no wire joins to a source (0.0% of their
area) and joins them to their nearest metal inside the partition.

Release 1.3
-----------

``make handoff`` (base, final) and ``make eco-handoff`` (the two ECO
revisions) built the four sets from the working tree with the hand-off rules
of this release, on 24 December 2026 between 16:33 and 19:05 UTC. The ECO sets
take the released partitions' views unchanged. Setup at SS and hold at FF of
the functional mode in each set's own reports, against sign-off:

.. list-table::
   :header-rows: 1

   * - set
     - ``ibanda``
     - ``ldpc_dec``
     - ``llr_cond``
     - sign-off of the top
   * - base
     - +9.86 / +8.19
     - +18.11 / +9.51
     - +14.40 / +4.51
     - +9.9 / +8.2 (release 1.2)
   * - final
     - +13.03 / +9.76
     - +7.29 / +9.83
     - +14.40 / +4.51
     - +13.0 / +9.8 (release 1.2)
   * - eco
     - +11.12 / +8.58
     - +18.11 / +9.51
     - +14.40 / +4.51
     - +11.1 / +8.6 (ECO record run)
   * - final_eco
     - +12.68 / +11.00
     - +7.29 / +9.83
     - +14.40 / +4.51
     - +12.7 / +11.0 (ECO record run)

Each ``MANIFEST.txt`` was written again at the release record's commit, with
every view unchanged.
