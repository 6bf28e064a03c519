Ibanda-LDPC interface
=====================

Ibanda-LDPC takes two demapper streams of soft bits, conditions them, decodes
each codeword with one of four layered LDPC decoders and returns the decoded
information bits in arrival order. This note specifies what is seen at the
block's ports, at the ports of its two partitions and in its configuration
registers, fully enough to verify the block from its ports. Numbers that the
benches check are given here once.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - every level, all logic but the egress side of the top
   * - ``egress_clk``
     - 1.25 ns (800 MHz), asynchronous to ``core_clk``
     - the read side of the egress FIFO and the ``eg_*`` port

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1. In the
``func`` mode ``scan_en`` is 0.

``core_rst_n`` and ``egress_rst_n`` are active low and asynchronous. Every
level synchronizes each reset it uses with its own synchronizer, whose two
flops alone assert asynchronously. All other registers that hold state reset
synchronously from the synchronizer output, and data registers that a valid bit
qualifies carry no reset. While ``scan_en`` is 1 the synchronizer output is
held inactive. ``core_rst_n`` must stay low for at least 8 rising edges of a
running ``core_clk``, so that the top's channel pipeline to ``u_cond`` (four
stages, which take the reset one after another) is empty before the conditioner
leaves its reset. ``egress_rst_n`` must stay low for at least 2 rising edges of
a running ``egress_clk``, counted as e1 and e2 are in section *Egress through a
reset of one domain*, so that both of its synchronizers see it and so that no
beat that the block offers before it sees the reset can be taken. A synchronizer releases its output at the second rising edge
at which its reset input is 1, or at the third if the input rises within the
setup and hold window of an edge, so a partition takes chain beats from the
third rising edge of ``core_clk`` at which ``core_rst_n`` is 1. Levels leave
reset on their own cycles, so no protocol between levels assumes that its two
ends leave reset together.

A core reset alone
~~~~~~~~~~~~~~~~~~

* Every codeword in flight is dropped: slots, decoders, reorder buffers, the
  sequence table and the response queues are emptied, the sequence number
  restarts at 0 and the conditioner holds 8 read credits again.
* ``in0_tready`` and ``in1_tready`` follow ``core_rst_n`` to 0 through one
  gate, at most 300 ps after its fall at the pins, and stay 0 through the
  reset. They are 0 at every rising edge of ``core_clk`` that comes 300 ps or
  more after the fall, so a beat on offer stays on offer. A beat that
  transfers at an edge within those 300 ps is lost. They rise at the
  259th rising edge of ``core_clk`` at which ``core_rst_n`` is 1, after the
  conditioner's synchronizer (two edges), the sweep of the pilot history and
  the reliability map to zero (256 cycles) and the ready register, so a beat
  that waits on a stream is taken at the 260th edge.
* Each stream then discards data and pilot beats up to and including its first
  beat with ``tlast`` = 1, so that a codeword cut by the reset is never packed
  out of alignment. Configuration beats on stream 0 are still executed in that
  time. The power-on reset starts the same discard.
* The egress side keeps running and behaves as section *Egress through a
  reset of one domain* states.

An egress reset alone
~~~~~~~~~~~~~~~~~~~~~

* The egress output register, the FIFO read pointer and the open-packet flag
  are cleared. The reset is synchronized into the core domain, where it
  empties the FIFO and rewinds the packetizer to the oldest packet whose last
  beat had not been accepted on ``eg_*``. That packet and every later one are
  sent again from their start. Reorder words, response entries and read
  credits are released only when the last beat of their packet has been
  accepted, so nothing that was offered is lost.
* ``eg_tvalid`` stays 0 until both sides are out of reset and the core side has
  rewound. At the nominal clocks it is 0 at the first 14 rising edges of
  ``egress_clk`` at which ``egress_rst_n`` is 1.

Egress through a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat offered on ``eg_*`` is whole: ``eg_tdata``, ``eg_tlast`` and
``eg_tuser`` of one beat exactly as the core side wrote it into the egress FIFO,
or an abort beat (``eg_tuser`` = 3, ``eg_tlast`` = 1, ``eg_tdata`` = 0). A beat
on offer stays on offer, unchanged, until it is accepted. An egress reset may
replace it at e1 or e2 (counted as below) and offers nothing after e2. Packets
leave whole and in order, and a packet cut by a core reset is closed by exactly
one abort beat. This holds at any phase of a reset edge against ``egress_clk``
and ``core_clk``.

Below, e1 is the first rising edge of ``egress_clk`` after the reset input falls
(or rises), e2 the next, and so on. If the input changes within the setup and
hold window of e1, every count is one edge later.

.. list-table::
   :header-rows: 1

   * - event
     - a core reset alone
     - an egress reset alone
   * - loads from the FIFO
     - whole beats written before the fall, at e1 and e2 only
     - at e1 and e2 at most, none from e3 on
   * - output register
     - a beat on offer at e3 stays until accepted, with ``eg_tready`` high at
       once, with ``eg_tready`` low when it rises
     - ``eg_tvalid`` 0 from e2 through the reset, and the register cleared
       at e3; a beat on offer at e1 or e2 is not taken, since
       ``egress_rst_n`` is 0 there
   * - open packet
     - one abort beat at the first edge from e3 on at which the register is
       free (empty, or its beat accepted at that edge), then waits for
       ``eg_tready`` like any beat
     - dropped, and sent again from its start after the reset
   * - after the rise
     - the egress side leaves the core reset at e4, and the read side waits 7
       more edges for the pointers to settle. The first beat offered is the
       first beat of a new packet (a response or result 0).
     - as above, at least 14 edges
   * - first egress cycle after the reset ends
     - nothing is offered that was not on offer before
     - ``eg_tvalid`` is 0

A beat is accepted at a rising edge of ``egress_clk`` only if ``eg_tready``
and ``egress_rst_n`` are both 1 at that edge at the pins, and a receiver must
not take a beat while ``egress_rst_n`` is 0. The block takes ``egress_rst_n``
for this decision from the pin through one flop on ``egress_clk``, timed as an
input: a change up to 900 ps after an edge counts from the next edge. Only a
change in the 350 ps before an edge, within that flop's setup and hold window,
may count at that edge or at the next, and the last beat then counts either
way, but once. Between the fall of ``egress_rst_n`` and e1 the port may show
any value.

The egress side follows the same sample of the pin, not the synchronized reset,
which comes a reset tree later. It offers nothing from just after e2, and from
e3 on it takes no beat as accepted, loads nothing and holds the output register
clear, until the egress reset has passed through its synchronizer, however late
that is within the constraints' bound. So every beat that the block offers while
``egress_rst_n`` is 1 at an edge counts as taken if the receiver takes it, and
every packet whose last beat was not taken is sent again, in order, from its
start.

No port accepts a transfer while the logic behind it is in reset. ``eg_tready``
is ignored while the egress side is in reset.

Ports of the block
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``core_clk``, ``egress_clk``
     - in
     - 1
     -
     - west
   * - ``core_rst_n``, ``egress_rst_n``
     - in
     - 1
     - asynchronous
     - west
   * - ``in0_tdata``, ``in1_tdata``
     - in
     - 96
     - ``core_clk``
     - west
   * - ``in0_tvalid``, ``in0_tlast``, ``in0_tuser``, ``in1_tvalid``, ``in1_tlast``
     - in
     - 1
     - ``core_clk``
     - west
   * - ``in0_tready``, ``in1_tready``
     - out
     - 1
     - ``core_clk``
     - west
   * - ``eg_tdata``
     - out
     - 128
     - ``egress_clk``
     - east
   * - ``eg_tvalid``, ``eg_tlast``
     - out
     - 1
     - ``egress_clk``
     - east
   * - ``eg_tuser``
     - out
     - 2
     - ``egress_clk``
     - east
   * - ``eg_tready``
     - in
     - 1
     - ``egress_clk``
     - east
   * - ``scan_en``
     - in
     - 1
     - scan
     - west
   * - ``scan_in``
     - in
     - 63
     - scan
     - west
   * - ``scan_out``
     - out
     - 63
     - scan
     - west

Both streams follow AXI4-Stream: a beat transfers in a cycle in which
``tvalid`` and ``tready`` are both 1, and outside a reset ``tvalid`` is never
withdrawn before that. The north and south edges carry no signal pin.

Scan chains
~~~~~~~~~~~

Each chain holds flops of one clock domain, at most 1,500 of them, and shifts on
the rising edge. ``scan_in[i]`` and ``scan_out[i]`` belong to one chain.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
   * - 9 to 0
     - ``u_cond``, its own ``scan_in[9:0]``
   * - 21 to 10
     - ``u_dec0``, its own ``scan_in[11:0]``
   * - 33 to 22
     - ``u_dec1``
   * - 45 to 34
     - ``u_dec2``
   * - 57 to 46
     - ``u_dec3``
   * - 61 to 58
     - the top's ``core_clk`` flops
   * - 62
     - the top's ``egress_clk`` flops

The counts are sized for the flop count of the final RTL drop, so that the drop
adds no scan port.

Ingress streams
---------------

Each beat of ``in0_*`` and ``in1_*`` carries up to four LLR slots of one
subcarrier, or one pilot measurement. An LLR is 8-bit two's complement, and a
positive value favours bit 0.

.. list-table::
   :header-rows: 1

   * - ``tdata`` bits
     - field
   * - 31 to 0
     - LLR slots 0 to 3 of the part (slot k in bits 8k+7 to 8k)
   * - 47 to 32
     - pilot error power, unsigned (pilot beats)
   * - 48
     - impulse: the LLRs of this beat are erased
   * - 49
     - pilot: the beat reports the minislot's pilot error power for one frame and
       carries no LLR
   * - 57 to 50
     - minislot index
   * - 59 to 58
     - part: the beat carries slots 4 x part to 4 x part + 3 of its subcarrier
   * - 95 to 60
     - reserved, 0

A subcarrier of bit loading b arrives as parts 0 to ceil(b/4) - 1. A slot s is
kept when s < b, and every other slot is dropped, so a surplus part is dropped
whole. ``tlast`` marks the end of a burst, at which a codeword ends. If a
codeword is not complete at ``tlast``, it is completed with zero LLRs and
flagged as padded.

On stream 0, a beat with ``in0_tuser`` = 1 is a configuration beat.

.. list-table::
   :header-rows: 1

   * - ``in0_tdata`` bits
     - field
   * - 31 to 0
     - write data
   * - 43 to 32
     - register offset
   * - 47 to 44
     - target: 0 to 3 decoder, 4 top, 8 conditioner
   * - 48
     - 1 for a read, 0 for a write
   * - 63 to 56
     - tag, returned in the response
   * - 95 to 64, 55 to 49
     - reserved, 0

A write has no response, and a write to a read-only register changes nothing.
A read returns one response packet on the egress. ``tlast`` is ignored on a
configuration beat. Stream 0 has 8 read credits. A read accepted at the port takes one, and a
credit returns when the last beat of its response packet has been accepted on
``eg_*``. While no credit is left, ``in0_tready`` is 0 for every beat, so at
most 8 reads are accepted before the first credit returns. Offsets of 0x200
and above for targets 0 to 4 do not fit the chain and are sent as 0x1FF, which
no target lists, so such a read returns the error flag and such a write changes
nothing.

Conditioning
------------

Each stream has its own profile table, pilot history and reliability map, one
entry per minislot. The arithmetic below is exact, and the model follows it bit
for bit.

Pilot tracking
~~~~~~~~~~~~~~

The history keeps eight 16-bit powers per minislot. The map keeps the window sum
S (19 bits), a frame state (4 bits) and the scale (8 bits). A frame state
st below 8 means count = st and slot = st. A state of 8 or more means count = 8
and slot = st - 8. A pilot beat with power x for minislot m does this, with all
sums modulo 2^19:

#. S = S + x - h[slot], where h[slot] is the history entry written eight frames
   earlier, or 0 during the first eight frames.
#. h[slot] = x.
#. st = st + 1 while st < 8, and otherwise st = 8 + ((st - 7) mod 8).
#. scale = f(S, count), written with S and st.

Because the recursion subtracts exactly what it added eight frames earlier, S
equals the true window sum, which needs 19 bits, and a wrap of the register
never matters. This is the argument that the integrator and comb sections of a
cascaded integrator-comb filter rely on (A Beginner's Guide To Cascaded
Integrator-Comb (CIC) Filters, as summarized in the CIC filter overview, on
register word growth). A wrong start value would stay in S for ever, which is
why both memories are swept to zero after every core reset.

The scale is a normalized reciprocal of the mean power, with 64 meaning 1.0.
``ref_exp`` is the stream's reference exponent (register 0x400 or 0x401).

#. mean = (S x C[count]) >> 11, with C = 2048, 1024, 683, 512, 410, 341, 293
   and 256 for counts 1 to 8.
#. If mean = 0, the scale is 255.
#. Otherwise p is the position of the leading one of mean, and f is the three
   bits below it (bits p-1 to p-3, with missing bits taken as 0).
#. r = R[f], with R = 128, 114, 102, 93, 85, 79, 73, 68.
#. If ref_exp >= p, the scale is (r << (ref_exp - p)) >> 1, else
   r >> (p - ref_exp + 1). It saturates at 255.

A data beat of a minislot whose count is 0 uses a scale of 64 in place of the
stored one, so the frames before the first pilot measurement are not erased.

Rescale, erasure and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each kept LLR becomes y = (llr x scale) >>> 6, an arithmetic shift, saturated to
-127 to 127. Every LLR of a beat with the impulse flag becomes 0. Kept LLRs of a
stream are taken in arrival order as codeword bits 0, 1, 2 and so on. A codeword
takes the code of the minislot in which its first LLR arrives, and it is
complete after n LLRs.

Profile entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3 to 0
     - bit loading b
     - 0 to 12. A minislot with b = 0 carries no data. Values above 12 act as 12.
   * - 5 to 4
     - code
     - 0 short, 1 medium, 2 long. 3 acts as short, and its results report
       code 0.
   * - 31 to 6
     - reserved
     - read as written

Codes and bit order
-------------------

.. list-table::
   :header-rows: 1

   * - code
     - n
     - k
     - Z
     - base columns
     - result words
   * - short
     - 1120
     - 840
     - 56
     - 20
     - 7
   * - medium
     - 5940
     - 5040
     - 180
     - 33
     - 40
   * - long
     - 16200
     - 14400
     - 360
     - 45
     - 113

Each code has five block rows. Row i of block row l meets bit c x Z + (i + s)
mod Z of every block column c whose circulant has shift s. The shifts are the
base matrices of the DOCSIS 3.1 Physical Layer Specification, section on
upstream forward error correction (LDPC codes), typed into the code tables of
the RTL. Bit c x Z + e is bit e of block column c, and the information bits
are bits 0 to k - 1.

Decoding
--------

Each decoder runs layered offset min-sum over block rows 0 to 4 in that order,
for up to the configured number of iterations. Posteriors P start as the
channel LLRs. For every check row and each of its edges, with R the edge's
message from the previous iteration (0 in the first):

#. Q = sat(P - R), where sat clamps to -127 to 127.
#. Each edge's magnitude is min(abs(Q), 63). min1 and min2 are the smallest and
   second smallest magnitude of the row, counting repeats, idx is an edge with
   magnitude min1, and the sign product is the exclusive OR of the signs (sign 1
   for Q < 0).
#. The new message of each edge has the magnitude max(m - beta, 0), where m is
   min2 for edge idx and min1 for the others, and the sign product exclusive-OR
   the edge's own sign.
#. P = sat(Q + R_new).

Messages are held to 63 so that a posterior saturated at 127 never changes
sign in Q. With messages of the full 127 the decoder collapsed at high LLR
magnitudes, where the first iteration had corrected every error.

A check row is satisfied when the exclusive OR of the hard decisions (1 for
P < 0) of its bits, read before its block row updates them, is 0. Decoding stops
after the first iteration in which every check row was satisfied and no update
changed the hard decision (P < 0) of a posterior, and otherwise after the
iteration limit. The
result is the hard decisions of bits 0 to k - 1.

The block sustains at least 2,228 Mbit/s of coded bits, the peak rate of both
channels, with short codewords at ten iterations arriving on both streams.
Throughput counts n bits for every result (1,120 for the short code), not the
k information bits that the egress carries, and is measured over the core
cycles between the last beats of the results.

Configuration registers
-----------------------

Registers are 32 bits. Reserved bits read 0, unless stated otherwise. A read of
a target or an offset that is not listed returns 0 with the error flag set, and
a write to it is ignored.

Conditioner (target 8)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - access
     - reset
     - content
   * - 0x000 to 0x0FF
     - RW
     - unknown
     - stream 0 profile entry of minislot (offset - 0x000)
   * - 0x100 to 0x1FF
     - RW
     - unknown
     - stream 1 profile entry
   * - 0x200 to 0x2FF
     - RO
     - 0
     - stream 0 map entry: S in bits 18 to 0, frame state in 22 to 19, scale in
       30 to 23
   * - 0x300 to 0x3FF
     - RO
     - 0
     - stream 1 map entry
   * - 0x400, 0x401
     - RW
     - 10
     - reference exponent ``ref_exp`` of stream 0 or 1, bits 4 to 0
   * - 0x410, 0x411
     - RO
     - 0
     - codewords completed on stream 0 or 1, bits 15 to 0, wrapping
   * - 0x420
     - RO
     - 8
     - read credits held when the read is executed, its own included, bits 3
       to 0

The profile tables are not cleared by a reset, and must be written before use.

Decoder (targets 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - access
     - reset
     - content
   * - 0x000
     - RW
     - 0x1A
     - iteration limit in bits 3 to 0 (0 acts as 1, above 10 as 10), offset beta
       in bits 5 to 4
   * - 0x001
     - RO
     - 0
     - bit 0 busy, bits 7 to 4 iterations of the last codeword, bit 8 last
       codeword converged
   * - 0x002
     - RO
     - 0
     - codewords decoded, bits 15 to 0, wrapping
   * - 0x003
     - RW
     - 0
     - scratch

A decoder samples register 0x000 when a codeword starts. A write during a
decode therefore applies from the next codeword on.

Top (target 4)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - access
     - reset
     - content
   * - 0x000
     - RO
     - 0
     - bits 3 to 0 decoder busy (from its grant to its status beat), bits 7 to
       4 decoder holding a result (from its status beat until the last beat of
       its result packet has been accepted)
   * - 0x001
     - RO
     - 0
     - result packets sent, bits 15 to 0, wrapping
   * - 0x002
     - RW
     - 0
     - scratch

Egress packets
--------------

Every packet starts with a header beat and ends with ``eg_tlast`` = 1.
``eg_tuser`` holds the packet type on every beat of a packet.

.. list-table::
   :header-rows: 1

   * - ``eg_tuser``
     - packet
     - beats
   * - 0
     - decoded result
     - header, then ceil(k/128) data beats
   * - 1
     - configuration response
     - one
   * - 2
     - statistics (final revision only)
     - header, then two
   * - 3
     - abort, closing a packet cut by a core reset
     - one, all data 0

Result header bits: 7 to 0 sequence number, 9 to 8 code, 10 stream, 14 to 11
iterations used, 15 converged, 16 padded, 18 to 17 decoder, the rest 0. Data
beat w carries information bit 128w + j in ``eg_tdata[j]``, and bits past k
are 0.

Response bits: 31 to 0 read data, 39 to 32 tag, 43 to 40 target, 44 error, the
rest 0.

Results leave in sequence order. Sequence numbers count completed codewords of
both streams in completion order, modulo 256, and a codeword of stream 0 that
completes in the same cycle as one of stream 1 gets the lower number. A
codeword completes when the conditioner closes it, which can be long after its
last beat while its stream waits for a slot, so the order of results of
different streams at the ports is free. Within a stream it is the order of the
ports. This sequence order is the arrival order in which the block returns its
results.
Responses of one target leave in request order. The order between results and
responses, and between responses of different targets, is free.

Partition ports
---------------

Both partitions run on ``core_clk`` and take the raw ``core_rst_n``.

Codeword chain
~~~~~~~~~~~~~~

The chain runs east from ``llr_cond`` through ``u_dec0`` to ``u_dec3`` into the
top. It has no backpressure. A beat is present when ``valid`` is 1.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - content
   * - ``cw_valid``
     - 1
     - beat present
   * - ``cw_type``
     - 3
     - see below
   * - ``cw_dest``
     - 3
     - 0 to 3 decoder, 4 top
   * - ``cw_addr``
     - 9
     - sub-block index or register offset
   * - ``cw_last``
     - 1
     - last LLR beat of a codeword
   * - ``cw_data``
     - LANES x 8
     - payload

.. list-table::
   :header-rows: 1

   * - ``cw_type``
     - beat
     - payload
   * - 0
     - LLR sub-block
     - lane j in bits 8j+7 to 8j, lanes from L up 0; ``cw_addr`` = c x F + f
   * - 1
     - codeword header
     - bits 1 to 0 code, 2 stream, 3 padded, 15 to 8 sequence number
   * - 2
     - configuration write
     - bits 31 to 0 data; ``cw_addr`` the offset
   * - 3
     - configuration read
     - bits 7 to 0 tag; ``cw_addr`` the offset
   * - 4
     - conditioner response, to the top
     - response bits as on the egress
   * - 5
     - slot ready, to the top
     - bits 1 to 0 slot, 3 to 2 code, 4 stream, 5 padded

A codeword is sent as its header and then its F sub-blocks of every block column
in order, c = 0 first and f = 0 first. Sub-block f of column c holds bit f + F x
j of the column in lane j, for the L active lanes. Other beats may stand between
the beats of a codeword. A decoder takes the beats whose ``cw_dest`` is its
``dec_id`` and forwards every beat east, registered at its west and at its east
edge.

.. list-table::
   :header-rows: 1

   * - code
     - F
     - L
     - LLR beats
   * - short
     - 1
     - 56
     - 20
   * - medium
     - 3
     - 60
     - 99
   * - long
     - 6
     - 60
     - 270

Decision chain
~~~~~~~~~~~~~~

The chain runs east from ``u_dec0`` to ``u_dec3`` into the top. It has no
backpressure. A decoder places its own beats into cycles in which no beat
arrives from the west.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - content
   * - ``hd_valid``
     - 1
     - beat present
   * - ``hd_type``
     - 3
     - 0 result data, 1 result status, 2 response, 3 statistics
   * - ``hd_src``
     - 2
     - decoder that sent the beat
   * - ``hd_last``
     - 1
     - last beat of a result (its status beat)
   * - ``hd_data``
     - 128
     - payload

A result is its data beats in order and then one status beat, whose payload is
the result header without bits 18 to 17. A response carries the response bits.
Type 3 is reserved for the final revision.

Dispatch and credit wires
~~~~~~~~~~~~~~~~~~~~~~~~~

These run west from the top's logic to ``llr_cond`` in the south channel, with a
register stage about every 250 um.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - content
   * - ``grant_valid``
     - 1
     - a slot is granted
   * - ``grant_slot``
     - 2
     - the slot
   * - ``grant_dec``
     - 2
     - the decoder that takes it
   * - ``grant_seq``
     - 8
     - the sequence number of its codeword
   * - ``credit_return``
     - 1
     - one read credit returns

The top grants a slot only to an idle decoder whose reorder buffer has room for
the result and two statistics words. A decoder is idle from the status beat of
its last result until its next grant. Grants leave in sequence order. A
codeword that finds no idle decoder with room waits, and every younger one
waits behind it, so the oldest result in flight is always in a decoder or a
reorder buffer and the buffers drain.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A profile entry of stream 0 is written by a configuration beat while
       beats of that minislot are in flight
     - Beats of stream 0 behind the configuration beat see the new entry, beats
       ahead of it the old one.
   * - The same for stream 1
     - The write takes effect within 16 cycles after every beat ahead of it on
       stream 0 has been taken in. Beats of stream 1 accepted in that window,
       and those accepted before it that still wait in the stream's input (up
       to 4), may see either entry.
   * - A pilot beat and a later data or pilot beat of the same minislot and stream
     - The later beat sees the update, however close they are.
   * - Both streams complete a codeword in one cycle
     - Stream 0's codeword gets the lower sequence number.
   * - A result is released from a reorder buffer while another is written into
       it
     - Both complete. The write, which cannot wait, takes the cycle, and the
       release read follows.
   * - A configuration write to a decoder that is decoding
     - The current codeword keeps its settings. The write applies from the next
       codeword.
   * - A configuration read of a map entry that a pilot beat updates
     - The response holds the entry from before or after the update. For
       stream 1 the response may also miss the pilot beats still in that
       stream's input (up to 4), which wait there while the stream waits for a
       slot.
   * - A read of a codeword counter (0x410, 0x411) behind the last beat of a
       codeword
     - The response counts the codewords that the packer has closed, so it can
       miss any codeword whose last beat is still in its stream's pipeline, as
       it is while the stream waits for a slot.
   * - A configuration read of a profile entry behind a write of it
     - The read returns the written value.
   * - A write of ``ref_exp`` (0x400, 0x401) while pilot beats of its stream are
       in flight
     - As for a profile entry of that stream.
   * - A read of 0x420 while a credit returns
     - The credit is held again within 15 ``core_clk`` cycles after the last
       beat of its response is accepted.

Final revision
--------------

Everything above describes the base revision. The final revision adds two
statistics of every decoded codeword and sends them on the egress as a
statistics packet right behind the codeword's result. This section belongs to
the final revision only. The sections above hold for the final revision as
well, except where this section replaces a statement, and the list at its end
names those statements. The block's ports, the partitions' ports, the
register map, the reset rules and the scan chains are the same in both
revisions.

Unsatisfied checks per iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In iteration i the decoder counts U_i, the check rows that the early-stop test
of section Decoding finds unsatisfied. That is every row whose hard decisions,
read before its block row updates them, have odd parity. The count runs over
all 5 x Z rows of the code (280, 900 and 1,800 rows).

* A count is 11 bits wide. The long code's 1,800 rows fit, so a count never
  saturates.
* The statistics report U_1 to U_t, where t is the number of iterations used
  (bits 14 to 11 of the result header). The fields of iterations t + 1 to 10
  are 0.
* At an early stop, t is the iteration in which every check row was satisfied
  and no posterior changed sign, so U_t is 0.
* At ten iterations (or at a lower configured limit) all t counts are
  reported. U_t can be 0 without convergence, because convergence also
  requires that no posterior changed sign in the iteration. Bit 15 of the
  result header, not U_t, tells whether the codeword converged.

Histogram of posterior magnitudes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The histogram sorts all n bits of the codeword, information and parity bits,
by the magnitude of their final posterior, abs(P) from 0 to 127.

.. list-table::
   :header-rows: 1

   * - bin
     - abs(P)
   * - 0
     - 0
   * - 1
     - 1
   * - 2
     - 2 to 3
   * - 3
     - 4 to 7
   * - 4
     - 8 to 15
   * - 5
     - 16 to 31
   * - 6
     - 32 to 63
   * - 7
     - 64 to 127

The magnitudes are taken on the posterior write path. Every iteration writes
every bit of the codeword, and a bit is counted at its last write of the
iteration, which comes from the last block row with a circulant in its block
column. The bins restart with every iteration, so the reported histogram is
that of the last iteration run: the iteration of the early stop, or the tenth
(or the configured limit). It then covers exactly the posteriors from which
the result's hard decisions are taken, and its bins add up to n.

A bin is 14 bits wide. It can hold at most n = 16,200, which fits, so a bin
never saturates.

Statistics words
~~~~~~~~~~~~~~~~

Both statistics fit in two 128-bit words. Bits that the tables do not list
are 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 12j + 10 to 12j, for j = 0 to 9
     - U_(j+1), the unsatisfied checks of iteration j + 1
   * - 1
     - 16b + 13 to 16b, for b = 0 to 7
     - the count of bin b

Word 0 therefore shows each count as three hexadecimal digits and word 1 each
bin as four.

Decision chain
~~~~~~~~~~~~~~

A decoder sends the two words as statistics beats (``hd_type`` 3), word 0
first, between the last data beat of the result and its status beat. Both have
``hd_last`` = 0. A result on the chain is then its data beats, two statistics
beats and the status beat, and the decoder stays busy until the status beat
as before. The statistics beats take idle cycles of the chain like the other
own beats.

Statistics packet
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - ``eg_tdata``
     - ``eg_tlast``
   * - 0, header
     - the result header of the same codeword, bit for bit
     - 0
   * - 1
     - statistics word 0
     - 0
   * - 2
     - statistics word 1
     - 1

``eg_tuser`` is 2 on all three beats. The abort beat keeps ``eg_tuser`` 3.

A statistics packet leaves directly after the result packet of its codeword,
with no other packet between them. Results still leave in sequence order, so
the egress carries result 0, statistics 0, result 1, statistics 1 and so on.
Responses can only stand between such pairs.

The statistics packet is flow-controlled on ``eg_*`` like every other packet,
and its beats may wait for ``eg_tready`` for any time. No response may be
started between a result and its statistics packet. The two statistics words
are held in the reorder buffer with the result, in the two words per result
that the base revision already reserves. The header fields of the result are
held in the top's sequence table, which keeps its entry until the last beat
of the statistics packet has been accepted, so a statistics packet that is
sent again after an egress reset repeats the header bit for bit and needs no
third reorder word.

Throughput and reorder space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A decoder spends two more cycles a codeword on an idle decision chain, one
  for each statistics beat. That is 0.1% of the 2,134 cycles of a short
  codeword at ten iterations.
* The egress carries three more beats a result. A short result grows from 8
  to 11 beats, or 13.75 ns at 800 MHz, against 503 ns between short codewords
  at 2,228 Mbit/s of coded bits (1,120 bits a codeword).
* The reorder space is that of the base revision: 9, 42 and 115 words for a
  short, medium and long result, of which two are the statistics words. Two
  long results still take 230 of the 256 words, and dispatch is unchanged.

The throughput requirement of section Decoding, at least 2,228 Mbit/s of
coded bits for short codewords at ten iterations, must hold with the
statistics beats included. The top bench's ``workload`` run measures it with
every statistics packet on the egress.

Resets in the middle of a packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of section Clocks, resets and modes apply to statistics packets as
to any packet, including the edges at which the ports open again after a
reset.

* A core reset alone drops every codeword in flight, statistics included. The
  beat on offer stays offered until it is accepted, and if its packet is still
  open, one abort beat closes it. That packet may be a statistics packet. A
  result whose last beat was accepted before or during the reset may
  therefore be followed by a cut statistics packet and the abort beat, or by
  no statistics packet at all.
* An egress reset alone rewinds to the oldest packet whose last beat had not
  been accepted, as in the base revision. If that is a statistics packet, it
  is sent again from its header and its result is not sent again. If it is a
  result, the result and then its statistics packet are sent again. Whether
  the last beat of a result was accepted is decided at the edge that takes
  it, by the rule of section An egress reset alone.

Statements of the base revision that change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Decision chain: type 3 is no longer reserved. It carries the statistics
  beats described above.
* Decision chain: a result is its data beats in order, its two statistics
  beats and then its status beat, not its data beats and then its status
  beat.
* Egress packets: the statistics packet (``eg_tuser`` 2) follows every result.
* Egress packets: the order between results and responses is free, except
  that no response stands between a result and its statistics packet.
* Reorder words are released in two steps. The result's words are released
  when the last beat of its result packet has been accepted, and the two
  statistics words when the last beat of its statistics packet has been
  accepted.
* Top register 0x000: a decoder holds a result (bits 7 to 4) from its status
  beat until the last beat of its statistics packet has been accepted, so the
  bit stays 1 between the two release steps.
* Top register 0x001 still counts result packets only. A result counts once,
  when the last beat of its result packet has been accepted, even if its
  statistics packet is sent again after an egress reset.
