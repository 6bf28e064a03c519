Design review
=============

The plan was reviewed against the requirements in three readings: ordinary
operation, limits and mode changes, and budgets. Findings D1 to D9 came from
that review, and S1 to S5 from a second reading of the reset and power rules.
R1 was found in a run of the reference model after the plan was fixed, and it
changed the decoder's arithmetic. G1 to G3 came from a reading of the floorplan
and clock changes of release 1.1, against the same requirements. C1 to C9 came
from two readings of the chain output stage of release 1.2 (plan, section
*Chain output stage*) against the requirements and the plan, made before its
RTL was written by reviewers who had no part in the change. Every row is fixed in the specification,
which is the plan (*Ibanda-LDPC plan*) together with the interface note
(*Ibanda-LDPC interface*).

Bench runs are named as in the verification note (*Verification*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A slot stored one 60-lane sub-block per row. The long code has
       45 x 6 = 270 sub-blocks against 256 rows, so the last folds of column 42
       and all of columns 43 and 44 had no address.
     - high
     - Slots hold the LLRs densely in codeword order, 64 a row (254 rows for a
       long codeword), and the transfer engine folds each column through a
       one-column buffer. Plan, section *Conditioner*.
     - ``test=parity_columns``, long codewords with errors in the last parity
       columns, bit for bit against the model. The conditioner bench's
       ``test=long``, which fills 254 rows of a slot.
   * - D2
     - The egress FIFO sat across two independent resets. An egress reset
       alone, with 13 beats written and 10 read, sent read pointer 0 to the
       core side (four Gray bits at once) and the ten beats were sent again. A
       core reset alone left the egress side seeing 22 entries in a 16-deep
       FIFO.
     - high
     - Each reset is synchronized into the other domain and clears both
       pointers and the packetizer. The write side and ``eg_tvalid`` stay low
       until both sides are out of reset. A cut result is sent again from its
       start. Interface, *Clocks, resets and modes*.
     - ``test=core_reset`` and ``test=egress_reset``, each reset alone in
       mid-packet with an access in the first cycle after it ends.
   * - D3
     - The pilot running sum never forgot a bad start. With random history
       contents summing to about 262,140 and S = 0, a minislot whose true sum
       is 8,000 read 270,148 and its LLRs were scaled 34 times too small. A
       core reset between the history and the map write did the same.
     - high
     - Both memories are swept to zero after every core reset (256 cycles,
       ``in*_tready`` low), and a frame count normalizes the scale over the
       first eight frames. Interface, *Pilot tracking*.
     - ``test=pilots``, the scale in frames 1 to 9 and after a core reset in
       mid-traffic, through map reads. The conditioner bench's
       ``test=pilot``.
   * - D4
     - Configuration responses had no flow control. 1,000 back-to-back reads
       arrive in 741 ns, while the egress sends at most 593 responses in that
       time, so with ``eg_tready`` low the queues grew and responses were lost.
       The final drop's statistics had no store either.
     - medium
     - Eight read credits in ``llr_cond``, returned by the top on the
       south-channel wires. ``in0_tready`` is low on a read beat without a
       credit. Each reorder buffer reserves two statistics words per result.
       Interface, *Ingress streams* and *Dispatch and credit wires*.
     - ``test=credits``, back-to-back reads with ``eg_tready`` held low. The
       conditioner bench's ``test=credits``.
   * - D5
     - Flops with an asynchronous reset map to DFFASRHQNx1, and the ASAP7 scan
       flops have no reset pin, so every valid bit, state machine and pointer
       stayed out of the chains.
     - high
     - Synchronous reset in all logic from each level's synchronizer. The
       synchronizer flops are the only non-scan flops, and the synchronizer
       output is held inactive in ``shift``. Plan, section *Clocks, modes and
       resets*.
     - The scan shift simulation through every chain and the count of the
       flops left out of the chains (*Scan and reset*). The floorplan and scan
       check, which traces every chain.
   * - D6
     - 54,000 cells at 0.13 um2 are 7,020 um2, 56% of a decoder's 12,536 um2
       of rows. The scan swap (560 um2) and hold buffers on 1,656 SRAM inputs
       (97 um2) made it 61%, and 68% against 62% in the conditioner.
     - medium
     - Outlines are sized with scan flops and hold buffers included, which
       widens each decoder by about 6 um and the conditioner by about 4 um.
       Plan, section *Floorplan*.
     - The utilization script on the placed and the final design of every
       level.
   * - D7
     - Partition clock taps 186 um apart on one spine differ by about 56 ps at
       FF. A hop between edge registers has about 55 ps of data delay against
       about 84 ps needed, so about 3,200 endpoints failed hold by about 30 ps.
     - high
     - ``core_clk`` runs to a trunk point near the middle of the strip, and
       matched branches reach every partition clock pin with equal latency. The
       top pads the remaining hold on the hop nets. Plan, section *Clock plan*.
     - The flat timing of the block (``make flat-timing``) at SS and FF, and
       the skew report at the partition clock pins
       (``flow/clock_skew.tcl``). Both pass: setup +3.59 ps at SS and hold
       +10.03 ps at FF flat, and the decoders' clock pins lie within 2.7 ps
       of each other (run records *Flat timing of the block* and *First full
       pass*).
   * - D8
     - Below 56 lanes the short code folds by 2, so the four decoders give
       about 1,300 Mbit/s against 2,228. At 36 lanes and fewer the long code
       needs 270 or more words a bank.
     - low
     - ``LANES`` stays 60, and a size miss at 60 lanes corrects the outline.
       The RTL stays legal over the range. Plan, section *Levels and
       partitions*.
     - The decoder bench at 60 lanes in sign-off, and our own runs of it at 45
       and 90 lanes.
   * - D9
     - The 256x128 view draws 1.345 pJ at each clock edge, 3.6 mW whenever it
       is clocked, and the drop analysis adds 3.0 mW to that. A decoder's
       twelve macros draw about 80 mW, not 36.
     - medium
     - Every SRAM clock is gated with its chip enable, and the straps are sized
       for about 7 mW at each busy macro. Plan, section *Power plan*.
     - The sign-off IR check at every level. It passes in the partitions'
       deciding runs at 0.89% (``ldpc_dec``) and 0.95% (``llr_cond``) of the
       supply against 1.5%, with the SRAM clocks gated, and the decoder draws
       114.6 mW in all, 60.2 mW of it in its SRAMs (estimates on the
       typical-only SRAM views).
   * - S1
     - An egress reset lost packets that had already moved into the
       asynchronous FIFO. A result lay wholly in the FIFO, and its reorder
       storage had been released.
     - high
     - Storage, response entries and credits are released only when the last
       beat of the packet has been accepted on ``eg_*``. After an egress reset
       the packetizer restarts from the oldest packet not yet accepted.
       Interface, *An egress reset alone*.
     - ``test=egress_reset``, with a result wholly in the FIFO and three of
       its beats accepted.
   * - S2
     - After a core reset in mid-codeword, the conditioner packed the later
       codewords out of alignment.
     - high
     - ``tlast`` marks the end of a burst, at which a codeword ends. After a
       core reset each stream discards data beats up to and including its
       first ``tlast``, while configuration beats still execute. Interface,
       *Ingress streams* and *A core reset alone*.
     - ``test=cut_codeword``, with the demapper streams running through the
       reset and configuration beats inside the discarded stretch. The
       conditioner bench's ``test=reset``.
   * - S3
     - A core reset withdrew an offered egress beat and cleared the state that
       was needed to close the open packet.
     - high
     - The egress output register and the open-packet flag are reset by the
       egress reset only. The offered beat is held until it is accepted, and
       an abort beat (``eg_tuser`` 3, ``eg_tlast`` 1) then closes the packet.
       Interface, *A core reset alone* and *Egress packets*.
     - ``test=core_reset``, with a result beat held on offer and
       ``eg_tready`` low while the reset acts.
   * - S4
     - The reset sweep set every reliability scale to zero, which erased the
       first frame.
     - medium
     - While a minislot's frame count is 0, a scale of 1.0 (64) is used. A
       mean of 0 with a nonzero count gives the largest scale (255).
       Interface, *Pilot tracking*.
     - ``test=pilots`` and the conditioner bench's ``test=pilot``, data
       before the first pilot of a minislot.
   * - S5
     - The top's IR drop analysis had no load for the partitions that its M7
       straps supply.
     - medium
     - The top's analysis loads each partition's M6 supply pins with the total
       power from that partition's own drop analysis, SRAM additions included,
       and the M7 straps are sized for that within 1.0%. Plan, section
       *Power plan*.
     - The sign-off IR check at the top, which loads each partition with the
       power of its own sign-off run (550.3 mW for the block, 545.3 mW of it
       in the partitions and SRAMs). It passed at 0.83% against 1.0% in the
       top's first whole run (estimate, see the run record *First full
       pass*).
   * - R1
     - With check messages of up to 127, a posterior saturated at 127 could
       lose its sign in Q = P - R. In the model, a long codeword with ten
       errors in the last two parity columns and an LLR gain of 2.0 was
       corrected by the first iteration and ended with 15,498 wrong bits after
       ten. At a gain of 2.75, three of six long codewords failed.
     - high
     - Each edge's magnitude is held to 63 before the minimum search, so no
       message exceeds 63 and a saturated posterior keeps its sign. With the
       limit, every codeword of the same sweep decodes. Interface,
       *Decoding*.
     - The model bench's saturated case, which expects every bit corrected,
       and the decoder bench against the model.

Final RTL drop
--------------

The final revision's drop (decoder statistics and statistics packets,
interface note, section *Final revision*) was reviewed by a reader who had
only the requirements and the drop's specification. Findings F1 to F9 are
that reading. Three rested on facts that the interface note did not state,
and those facts are now in its base part. Runs are those of the final
revision's benches (``make final-bench``), where every new check was seen to
fail on a fault put into a copy of the patched RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Four decoders at 2,136 cycles a short codeword give 2,124 Mbit/s of
       information bits, under 2,228.
     - none
     - The target counts coded bits (1,120 a short codeword), as the plan
       states, which gives 2,541 Mbit/s. The interface note now says so, and
       the drop's spacing of short codewords is 503 ns.
     - ``test=workload``, which now fails under 2,228 Mbit/s. A fault that
       held each decoder 320 cycles longer gave 2,222 and failed.
   * - F2
     - At the iteration limit, U_t can be 0 while a posterior changed sign in
       the last iteration, so "U_t is 0 only if the last iteration converged"
       is false.
     - low
     - The sentence is replaced: U_t can be 0 without convergence, which
       header bit 15 gives.
     - The decoder bench's ``test=statistics``, a codeword at limit 3 with
       U_3 = 0 and no convergence.
   * - F3
     - The grant order was not stated. A long codeword passed over by short
       ones could find no reorder buffer with room and never be granted.
     - medium
     - The interface note now states that grants leave in sequence order and
       that younger codewords wait behind an older one, as the top already
       does.
     - ``test=ordering``, a long codeword after 104 short ones with the
       egress held, then four short ones.
   * - F4
     - A statistics packet sent again after an egress reset repeats the result
       header, whose store was not stated.
     - low
     - The sequence table keeps the entry until the statistics packet's last
       beat is accepted. The interface note says so.
     - ``test=egress_reset``, third reset. A fault that released the entry
       with the result stalled that run.
   * - F5
     - An egress reset at the edge that accepts a result's last beat left it
       open whether the result is sent again. The completed count also took
       the asynchronously asserted reset straight into its enable.
     - medium
     - A beat counts only if ``egress_rst_n`` is 1 at the accepting edge. The
       acceptance is decided in one flop ahead of the count.
     - ``test=egress_reset``, a sweep of twelve resets from 1 ns before to
       1.4 ns after the accepting edge.
   * - F6
     - "An access in the first cycle after a reset ends is taken as in any
       other cycle" contradicts the ingress sweep and the egress refill.
     - medium
     - Each port's first accepting edge after each reset is stated: chain
       beats from the third edge, ``in*_tready`` at the 259th, ``eg_tvalid``
       not before the 16th egress edge.
     - Exact-edge checks in the ingress drivers and the egress monitor, in
       every top run, and the decoder bench's ``test=reset``.
   * - F7
     - Bits 7 to 4 of top register 0x000 were undefined between the release
       of a result and that of its statistics.
     - medium
     - The register table now defines them: a decoder is holding until its
       statistics packet's last beat is accepted.
     - ``test=config``, a read while a statistics header is held.
   * - F8
     - The list of replaced statements missed the result's beats on the
       chain and the order of results and responses, and it named an
       undefined packet log.
     - low
     - Both statements are in the list, and the term is gone.
     - The decoder bench (data, two statistics beats and status in every run)
       and ``test=backpressure``.
   * - F9
     - A result's last beat accepted during a core reset was not covered.
     - low
     - The wording is "accepted before or during the reset".
     - ``test=core_reset``, third reset.
   * - G1
     - The top's pin placer chose the clock, reset, scan and egress pins from
       the partitions' views. With the 784-row decoder's view, 167 of the
       block's 463 pins moved against release 1.0, whose pins chip
       integration already holds.
     - high
     - The top places every pin from a table written from release 1.0's
       floorplan. Plan, section *Floorplan*, and the layout flow note.
     - The frozen check of the top's sign-off run against the floorplan that
       ``make release-reference`` rebuilds from release 1.0.
   * - G2
     - Both levels repaired hold on the ingress. The top padded pins that the
       conditioner had already padded for the top's path, and on the 784-row
       decoders the flat ingress setup at SS fell to -11.55 ps.
     - high
     - The top keeps its ingress port buffers and their nets out of every hold
       repair. Plan, section *Ingress budget*.
     - ``make flat-timing``, which gives the worst ingress setup and hold.
   * - G3
     - A conditioner of 764 rows, which 62% needs, leaves its chain registers
       next to the transfer engine, up to 192 um from their pins, against an
       output budget of 296 ps inside the partition.
     - medium
     - None that routes in release 1.1, which kept 816 rows below the band.
       Release 1.2 adds an output register beside the pins (C1 to C9).
     - Run record *Conditioner floorplan*, sections *Shorter outlines* and
       *Output register stage*, and ``make check-utilization-band``, which
       passes at 62.3% in release 1.2.
   * - C1
     - The plan put the conditioner with the stage at 63.4% of its rows, a
       figure at global route with 0.6 points left under the 64% ceiling for
       hold cells, the reset and clock trees of 497 more flops and any routed
       repair. A routed conditioner above 64% fails the band again.
     - medium
     - The engine rotates whole groups of four LLRs (2,016 fewer cells) and
       the chain register drops its reset. The band is judged on the routed
       layout only. Plan, section *Chain output stage*.
     - ``make check-utilization-band``: 62.3% routed. Run record
       *Conditioner floorplan*, section *Output register stage*.
   * - C2
     - The output registers' region lay in the area between 85 and 113 um
       that every earlier floorplan names as the tightest, and no run had
       shown that the chain register follows the engine or that the routed
       repair on the output nets goes away.
     - medium
     - Pass criteria for an outline in the plan, and a channel between the
       macro stacks that gives the engine one place next to the lowest
       chain pins. The region is inclusive.
     - Run record *Conditioner floorplan*, section *Output register stage*:
       twelve outlines at global route, five routed, with their congestion
       maps.
   * - C3
     - The ingress budget of -31 to 410 ps was measured on the 816-row
       layouts. A 764-row conditioner moves its ingress pins away from the
       block's pins, and the top must bend the wires to them.
     - medium
     - The budget was measured again bit by bit on the new layouts and kept.
       The top's ingress port buffers are set to BUFx6f for the longer wires.
       Plan, section *Ingress budget*.
     - ``make flat-timing``: ingress +14.24 ps setup at SS and +16.92 ps hold
       at FF (base), so the budget holds but the aim of +20 ps is missed and
       stays open. Run record *Flat timing of the block*, section *The
       764-row conditioner*. Release 1.5: **+7.99** / +22.74 ps (base) and
       **+5.01** / +30.68 ps (final revision), under release 1.2's +14.24 and
       +16.51 ps of setup, a listed miss (R15-2; plan, section *Ingress
       budget*).
   * - C4
     - The 764-row conditioner's chain pins start at 109.44 um against the
       decoders' 112.32 um, so all 497 wires of the first hop jog by 2.88 um
       in the channel.
     - low
     - None needed: the top routes the jog inside the 10.4 um channel.
     - The top's routed layout (no router violation) and ``make flat-timing``.
   * - C5
     - With the output registers beside their pins, the first hop into
       ``u_dec0`` loses the wire that padded its hold, and the plan said the
       hop keeps its budgets, which holds for setup only.
     - low
     - The top pads the first hop as it pads the hops between decoders.
       Plan, section *Chain output stage*.
     - ``make flat-timing``, hold at FF.
   * - C6
     - No test checked that every ``cw_out_*`` port is 0 in a reset. The
       conditioner bench's chain monitor is off in reset, so an output
       register without reset would show the last beat and pass.
     - low
     - ``tests/cond_reset`` resets the conditioner while the engine has beats
       on the chain and checks every output bit from the first edge of each
       reset.
     - ``make cond-reset-test``, seen failing (3 faults) on a copy whose
       output register has no reset.
   * - C7
     - 994 chain and output flops clocked in every cycle for beats in a few
       percent of the cycles.
     - low
     - The output register has its own clock gate, open while either
       register holds a beat and in reset.
     - ``make check-clock-gating`` (74.2% of the conditioner's flops behind
       a gate) and the conditioner's power in its sign-off run, 79.9 mW on
       the workload with the stage against 80.2 mW without it in release
       1.1.
   * - C8
     - The plan's floorplan sections, the conditioner note and the
       throughput record still described one output register and 816 rows,
       and the plan quoted the planned decoder period instead of the
       measured 2,265 cycles. A notice and a header each leave a cycle later,
       so the loop from notice to header grows by two cycles, and the
       decoder's period by one.
     - low
     - The documents describe the stage, the 764-row outline and the
       measured period.
     - This release's plan, conditioner note and run record *Throughput on
       every code*.
   * - C9
     - Found in the same reading and older than the stage: the top's
       channel stages to ``u_cond`` take the reset one after another, so a
       grant or credit in flight could reach the conditioner after a core
       reset of one edge had released it, giving 9 credits against the
       response queue's 8 entries.
     - medium
     - A minimum length of ``core_rst_n`` in core clock edges. Interface
       note, section *Clocks, resets and modes*.
     - The top bench's resets last 20 to 80 cycles. A shorter reset is out
       of the specification and is not run.

Egress side through the resets
------------------------------

The plan of release 1.3's egress reset change (plan, section *Egress side
through the resets*) was read before its RTL was committed by a reviewer who had no part in it and
had the requirements, the specification, the plan of the change and release
1.2's RTL of the top's reset and egress path. The reviewer worked each reset's
edges through both clock domains. Findings R13-1 to R13-6 are that reading.
Runs are those of the top bench (``make mend-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R13-1
     - In the base revision the completed-packet count took
       ``accept && eg_tlast && current`` straight into its clock gate, and
       ``accept`` holds the asynchronously asserted egress reset. A reset
       inside the window of the edge that takes a last beat could step some
       of the twelve count bits and not others, and the core side then
       rewound to a wrong packet and released entries of packets never
       accepted. The count outlives the egress reset.
     - high
     - Acceptance of a last beat is decided in one flop (``last_accepted``),
       and a second flop (``count_last``) opens the count's gate an edge
       later. The final revision already had the first flop (F5) and takes
       the second one. Neither is cleared by an egress reset.
     - ``test=reset_phases``, egress resets stepped across the egress period
       in 5 ps steps, with every packet checked once and in order. The
       window check on the output register in the same run.
   * - R13-2
     - The acceptance decision is made inside the top, a reset-tree delay
       after the ``egress_rst_n`` pin, against the clock's own insertion
       delay. The window around the pin edge within which a last beat may
       count either way is therefore offset by their difference, which no
       constraint bounds.
     - medium
     - The acceptance is decided from ``egress_rst_n`` at the pin, sampled by
       ``u_egress_reset_sample`` and timed as an egress input (R14-2), and
       the egress side stops on the same sample (R15-1).
     - ``test=egress_reset_tree``, with the reset tree's delay modelled and
       resets of 2 and 3 edges, and the setup and hold of that path in
       sign-off.
   * - R13-3
     - The plan said every word that ``fifo_available`` shows holds a whole
       beat. A core reset inside the window of the first ``core_clk`` edge
       can leave the packetizer's output register partly cleared and still
       write it at the next edge.
     - low
     - The argument now covers that write too. It becomes readable no
       earlier than the pointer jump, which comes after the read side has
       stopped (R14-3).
     - The plan's argument. ``test=reset_phases`` steps the fall across
       ``core_clk`` edges as well.
   * - R13-4
     - The plan's costs said loading stops one edge later than in release
       1.2. It stops two edges later (from e3, against none after the fall).
     - low
     - Corrected.
     - Plan, section *Egress side through the resets*.
   * - R13-5
     - The plan did not say whether the two new synchronizer flops are
       scanned.
     - low
     - They are scan flops and go into chain 62 of ``egress_clk``, as every
       other ``bit_sync`` does. Only the flops of ``reset_sync`` stay off the
       chains.
     - ``make sim-checks`` (scan shift through every chain and the count of
       flops off the chains).
   * - R13-6
     - The interface gave no minimum width for ``egress_rst_n``. A pulse
       shorter than a clear pin's minimum width could reset one of its two
       synchronizers and not the other.
     - low
     - A minimum length of ``egress_rst_n`` in ``egress_clk`` edges.
       Interface note, section *Clocks, resets and modes*.
     - A bench check on every egress reset of every top run, seen failing
       with ``+egress_reset_edges=1``.

Resets and the shift mode
-------------------------

Four faults at the resets and in the shift mode were found after release 1.3
by reading the RTL and the constraints against the interface note and by
directed runs. Both revisions were laid out again with the fixes. Each case
has a run of the top bench that fails on the RTL before the fix (``make
mend-bench-before``) and passes after it (``make mend-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - A beat on offer when ``core_rst_n`` falls was taken at the first edge
       of the reset, because the conditioner's ready registers reset
       synchronously and still read 1. The conditioner dropped it, and the
       stream's discard then ran through the next burst.
     - high
     - ``in0_tready`` and ``in1_tready`` are gated with the raw
       ``core_rst_n`` at the top, bounded to 300 ps from pin to pin.
     - ``test=reset_on_offer``, on both streams and with a configuration
       beat.
   * - R14-2
     - An egress reset falling a little before an edge could count a last
       beat that the receiver, seeing the reset at that edge, did not take,
       since the decision used the synchronizer's output, a reset tree after
       the pin. The packet was never sent again. This is R13-2.
     - high
     - The decision uses ``egress_rst_n`` at the pin, sampled by
       ``u_egress_reset_sample`` and timed as an egress input.
     - ``test=egress_reset_tree``, with the reset tree's delay modelled.
   * - R14-3
     - The margin against a stale FIFO word after a core reset rested on the
       skew between the core reset's arrivals at ``u_core_reset`` and
       ``u_core_reset_egress``, which nothing bounded below the four core
       periods of the reset bound. At 1,900 ps of skew an old beat was
       offered again.
     - high
     - After a core reset the write pointer moves only at the fourth edge
       after ``u_core_reset`` releases, later than the read side can still
       load at any skew within the bound.
     - ``test=core_reset_skew``, with the skew modelled at 1,900 and
       2,962 ps.
   * - R14-4
     - Every concurrent assertion was disabled by its reset alone, so
       ``beat_stable`` and, in the final revision, ``confirm_without_packet``
       fired in the shift mode.
     - low
     - Each assertion is also disabled while ``scan_en`` is 1.
     - ``test=shift_mode``.

Egress reset at the pin and the ingress
---------------------------------------

After release 1.4 a directed run found that an egress reset of the interface's
minimum length still lost one packet and sent another twice behind a long
reset tree, and the release 1.4 record showed a lower flat ingress setup than
release 1.2's. Both revisions were laid out again. The egress case has runs of
the top bench that fail on the RTL before the fix (``make pin-bench-before``,
``make final-pin-bench-before``) and pass after it (``make mend-bench``,
``make final-mend-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R15-1
     - With the reset tree at 2,758 ps and ``egress_rst_n`` low for two
       egress edges, the output register treated the beat on offer at the
       first low edge as taken, loaded the next packet and offered it after
       the pin had risen, before ``u_egress_reset`` asserted. The receiver
       took the later packet and not the earlier one, the completed count
       counted one packet, and the rewind sent the later packet twice and the
       earlier one never. This is what remained of R13-2.
     - high
     - The egress side stops on ``u_egress_reset_sample``, two edges after the
       pin: ``eg_tvalid`` is gated with the sample, and from the edge at which
       it shows the fall the handshake, the FIFO loads and the clear follow
       it, held until ``u_egress_reset`` has asserted.
     - ``test=egress_reset_tree`` with the tree at 2,962 ps and resets of 2
       and 3 edges, in both revisions.
   * - R15-2
     - Flat ingress setup at SS fell from +14.24 ps (release 1.2) to
       +9.45 ps in the base and from +16.51 to +10.70 ps in the final
       revision with release 1.4's new top layouts, and no record named the
       cause.
     - medium
     - Not restored: release 1.5 gives +7.99 ps (base) and +5.01 ps (final
       revision), a listed miss. Measured bit by bit, the top's part of the
       ingress paths (port to ``u_cond``'s pin) was 32 to 42 ps in the
       layouts measured, port buffers halfway along their wires did not
       shorten it, and port buffers at their pins or of BUFx12f did not raise
       the top's own ingress slack at global route. The figure moves with the clock: the
       arrival at ``u_cond``'s pin, which the tree builder balances within its
       skew limit, and the late arrival of the register from which the input
       budget counts. A buffer before ``u_cond``'s clock pin gave the base
       +41.04 ps but left the final revision's top short of hold at
       ``u_cond``'s pins, so it was not kept.
     - ``make flat-timing`` in both revisions (run record *Release 1.5*;
       plan, section *Ingress budget*).
   * - R15-3
     - ``egress_rst_n``'s bound to its synchronizers counts from the input
       delay that release 1.4 gave the pin, at the egress registers' mean
       clock arrival, so once the tree is built the wire has about 1.3 ns,
       not the four core periods that the constraints' comment gives. Repair
       had strung small buffers along it (about 1.9 ns), which repair after
       the tree took back in release 1.4 but not in a trial layout of this
       RTL (-496 ps at global route).
     - medium
     - The flow lays the wire as a chain of BUFx12f repeaters at most 80 um
       apart, along the south channel and up to the synchronizers, and keeps
       it. The constraints' comment says what the bound counts from.
     - Sign-off's ``slack`` on the reset paths.
   * - R15-4
     - Hold repair after the tree padded the output side of the ready gates
       and turned the port buffer of ``in0_tready`` into a delay cell, which
       put 125 ps on the 300 ps path from ``core_rst_n`` (+11.77 ps left).
     - low
     - The gates, their output nets and the port buffers are kept from
       placement on, so the hold cells go on the conditioner's side.
     - Flat timing in the shift mode, whose worst setup path this was.
   * - R15-5
     - In the final revision's top, sign-off found two in0 bits 1.3 and
       0.6 ps short of hold at ``u_cond``'s pins. The top's own timing counts
       the ports' minimum input delay from its own registers' mean clock
       arrival, which each layout gives anew, while the ingress port buffers
       are kept out of hold repair.
     - medium
     - Both ECO rounds swap the port buffer of each ingress port with less
       than 8 ps of hold on the extracted wires for a slower cell (the RVT
       BUFx6f, then BUFx4f and BUFx3).
     - Sign-off's ``slack`` of both tops; flat ingress hold (+22.74 and
       +30.68 ps).

