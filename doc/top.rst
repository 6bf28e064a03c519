Top micro-architecture
======================

The top ``ibanda`` instantiates the conditioner ``u_cond``, the four decoders
``u_dec0`` to ``u_dec3`` with ``dec_id`` tied to 0 to 3, the top's own logic
``u_logic`` and four register stages of the grant and credit wires. The
codeword chain runs from ``u_cond`` through the decoders into ``u_logic``, and
so does the decision chain, whose input at ``u_dec0`` is tied idle. The
partitions take the raw ``core_rst_n``. ``u_logic`` and its four SRAMs are
placed at the east end, and its own scan outputs (bits 62 to 58) are tied to 0
until the chains are stitched after placement.

.. list-table::
   :header-rows: 1

   * - instance in ``u_logic``
     - module
     - content
   * - ``u_reset``
     - ``top_reset_ctrl``
     - four reset synchronizers and the settle windows
   * - ``u_chain_rx``
     - ``top_chain_rx``
     - boundary registers of both chains and the beat decode
   * - ``u_dispatch``
     - ``top_dispatch``
     - queue of ready slots, sequence numbers, decoder choice, grant register
   * - ``u_seq_table``
     - ``top_seq_table``
     - decoder and status of every result in flight
   * - ``g_reorder[0..3].u_reorder``
     - ``top_reorder``
     - one ring of reservations in one ``sram_256x128`` per decoder
   * - ``u_response_queue``
     - ``top_response_queue``
     - eight configuration responses
   * - ``u_registers``
     - ``top_registers``
     - the top's configuration registers and their read responses
   * - ``u_packetizer``
     - ``top_packetizer``
     - packet order, beat pipeline, packet log, release and rewind
   * - ``u_egress_fifo``
     - ``top_egress_fifo``
     - 16 beats from ``core_clk`` to ``egress_clk``
   * - ``u_egress_out``
     - ``top_egress_out``
     - the ``eg_*`` register, the abort beat and the count of completed packets

Chain receivers
---------------

Every chain input of ``u_logic`` is registered before any decode. Of the
codeword chain we keep only beats with ``cw_dest`` = 4 and only the 45 payload
bits that any of them uses. Of the decision chain we keep every beat.

.. list-table::
   :header-rows: 1

   * - chain and type
     - taken by
   * - ``cw`` 2, configuration write
     - ``u_registers``
   * - ``cw`` 3, configuration read
     - ``u_registers``, which pushes its response at once
   * - ``cw`` 4, conditioner response
     - ``u_response_queue``
   * - ``cw`` 5, slot ready
     - ``u_dispatch``
   * - ``hd`` 0, result data
     - the reorder buffer of ``hd_src``
   * - ``hd`` 1, result status
     - ``u_dispatch`` (decoder idle), ``u_seq_table`` and the reorder buffer
   * - ``hd`` 2, response
     - ``u_response_queue``
   * - ``hd`` 3, statistics
     - dropped in this revision

Dispatch
--------

A slot-ready notice is queued with its slot and code. The conditioner has four
slots, so the queue holds four. The conditioner sends the notices in completion
order, stream 0 first when both streams complete in one cycle, and the queue
hands out sequence numbers in that order. Grants therefore leave in sequence
order, and the grant carries the count of grants so far, modulo 256.

The head of the queue is granted to the lowest-numbered decoder that is idle
and whose reorder buffer has room for the head's code. A decoder is busy from
its grant to its next status beat. Each reorder buffer registers three room
flags every cycle, one per code.

.. list-table::
   :header-rows: 1

   * - code
     - result words
     - reserved words
     - room while used words are at most
   * - short (and code 3)
     - 7
     - 9
     - 247
   * - medium
     - 40
     - 42
     - 214
   * - long
     - 113
     - 115
     - 141

The grant register drives the channel and also updates the reorder buffer and
the sequence table one cycle after the decision. Its decoder is busy by then,
so the flags that are one or two cycles stale can only understate the room of
the other decoders.

Sequence table
--------------

The table has 128 entries, indexed by the low seven bits of the sequence
number. A decoder's buffer holds at most 256 / 9 = 28 reservations, so at most
112 results are reserved, and four more slots can wait for a grant. With 116
numbers in flight an index is never reused before its result is released.

An entry holds the decoder (written from the grant register), a done bit and
bits 16 to 8 of the result header (both written by the status beat, indexed by
its sequence number). The release of a result clears its done bit, so a done
bit is only ever set for a result that is complete and still held. The
packetizer reads the entry of its next sequence number through a register that
also holds the index, and uses it only when the index matches.

Reorder buffers
---------------

Each buffer is a ring of 256 words with nine-bit pointers.

.. list-table::
   :header-rows: 1

   * - pointer
     - moves
   * - ``alloc_ptr``
     - by the reserved words at a grant
   * - ``write_ptr``
     - set to ``alloc_ptr`` at a grant, then one word per data beat
   * - ``done_ptr``
     - set to ``alloc_ptr`` by the status beat
   * - ``send_ptr``
     - one word per read, three at the last word of a result
   * - ``release_ptr``
     - by the reserved words when the result's packet is complete

A decoder writes one result at a time, so its results lie in the ring in grant
order, which is also their sequence order. The data beat is written in the cycle
after it arrives. It can never wait, so it takes the port, and a read of the
packetizer in that cycle is refused and offered again in the next one. Read data
is taken in the cycle after the read. Note that a decoder that sends a long
result alone on the chain writes every cycle and holds off the reads of its own
buffer for up to 113 cycles. The results of the other buffers are behind it in
sequence order anyway, and the egress has ample rate to catch up. A buffer holds
a result (top register 0x000, bits 7 to 4) while ``done_ptr`` differs from
``release_ptr``.

Packetizer
----------

Between packets the packetizer starts a response if one is waiting, and
otherwise the result of its next sequence number once that result's status
has arrived. A packet starts only while the packet log has room and the FIFO
used count is at most 12. Each packet is written whole into the FIFO, so a
response never stands inside a result.

A result is a header beat, built from the table entry and the sequence number,
and its data words in order. The words of a result are read one a cycle and
pass a three-stage beat pipeline: issue (SRAM read), read data, FIFO write
register. In the last word, the bits past k (72, 48 or 64 bits are kept) are
cleared, because the decoders do not have to clear them. The used count that
the packetizer sees trails the FIFO by up to four beats, so the limit of 12 in
16 entries never lets a write find the FIFO full.

The packet log has 32 entries, one for every packet written into the FIFO
whose last beat has not been accepted on ``eg_*``. An entry says whether the
packet was a response, or else its decoder and code. When the count of
completed packets from the egress side moves on, the oldest entry is released,
one a cycle, through a register:

* a result releases its reserved words and its table entry, and counts in top
  register 0x001;
* a response releases its queue entry and returns one read credit.

Response queue
--------------

The queue has eight entries, one for each read credit of the conditioner. A
configuration read of the top and a conditioner response come from the
codeword chain and a decoder response from the decision chain, so two pushes
can meet in a cycle. The codeword chain's response then takes the first
entry. The queue has a send pointer and a release pointer, and an entry is
free only after its release.

Registers
---------

The top decodes all nine bits of ``cw_addr``. Offsets 0x000 to 0x002 are the
top's registers, and every other offset reads 0 with the error flag. Register
0x001 counts a result when its packet is released, so a result that is sent
again after an egress reset counts once.

Egress FIFO and output
----------------------

The FIFO holds 16 beats of 131 bits (data, ``tlast`` and ``tuser``) in flops
written on ``core_clk``. Both pointers are five-bit Gray counts that cross
through ``bit_sync``. The read side sees a beat two or three ``egress_clk``
cycles after its write, and the write side sees a read after about four
``core_clk`` cycles, so a round trip takes about 7 ns, or six beats of the
egress at one beat every 1.25 ns. The write side may run 12 beats ahead, twice
that, so ``eg_*`` is never starved while results are waiting. The decoders
together fill far below the egress rate.

The read side takes the beat at its read pointer into the output register
whenever that register is free. ``eg_tready`` goes only to the load enable of
that register, the read pointer and the completed count, within the 625 ps that
the port's input delay leaves. Every beat whose ``tlast`` is accepted increments
a six-bit Gray count of completed packets, which is synchronized into
``core_clk`` for the release logic. The count leaves out beats that were already
in the output register when the core side reset, and abort beats.

Resets
------

``u_reset`` synchronizes each reset twice, once into each clock, and samples
``egress_rst_n`` once more as an input of ``egress_clk``.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - reset
     - clock
     - clears
   * - ``u_core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - all of the core side, the channel stages
   * - ``u_egress_reset``
     - ``egress_rst_n``
     - ``egress_clk``
     - with ``u_egress_reset_sample``, the egress stop: the output register,
       the open-packet flag, the FIFO loads
   * - ``u_core_reset_egress``
     - ``core_rst_n``
     - ``egress_clk``
     - through two more flops (``u_core_reset_egress_hold``): the read
       pointer, the completed count, the choice of the output register's load
   * - ``u_egress_reset_core``
     - ``egress_rst_n``
     - ``core_clk``
     - the write pointer, rewinds the packetizer
   * - ``u_egress_reset_sample``
     - ``egress_rst_n``
     - ``egress_clk``
     - nothing itself: a two-flop ``bit_sync`` whose first stage takes the
       pin's level at each edge, for the acceptance of a last beat and for the
       egress stop

A reset moves a Gray pointer or count by more than one step, so the side that
reads it waits until its synchronizer holds the new value. Each side holds its
FIFO pointer at zero while either reset is asserted and for a settle window
after both are released: 15 ``core_clk`` cycles (11.1 ns) on the write side
and 7 ``egress_clk`` cycles (8.75 ns) on the read side. After a core reset the
write side moves its pointer to zero only from the fourth edge of its window. The slowest settle is
one cycle of the writing clock plus three of the reading clock, 4.5 ns in the
worse direction. The release logic uses the completed count 15 cycles after a
core reset.

The egress side stops on ``egress_rst_n`` as ``u_egress_reset_sample`` shows
it, two edges after the pin, and not only on ``u_egress_reset``, which the raw
reset reaches a reset tree after the pin. ``eg_tvalid`` is the output
register's valid bit gated with that sample, so nothing is offered from the
edge after the sample falls. From the edge at which the sample shows the fall,
the egress stop holds the output register, the open-packet, cut and current
flags and ``eg_tdata`` clear, takes no beat as accepted and takes the FIFO read
port off. A flag (``stopped``) holds the stop from the sampled fall until
``u_egress_reset`` has asserted, so that a late synchronizer can not clear a
beat that was offered after the rise at the pin. The beats loaded at the first
two edges at which the pin is 0 are offered only at those edges, where the
interface's minimum reset holds the pin at 0. The core reset reaches the
egress side through ``u_core_reset_egress`` and two more flops, so it changes
the output register's load only just after an ``egress_clk`` edge, and the
FIFO words carry no reset. After a core reset the write pointer keeps its
value until the fourth ``core_clk`` edge after ``u_core_reset`` releases, so
the read side has stopped before it can see the pointer move (plan, section
*Egress side through the resets*). The completed count steps two edges after a
last beat was accepted, when ``u_egress_reset_sample`` shows that
``egress_rst_n`` was 1 at the pin at that edge.

A core reset alone:

* clears the core side: slots queue, sequence numbers, table, reorder
  buffers, response queue and credits;
* leaves a beat in the output register offered until it is accepted, and then
  closes a packet that is still open with one abort beat (``eg_tuser`` = 3,
  ``eg_tlast`` = 1, data 0), which is also sent at once if the packet is open
  and the register is empty;
* loads whole beats from the FIFO at the first two egress edges after the
  reset falls, and nothing from the third edge until the core side is out of
  reset and both settle windows have passed.

An egress reset alone:

* stops the egress side from the third ``egress_clk`` edge after the fall at
  the pin (e3), whatever the reset tree's delay, and clears the output
  register and the open-packet flag there;
* empties the FIFO from both sides and leaves a rewind pending in the
  packetizer;
* keeps the completed count, so packets accepted before the reset are still
  released.

The rewind is taken once the write side is ready again, the completed count
has caught up and the release register is empty. The packetizer then moves its
sequence number, the four send pointers and the response send pointer back to
their release points and drops the unreleased entries of the packet log. The
oldest packet whose last beat was not accepted, and every later one, is then
sent again from its start.

Channel pipeline
----------------

The grant (13 bits) and ``credit_return`` leave ``u_logic`` from registers and
pass four ``channel_stage`` instances (``g_channel[0..3].u_stage``), about one
every 250 um of the 800 um to ``u_cond``, which registers them again at its
edge. Stage 0 is placed at the east end. The stages reset from the top's own
core synchronizer.

Checks
------

Concurrent assertions in the RTL cover these rules. Each is disabled in its
module's reset and while ``scan_en`` is 1, because in the shift mode every
clock gate is open and the registers load in every cycle.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - rule
   * - ``valid_held``, ``beat_stable``
     - ``top_egress_out``
     - ``eg_tvalid`` is never withdrawn and the beat never changes before it is
       accepted, outside an egress reset (disabled by the egress stop, which
       takes in the sampled pin and the synchronizer)
   * - ``fifo_overflow``, ``fifo_underflow``
     - ``top_egress_fifo``
     - no write into a full FIFO, no read of an empty one
   * - ``ring_overflow``, ``write_outside_reservation``
     - ``top_reorder``
     - reservations fit the ring, and data beats land inside them
   * - ``queue_overflow``
     - ``top_response_queue``
     - never more than eight responses held
   * - ``pending_overflow``
     - ``top_dispatch``
     - never more than four ready slots
   * - ``release_before_complete``
     - ``top_seq_table``
     - a status beat finds its entry released
   * - ``confirm_without_packet``
     - ``top_packetizer``
     - a completed packet always has a log entry

Unit benches
------------

The benches in ``tests/top_logic/`` drive ``u_logic``'s modules from their
ports. Both run in Verilator and in the four-state simulator.

* ``top_logic_tb`` plays the conditioner and four decoders around ``top_logic``.
  It checks grants (slot, sequence number, idle decoder, room), results in
  sequence order word for word with the last word masked, responses in request
  order for each target, credits only after acceptance, and the top registers.
  It runs dispatch with two slots waiting together, eight responses with
  ``eg_tready`` low, a long result written into a buffer in the cycles in which
  the short result ahead of it is released, 150 mixed results, two egress resets
  in mid-packet, two core resets in mid-packet (one with ``eg_tready`` low) and
  overlapping resets.
* ``egress_fifo_tb`` drives the FIFO, the output stage and the reset
  controller with numbered beats through 60 random resets of either side, of
  both and overlapping, at any phase and from 100 ps to 20 ns long.

.. list-table::
   :header-rows: 1

   * - bench
     - seeds
     - result in each simulator
     - events per run
   * - ``top_logic_tb``
     - 1 to 4
     - BENCH PASS
     - 2 abort beats, 2 results sent again, 6 + 2 + 150 + 80 + 90 results
   * - ``egress_fifo_tb``
     - 1 to 4
     - BENCH PASS
     - 870 to 1,153 beats, 6 to 12 abort beats

We checked that the benches fail on faulty RTL. Thirteen edits were each run
with seeds 1 to 4 in both benches: no rewind of the sequence number, no abort
beat, credit at send, read winning over the write, no last-word mask, room
ignored at dispatch, no settle window on the write side, none on the read
side, completions counted for stale beats, the held beat dropped at a core
reset, release at send, the read port left on during a reset, and the cut flag
never cleared. Every edit failed in at least one bench with every seed, except
the read port left on during a reset. Only ``egress_fifo_tb`` catches that
one, in three of the four seeds.

Size and timing
---------------

A trial synthesis of ``top_logic`` (runs ``build/top_rtl/synth`` and
``synth_speed``) against the SS libraries of the three thresholds, with the
setup uncertainties and the 5% derate, gave these figures.
The wires are estimated, and the SRAM is a timing view of the typical corner.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - area (um2)
     - core_clk
   * - balanced, 740.7 ps
     - 12,556
     - 5,142
     - 7,808
     - met, worst slack 3 ps (grant register to ``alloc_ptr``)
   * - speed
     - 13,020
     - 5,142
     - 7,874
     - reaches 496 ps

The balanced build stops adding speed once the clock is met, so its small
slack is on plain adders. The speed build shows about 240 ps of margin at
740.7 ps. The worst ``egress_clk`` path, from ``eg_tready`` to the enable of
the output data's clock gate, has 235 ps of slack in the balanced build.

The top's own logic is less than half of the 28,000 cells of the plan. The FIFO
storage (2,096 flops) and the sequence table (1,536) are most of its
registers. Of the 5,142 registers, 174 run on ``egress_clk``. Leaving out the
eight synchronizer flops and adding the 56 of the channel stages, the four
``core_clk`` chains get about 1,255 flops each and the ``egress_clk`` chain
170, so the final drop's 8% still fits the limit of 1,500.

Final revision
--------------

In the final revision every result is followed directly by its statistics
packet (*Ibanda-LDPC interface*, section Final revision). The changes are in
the patch ``eco/final.patch``, and the ports of ``u_logic`` stay as they
are.

* ``u_chain_rx`` passes statistics beats (``hd`` 3) to the reorder buffer of
  ``hd_src`` like data beats, so the two words land behind the result in the
  two words that every reservation already holds.
* ``top_reorder`` moves its send pointer one word for every read, so the
  statistics packet reads the two words behind the result.
* ``u_packetizer`` marks the statistics packet as next once the last word of
  a result is accepted. While it is marked, no response or result may start.
  Its header repeats the result header from the same sequence-table entry,
  and the sequence number moves on with the statistics header, so both
  packets read one entry.
* The packet log marks statistics entries. A result's entry releases its data
  words and counts in register 0x001, and the statistics entry releases the
  two statistics words and the table entry.
* A release register remembers that the oldest unreleased packet is a
  statistics packet. After an egress reset the rewind then starts with that
  statistics packet, not with its result, which was already taken.
* A buffer's ``release_ptr`` reaches ``done_ptr`` only when the statistics
  words are released, so the holding bit of register 0x000 stays set between
  the two release steps.
* ``u_egress_out`` decides in one flop whether a last beat was accepted and
  steps the completed count from that flop a cycle later. The egress reset
  asserts at any time and the count outlives it, so with the reset in the
  count's enable, a reset edge close to the clock edge could step some bits
  of the count and not others. The extra cycle is far inside the 15-cycle
  settle window that the rewind waits for.
* The statistics packet opens the same clock gates as a result. Its issue is
  in the enables of the log, log pointer and send gates, and the gate of
  ``release_seq`` opens when a statistics entry is confirmed. The log's
  statistics marks sit behind the log gate with the other log fields, and
  the completed count's gate opens on the acceptance flop.

A trial synthesis of the top with the partitions as black boxes, run with
``make synth-ibanda`` on the base sources of main 9e3fada and on a copy of
that tree with the patch applied, gave 12,406 and 12,467 standard cells, and
5,201 and 5,238 registers. Of the 37 new registers 36 are on ``core_clk``,
about nine more for each of the four chains, and one (the acceptance flop)
is on ``egress_clk``. Both netlists have 197 clock gates, and 34 of the new
registers are behind them. The other three are single flops, and two of them
load in every cycle. The clock gating check passes on both, and ``make
equiv-ibanda`` proves the final netlist equivalent to the patched RTL. The
worst slack of the layout estimate was 3.0 ps and 3.4 ps. The final
revision's worst path there runs from the log's read pointer to
``release_need``, which now also selects on the oldest entry's statistics
mark.

The unit benches in ``tests/top_logic/`` play decoders of the base revision
and were not changed. They do not run against the final revision.
