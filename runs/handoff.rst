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

Worst slack of each level in its own views, setup at SS and hold at FF, in ps
(the flow's timer, which differs from sign-off's by a few picoseconds):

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
the partitions' Liberty views, so these figures come from the flow's timer and
differ from sign-off's by a few picoseconds.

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
