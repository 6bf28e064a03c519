Throughput on every code
========================

Sign-off takes the block's throughput from the top bench's ``workload`` run,
which sends short codewords only. We ran the same workload on medium and long
codewords (``workload_medium`` and ``workload_long``, commit 54022f2) to see
whether any code falls below the required 2,228 Mbit/s, and whether the
conditioner's transfer of a long codeword (743 cycles against the planned 540,
*Conditioner micro-architecture*, *Transfer engine*) limits any of them.

Method
------

Each run sends twelve codewords of one code on each stream at bit loading 12,
through the hopeless channel (-3 dB), so that every codeword runs ten
iterations and every decoder stays busy. The figure is the coded bits of
results 6 to N - 3 over the core cycles between their last beats, at
1.35 GHz, as sign-off takes it for the short code. The bench also prints each
decoder's result spacing in that window. ``make -f tb/throughput.mk
throughput`` ran all three in the four-state simulator::

    workload: pass, throughput_mbps 2543 Mbit/s against at least 2228
    workload_medium: pass, throughput_medium_mbps 3066 Mbit/s against at least 2228
    workload_long: pass, throughput_long_mbps 3365 Mbit/s against at least 2228

A Verilator build made as sign-off makes it gave the same three figures. To
split each decoder's period, we also read the chain beats inside the block
with a probe added to the simulation for these runs only (the bench itself
stays at the ports): the grant, the codeword header and last sub-block leaving
the conditioner, and the status beat reaching the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - code
     - iterations
     - window (cycles)
     - result spacing of a decoder (cycles)
     - Mbit/s, window
     - Mbit/s, four decoders at that spacing
     - against 2,228
   * - short
     - 10
     - 8,916 (results 6 to 21)
     - 2,264
     - 2,543
     - 2,671
     - pass, +14%
   * - medium
     - 10
     - 39,227 (results 6 to 21)
     - 10,089
     - 3,066
     - 3,179
     - pass, +38%
   * - long
     - 10
     - 97,471 (results 6 to 21)
     - 25,194
     - 3,365
     - 3,472
     - pass, +51%

The window figure is about 5% below the rate that the spacing gives, because
results arrive in groups of four, one transfer apart, and the window holds 15
results over almost exactly four decoder periods. We keep it, since it is the
figure that sign-off records, and it errs low.

A decoder's period at the top, in core cycles:

.. list-table::
   :header-rows: 1

   * - code
     - status to grant
     - grant to header
     - transfer, header to last sub-block
     - decode, last sub-block to status
     - period
     - transfer share
   * - short
     - 3
     - 8
     - 135
     - 2,119
     - 2,265
     - 6.0%
   * - medium
     - 3
     - 8
     - 354
     - 9,724
     - 10,089
     - 3.5%
   * - long
     - 3
     - 8
     - 743
     - 24,440
     - 25,194
     - 2.9%

Does the transfer limit throughput?
-----------------------------------

No code is limited by it. The engine sends one codeword at a time, so it would
bound the rate only if four transfers took longer than a decoder's period.
Four long transfers take 2,972 cycles of 25,194 (12%), four medium ones 1,416
of 10,089 (14%) and four short ones 540 of 2,265 (24%). After the first round
every grant met an idle engine, and its header left 8 cycles later in all 20
grants of each run. Only the second and fourth grants of the first round
waited for the transfer ahead of them (136, 355 and 744 cycles more).

A decoder does wait for its own codeword, because it starts only after the
last sub-block. That wait is inside every period above and costs 6.0% of the
short code's rate and 2.9% of the long code's. At the planned 540 cycles,
all else equal, the long period would be 203 cycles shorter (24,991), or
3,500 Mbit/s against 3,472, a gain of 0.8%. The decode sets the rate of every
code, and the short code keeps the smallest margin.

Against the decoder's own bench (2,134, 9,818 and 24,705 cycles from header to
status with beats back to back, *Decoder micro-architecture*, *Throughput*), a
decoder at the top takes 131, 271 and 489 cycles more per codeword. The
transfer's excess over back-to-back beats (114, 254 and 472 cycles) makes up
all but 17 of them, which are the grant path and the chain stages between the
points of the two measurements.

Release 1.2
-----------

Release 1.2 drives the conditioner's chain from an output register behind
the chain register (plan, section *Chain output stage*), so every beat of the
conditioner leaves one cycle later. A header now leaves 9 cycles after its
grant, and each period above is one cycle longer (2,266, 10,090 and 25,195
cycles). Those figures follow from the change and were not measured again. The
three workload runs on the RTL of commit 8c87415 gave 2,542 Mbit/s on the short
code (2,543 before), and 3,066 and 3,365 Mbit/s on the medium and long codes,
as before.

Not covered
-----------

* The medium and long runs are not among the sign-off runs, which may be
  twelve at most. In the Verilator build they took 4.3 s and 11.0 s against
  17.3 s for the twelve, so CI runs them through the make target instead.
* One seed, bit loading 12 and no ingress gaps only. Early stop would only
  shorten the periods.
* RTL only, at the nominal 1.35 GHz.
