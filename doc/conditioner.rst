Conditioner micro-architecture
==============================

The conditioner ``llr_cond`` takes the two demapper streams, applies each
minislot's profile and pilot reliability to the LLRs, packs the kept LLRs into
four codeword slots and sends each granted codeword east on the codeword chain,
folded into sub-blocks. It also executes the configuration beats of stream 0.
Its ports, registers and reset rules are those of the interface note
(*Ibanda-LDPC interface*), and this note describes how they are met.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - content
   * - ``u_reset_sync``
     - ``reset_sync``
     - the partition's reset synchronizer
   * - ``u_ingress0``, ``u_ingress1``
     - ``cond_ingress``
     - edge registers and a four-entry skid buffer per stream
   * - ``u_stream0``, ``u_stream1``
     - ``cond_stream``
     - issue, profile table, pilot history, reliability map, pilot update,
       rescale and the item queue of one stream
   * - ``u_packer0``, ``u_packer1``
     - ``cond_packer``
     - codeword framing and packing into 128-bit words
   * - ``u_slots``
     - ``cond_slots``
     - the sixteen slot macros, slot states and the slot-ready notices
   * - ``u_transfer``
     - ``cond_transfer``
     - grant queue, column gather, fold and sub-block beats
   * - ``u_config``
     - ``cond_config``
     - configuration executor, registers, read credits

The chain and output registers, the sweep counter and the input registers of
the grant and credit wires sit in ``llr_cond`` itself. Every input is registered
at the partition edge and every output comes from a register. ``scan_out`` is
tied to 0 until the chains are stitched after placement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
     - use
   * - ``sram_256x128``
     - 16
     - ``u_slots.g_slot[s].g_macro[q].u_sram``
     - slot s, words 4r + q of its codeword at address r
   * - ``sram_256x128``
     - 2
     - ``u_stream*.u_history``
     - eight 16-bit pilot powers per minislot, frame slot k in bits 16k+15 to 16k
   * - ``sram_256x32``
     - 2
     - ``u_stream*.u_map``
     - map entry per minislot, in the layout of registers 0x200 to 0x3FF
   * - ``sram_256x32``
     - 2
     - ``u_stream*.u_profile``
     - profile entry per minislot, all 32 bits as written

Every macro is behind its wrapper, which gates the macro clock with the chip
enable. The macro inputs come from registers, through one multiplexer for the
slot macros. The register banks with an enable and no reset (skid buffers,
item queues, column buffer) have no clock gate in the RTL and are left to the
clock gating of synthesis. Synthesis gates no register that resets
synchronously, so the few such banks with an enable (sweep count, slot flags,
pilot step, reference exponents and completion counts) have their own
``clock_gate`` in the RTL, opened in reset too.

Stream pipeline
---------------

Both streams have the same pipeline. Stream 0 also passes its configuration
beats to ``u_config``.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - edge
     - ``in*_tdata``, ``tvalid`` and ``tlast`` are registered every cycle,
       together with the ``tready`` of that cycle
   * - skid buffer
     - four entries. ``tready`` for the next cycle is set when the entries in
       use after this cycle plus the current ``tready`` are fewer than four.
   * - issue
     - one beat a cycle: its profile and map reads, or its pilot reads, or a
       configuration beat handed to ``u_config``, or a dropped beat
   * - A
     - command registers drive the macros
   * - B
     - read data valid
   * - C
     - profile and map entry registered, the scale chosen (64 while the frame
       state is 0), the number of kept slots, and two partial products of each
       LLR and the scale
   * - D
     - sum of the partial products, arithmetic shift by 6, saturation to
       -127 to 127, zero for an impulse beat
   * - item queue
     - eight items and a registered head: up to four LLRs, their count, the
       code of the beat's minislot and ``tlast``
   * - packer
     - packs the head item into the open codeword of the stream

The kept slots of a part are always its first ones (slot s is kept when
s < b), so compaction needs no multiplexer and only the count is passed on.
The issue stage counts the beats in stages A to D and the stored items, and
issues only while the queue has room for every one of them. The stages
therefore never stall, and the macro read data is taken exactly in the cycle
after the read.

Each memory port of a stream has one user a cycle, chosen at the issue stage
in this order:

#. the sweep after a reset (map and history),
#. the write-back of a pilot update (map and history),
#. a table access by ``u_config`` (profile or map),
#. the next beat of the stream.

Pilot tracking
~~~~~~~~~~~~~~

A pilot beat reads its map entry and history row at issue and goes through
eight steps in one set of registers:

#. issue, reads,
#. map entry and history row registered,
#. the oldest power picked by the low three bits of the frame state, the next
   state and the count gain C[count],
#. S + x - h modulo 2^19,
#. three partial products of S and the 12-bit gain,
#. their sum shifted right by 11 (the mean),
#. leading one p, the three bits below it, and the zero flag,
#. scale from R and ``ref_exp``, write-back of the map entry and of the history
   row with x in place of h.

The frame state below 8 and from 8 up both index the history by its low three
bits, so the slot needs no subtraction. ``ref_exp`` is taken when the pilot
beat issues, so a register write behind the beat cannot change its scale.

The rule that a later beat of the same minislot sees the update is met by
blocking: while a pilot update is in flight, no beat of that stream issues,
and the next one issues in the cycle after the write-back command. Because the
commands of a port pass through one register in order, the next read always
sees the written entry. A pilot beat holds its stream for nine cycles. A map
read by ``u_config`` also waits for a pilot update in flight, so a read on
stream 0 returns the entry after every pilot beat ahead of it. The profile
table is not touched by a pilot update.

Packer
~~~~~~

The packer takes up to four LLRs of the head item a cycle and appends them to
the 16-LLR word being filled. A full word is written to the slot, one macro
write a cycle. A codeword opens with the first LLR that arrives while none is
open, takes a free slot and the code of that LLR's minislot, and keeps a count
of the LLRs still to come. When the count reaches zero the last word is written
with zeros above its last LLR and the codeword completes. Because every code
length is a multiple of four, the completing item never fills more than one
word.

An item whose LLRs straddle two codewords takes two cycles, and an item whose
``tlast`` leaves a codeword open takes one more cycle to close it. A codeword
closed by ``tlast`` is flagged padded. Its unwritten words are not cleared:
the slot records how many words were written and the transfer engine reads the
rest as zero. A configuration beat has no ``tlast`` for the codeword framing.

Slot management
---------------

A slot is free, or held from the cycle its codeword opens until the transfer
engine has sent its last sub-block. Stream 0 takes the lowest free slot and
stream 1 the highest, so the two collide only on the last free slot, which
stream 0 gets. A stream waits in its packer while no slot is free.

At completion the slot records code, stream, padded flag and the number of
written words, and a slot-ready notice is queued. When both streams complete in
one cycle, stream 0's notice is queued first, so its codeword gets the lower
sequence number. Every queued notice holds a slot, so the four-entry notice
queue cannot overflow. Grants are registered at the edge and queued in a
four-entry grant queue, which cannot overflow either.

Since each stream writes only its own slot and the transfer engine reads only a
granted slot, no macro sees two accesses in a cycle.

Transfer engine
---------------

For a granted slot the engine sends the codeword header and then, for each
block column c, gathers the Z LLRs from codeword bit cZ into the column buffer
and sends the column's F sub-blocks (F and L as in the interface note, taken
from the code tables for ``LANES``).

* Gather. Rows floor(cZ/64) to floor((cZ + Z - 1)/64) are read, all four
  macros at once. The 64 LLRs of a row are rotated by cZ mod 64 and each row
  writes two parts of the buffer: entries below 64 - (cZ mod 64) of chunk k
  from row k, and the rest of chunk k from row k + 1. The buffer holds 360
  8-bit entries. Every code's Z is a multiple of four, so cZ mod 64 is too,
  and the rotator moves whole groups of four LLRs (16 positions).
* Fold. Lane j of sub-block f carries buffer entry F x j + f for j < L, and 0
  for the lanes above.

The engine waits for the last buffer write before it sends, so a column takes
its rows, four cycles of read pipeline and F beats. From the header to the last
sub-block a codeword takes rows + columns x (4 + F) cycles when no other beat
is on the chain.

.. list-table::
   :header-rows: 1

   * - code
     - rows read
     - cycles, header to last sub-block
   * - short
     - 35
     - 135
   * - medium
     - 123
     - 354
   * - long
     - 293
     - 743

The cycle counts are those of the bench runs ``same_cycle``, ``pilot`` and
``long``. A long codeword takes about 740 cycles, against about 540 planned,
because gather and send of one column do not overlap. A decoder spends far
longer on the codeword, so this does not limit the block's throughput.

Chain output
------------

The chain has no backpressure, so ``llr_cond`` merges its beats in the output
register with a fixed priority:

#. slot-ready notices (type 5),
#. conditioner responses (type 4),
#. forwarded configuration beats (types 2 and 3),
#. the transfer engine (types 1 and 0).

The transfer engine is last because it alone can wait without holding up a
stream. Notices come first, so that dispatch never waits for a transfer. In a
cycle without a beat every ``cw_out_*`` output is 0.

The merge fills the chain register. The output register copies it in the next
cycle and drives the ``cw_out_*`` ports, so every beat leaves two cycles after
its source offers it. The layout keeps the output register beside the pins and
lets the chain register follow the transfer engine, so the wire between them
has a whole cycle (plan, section *Chain output stage*). The output register has
its own clock gate, open while either register holds a beat and in reset.

Configuration
-------------

``u_config`` takes one configuration beat at a time from the head of stream 0,
and no other beat of stream 0 issues while it works on it, so stream 0 beats
behind a profile write see the new entry and beats ahead of it the old one. A
write to a stream 1 table uses a free cycle of stream 1's port and takes effect
within 16 cycles of its acceptance as long as the beats ahead of it on stream 0
are not held up (by a read waiting for a credit, a packer waiting for a slot, or
a pilot update).

* A read of any target takes one of the 8 credits. The ingress counts reads
  where the port accepts them, in a second counter beside the executor's, and
  ``in0_tready`` falls while the beat accepted in the current cycle could take
  the last credit. At most 8 reads are therefore accepted before a credit
  returns. A credit is added to both counters for every cycle with
  ``credit_return`` = 1.
* Beats to targets 0 to 4 are forwarded on the chain with ``cw_dest`` = target
  and ``cw_addr`` = offset. An offset above 0x1FF does not fit the chain's nine
  bits and is sent as 0x1FF, which no decoder or top register lists, so the
  target still answers it as unlisted.
* Beats to target 8 are executed here. A read returns a type 4 beat to the top.
  Register 0x420 returns the read credits held when the read is executed,
  its own included.
* A read of any other target is answered here with the error flag and the
  requested target. A write to it is ignored.

The completion counters (0x410, 0x411) count in the packer, so a read can
miss any codeword whose last beat is still in its stream's pipeline.

Reset
-----

``core_rst_n`` passes through ``u_reset_sync``. Its output resets every control
register synchronously. The chain register has no reset: the synchronized
reset is low for at least two edges and every source of the merge is idle from
the first, so the chain register is idle from the second, and the output
register, which resets, holds 0 from the first. The wide data registers (skid buffer entries, pipeline
data, item queue, packer word, column buffer) carry no reset, because a valid
bit qualifies each of them. After a reset:

* the slots, queues, packers and the transfer engine are empty, the credits are
  8, ``ref_exp`` is 10 for both streams and the counters are 0,
* the sweep counter writes zero to map and history address 0 to 255 of both
  streams in 256 cycles, with ``in0_tready`` and ``in1_tready`` held at 0,
* each stream drops its data and pilot beats up to and including the first one
  with ``tlast`` = 1, while configuration beats are executed,
* the profile tables keep their contents.

Trial synthesis
---------------

A trial synthesis at the slow corner (RVT cells only, 740.7 ps, 22 ps
uncertainty, 5% late derate, 444 ps on the data ports) gave 34,417 cells, of
which 7,800 are registers, and 30,712 um2 of cell area. By the synthesis
estimate of the layout, the paths inside the partition are within 2 ps of the
clock, the slowest being the partial products of the pilot gain. The paths that
miss, by up to 5 ps, run from the output registers (``in*_tready``,
``cw_out_*``) to their ports under the 444 ps output budget. The worst of them
by the timing of the netlist alone is ``cw_out_last``, 93 ps short, because
synthesis merged its register with the equal slot release register, which also
drives logic inside. Before repair the same netlist misses by up to 125 ps on
the pilot and packer paths. These
figures are estimates before placement. The netlist passes all nine bench runs
in a four-state gate-level simulation.

Bench
-----

``tb/llr_cond_tb.sv`` plays the demappers on both streams and the top (grants,
credit returns, decoders that become idle after each codeword), and checks
every ``cw_out`` beat against the reference model: notices, headers, every
sub-block bit for bit, forwarded beats and responses in order, and zeros in
idle cycles. The runs are selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``loadings``
     - bit loadings 0 to 15 on all parts, surplus parts, codes 0 to 3, impulse
       beats, padded and exactly completed codewords, both streams
   * - ``pilot``
     - the count-0 rule, pilot tracking in frames 1 to 9 by map reads, pilot
       and data of one minislot back to back, ``ref_exp`` at 31 and 0, and
       again after a reset in mid-traffic (maps read 0 after the sweep)
   * - ``long``
     - long codewords on both streams (254 rows of a slot), checked bit for
       bit, and a padded long codeword
   * - ``credits``
     - back-to-back reads with credits withheld: eight admitted, ``in0_tready``
       falls, every beat arrives once and in order after the credits return
   * - ``reset``
     - a reset in mid-codeword with the streams running on, the discard up to
       the first ``tlast``, and beats offered from the first cycle after a
       reset ends
   * - ``same_cycle``
     - both streams complete a codeword in one cycle, stream 0's notice first
   * - ``profile``
     - profile writes between beats of their minislot on stream 0, and a
       stream 1 write seen after the 16-cycle window
   * - ``config``
     - every conditioner register, unlisted offsets, writes to read-only
       registers, and reads and writes of all 16 targets
   * - ``random``
     - mixed traffic, pilots, profile writes and reads on both streams

All nine runs pass under Verilator (``--binary --timing``), in 0.5 s
together, and under the event simulator named in ``tools/README.rst``, in
2.4 s. They also pass from random start states and with other seeds.
Together they reach all but one branch of the partition's RTL (the header beat
is never held back on the chain). In the mutant check of sign-off, run on this
bench alone, they caught 29 of 30 mutants and 19 of 20 in control logic. One
survivor delays the pilot write-back by a cycle, which no port shows except by
timing, and the other writes column buffer entries that are never sent.
