Ibanda-LDPC plan
================

Ibanda-LDPC conditions the soft bits of two DOCSIS 3.1 upstream OFDMA channels
and decodes them with four layered LDPC decoders. It takes one demapper stream
per channel, scales each LLR by the reliability of its minislot, erases the LLRs
of impulse-hit symbols and returns the decoded information bits in arrival
order. The headend chip carries four of these blocks. The block is built in
ASAP7 with a 1.35 GHz core clock. It holds 74 SRAM macros and is planned at
about 290,000 placed cells in the requirements' estimate, which synthesis
raised to about 317,000 synthesized and 391,000 placed.

The ports, beats, packets, registers and reset rules are specified in the
interface note (*Ibanda-LDPC interface*), and this note does not repeat them.
Figures marked (planned) are estimates made before the first synthesis. They
are replaced by the figures of the runs as the run records come in.

Data flow
---------

#. Each demapper stream enters ``llr_cond`` on its own 96-bit AXI4-Stream port
   (``in0_*``, ``in1_*``). Stream 0 also carries the configuration beats.
#. ``llr_cond`` looks up the minislot's profile, tracks its pilot error power,
   rescales and erases the LLRs, keeps the slots below the bit loading and
   packs them into a codeword slot in codeword order.
#. When a slot is full, the top gives its codeword a sequence number and grants
   it to an idle decoder whose reorder buffer has room for the result. The grant
   runs back west to ``llr_cond`` on registered wires in the south channel.
#. ``llr_cond`` folds the codeword into sub-blocks and sends it east on the
   codeword chain (``cw_*``), which passes through ``u_dec0`` to ``u_dec3`` into
   the top.
#. The addressed decoder runs layered offset min-sum with early stop and sends
   the hard decisions east on the decision chain (``hd_*``) in idle cycles.
#. The top writes each result into the reorder buffer of its decoder and sends
   results in sequence order through an asynchronous FIFO onto ``eg_*``.
   Configuration responses share the egress.

Neither chain has backpressure. A decoder is addressed only while it is idle,
and its reorder space is reserved before the codeword is sent. Configuration
reads are limited by 8 read credits held in ``llr_cond``.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (synthesized)
     - macros
   * - top
     - ``ibanda``
     - 1
     - 12,661 of its own
     - 4 x 256x128
   * - partition
     - ``llr_cond``
     - ``u_cond``
     - 28,347
     - 18 x 256x128, 4 x 256x32
   * - partition
     - ``ldpc_dec``
     - ``u_dec0`` to ``u_dec3``
     - 69,068 each, about 74,600 with the final drop
     - 12 x 256x128 each

The cell counts are those of synthesis at the RTL freeze (commit 1e73974). The
plan first estimated 28,000 cells in the top, 42,000 in the conditioner and
50,000 a decoder. The decoder came out 38% over its estimate and the others
under theirs. We keep 60 lanes, because it is the smallest lane count at which
four decoders carry both channels at ten iterations on the short code (run
record *First synthesis and the lane count*), and the lane array is the largest
unit of the decoder. The block then holds 12,661 + 28,347 + 4 x 69,068 =
317,280 synthesized cells, and about 391,000 placed ones with taps, fill,
clock tree, hold and repair cells (run record *First full pass*). The outlines
below are sized from these measured figures. The 256x128 macro is
``fakeram_256x128`` and the 256x32 macro is ``fakeram7_256x32``.

Each partition is hardened once. The decoder is placed four times, so it has no
instance-specific logic beyond its static ``dec_id`` input, which the top ties
to 0 to 3. The partitions route on M1 to M6 and the top on M1 to M7.

The decoder width is the parameter ``LANES`` (20, 30, 36, 45, 60 or 90). We
build at 60. Below 56 lanes the short code must fold by 2, and the four decoders
then give about 1,300 Mbit/s, well short of the requirement. Above 60 the short
code gains nothing, because it has only 56 rows per block. A size miss at 60
lanes therefore corrects the outline, not the lane count. The RTL stays legal
over the whole range, with bank width and depth following ``LANES``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - levels
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - all
   * - ``egress_clk``
     - 1.25 ns (800 MHz), asynchronous to ``core_clk``
     - 10 ns
     - top only

``scan_en`` is 0 in ``func`` and 1 in ``shift``. No other test port is planned.
Each level synchronizes ``core_rst_n`` and ``egress_rst_n`` (where it uses them)
with its own ``reset_sync``. Only the two flops of a synchronizer reset
asynchronously. Every other register that holds
state resets synchronously from the synchronizer output, because the ASAP7
scan flops have no reset pin. Data registers that a valid bit qualifies (queue
entries, pipeline data, the column buffer) carry no reset. The synchronizer output
is held inactive while ``scan_en`` is 1, so that shifting never resets a chain.
The outcome of each reset alone is specified in the interface note, section
*Clocks, resets and modes*.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup corner
     - SS, 0.63 V, 100 C, with a 5% derate early and late on cells and nets
   * - hold corners
     - SS and FF
   * - setup uncertainty
     - 22 ps on ``core_clk``, 30 ps on ``egress_clk``
   * - hold uncertainty
     - 8 ps
   * - block ports in ``func``
     - ``in*`` 300 ps input and output delay, ``eg_*`` 625 ps
   * - scan ports in ``shift``
     - 3 ns
   * - port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
   * - SLVT cells
     - at most 25% of the cells of each level
   * - utilization
     - a band for each partition, the decoder's with and without the final
       drop (section *Utilization*)
   * - channels between partitions
     - at most 12 um wide
   * - static IR drop
     - 2.5% of the supply on each rail
   * - scan chains
     - at most 1,500 flops, one clock domain each
   * - throughput
     - at least 2,228 Mbit/s of coded bits

Codes and the folded layout
---------------------------

The block decodes the three DOCSIS 3.1 upstream codes (short, medium and long).
Each has five block rows, which the decoders treat as five layers. The code
tables, their check degrees and the citation are in the codes note (*LDPC
codes*).

A block column of Z bits is folded into F = Z / L sub-blocks of L lanes. Bit e
of the column sits in sub-block e mod F, lane e div F, and check row i of a
block row sits in group i mod F, lane i div F. A circulant with shift
s = a + F x b then joins check group g to sub-block (g + a) mod F, rotated by b
lanes, or by b + 1 when g + a >= F (modulo L). Every sub-block of a circulant
therefore meets exactly one check group through one rotation, and a layer splits
into F sub-layers that touch disjoint sub-blocks. At 60 lanes the long code
folds by 6, the medium code by 3 and the short code by 1 on 56 active lanes.

Decoder
-------

The datapath is ``LANES`` wide and retires one sub-block every two cycles,
because its SRAMs are single-port.

* The posteriors sit in two banks, B0 and B1, of four macros each (480 of 512
  bits used). Block column c lives in bank c mod 2. Each bank also holds a Q
  region of 40 words.
* Phase 1 of a sub-layer reads one posterior sub-block a cycle from its home
  bank, rotates it, forms Q = P - R and updates the min search of every lane.
  Q goes to the Q region of the other bank.
* Phase 2 reads Q back, adds the new message, rotates back and writes the
  posterior. The schedule keeps that read and write on different banks and
  inserts a bubble where it cannot.
* The check memory (four macros, 512-bit words) keeps min1, min2, the index of
  min1 and the sign product of every lane, plus the sign of each edge's Q. The
  first iteration reads R = 0 through a flag, so the memory is never cleared.
* Two loops set the pipeline and cannot be pipelined away. The posterior loop,
  from the last read of a sub-layer to its first write, is at most 10 cycles.
  The min-search update of each lane is a one-cycle loop.
* Phases of consecutive sub-layers do not overlap, so a later layer always
  reads written data. A sub-layer of degree d takes at most 2d + 10 + 4 cycles.

The units are ``dec_ctrl``, ``dec_load``, two ``dec_rotate`` (forward and
reverse), ``dec_lanes``, ``dec_syndrome``, ``dec_unload``, the chain stages and
the SRAM wrappers. The pipeline stages, bank rules and the check memory layout
are in the decoder note.

Conditioner
-----------

* Each stream has a profile table, a pilot-error history and a reliability map,
  one entry per minislot.
* Pilot tracking keeps a running sum S of the last eight pilot powers. The sum
  fits 19 bits, and its modular wrap is harmless. S only ever removes what it
  added, so a wrong start value would stay in it for good. Both memories are
  therefore swept to zero over 256 cycles after every core reset, with
  ``in*_tready`` low.
* The rescale multiplies each LLR by its minislot's scale and saturates to 8
  bits. LLRs of an impulse-flagged beat become 0.
* Compaction keeps the first b slots of each subcarrier and packs them 16 LLRs
  to a 128-bit word and 64 to a row of four macros, because the macros have no
  write mask. A long codeword takes 254 rows of a slot.
* The transfer engine gathers one block column (up to 360 LLRs) into a column
  buffer and sends its F sub-blocks. A long codeword takes about 540 cycles
  (planned).
* A slot is written by one stream at a time, one macro per cycle, while the
  transfer engine reads all four macros of another slot. No macro sees two
  accesses in a cycle.

The pipeline, the hazard rule of the pilot read-modify-write and the chain
priority are in the conditioner note (*Conditioner micro-architecture*).

Chain output stage
~~~~~~~~~~~~~~~~~~

The codeword chain leaves ``u_cond`` through two registers. The chain register
merges the notices, responses, forwarded beats and the transfer engine's beats
by the fixed priority of the conditioner note, as the single output register
did up to release 1.1. The output register below it copies the chain register
and drives the ``cw_out_*`` ports, so every partition output still comes
straight from a register. The output register resets synchronously and its
clock stops while both registers hold an idle cycle. The chain register needs
no reset, because the synchronized reset is low for at least two edges and
every source of the merge is idle from the first. Every ``cw_out_*`` port is
therefore 0 from the first edge of a reset, as before.

We added the stage because no floorplan of 764 rows could hold one register
beside both the engine and its pin (run record *Conditioner floorplan*,
section *Shorter outlines*). Floorplan 4 routed with no violation at 61.3%,
but its chain registers sat on average 84.9 um and at most 191.8 um from their
pins, next to the engine's column buffer and rotator. The path from such a
register to its pin has only the 296.3 ps that the output budget leaves, and
it missed by 40.1 ps, and by 164.0 ps after the routed repair. Held beside
their pins instead (floorplan 5), the registers pulled the engine's 2,665 nets
into the lower east strip, which has 2,119 tracks.

With the stage the two limits fall on different registers.

* The chain register follows the engine. Its path to the output register gets
  the whole cycle: 740.7 ps less 22 ps of uncertainty, the 5% derates,
  clock-to-output and setup leave about 520 to 560 ps at SS for at most 192 um
  of buffered wire, which took about 300 ps in floorplan 4.
* The output registers can be held in a region of the east strip beside their
  pins (an inclusive region, which other cells may share). From the output
  register to the pin is clock-to-output, the port buffer and a few
  micrometres of wire, well inside 296.3 ps.
* The first hop into ``u_dec0`` loses the wire that padded its hold. The top
  pads it as it pads the hops between decoders.

The stage costs 497 flops (``valid``, ``type``, ``dest``, ``addr``, ``last``
and 480 data bits) with their reset gates and one clock gate, about 225 um2, or
2.1 points of the 10,734 um2 of rows of a 764-row outline. To keep room in the
band, the engine now rotates whole groups of four LLRs. Every code's Z is a
multiple of four, so each column starts on such a group and the rotator loses
its two finest stages. The conditioner then synthesizes to 27,748 cells,
against 28,271 in release 1.1 without the stage.

An outline passes when it routes with no violation, meets every port budget
with no routed repair on the output nets, and lies inside 60 to 64% of its rows
when routed. The outlines that we judged, and the one chosen, are in the run
record *Conditioner floorplan*, section *Output register stage*.

Every beat on the chain leaves one cycle later. The effect on the rest of the
block is as follows.

* Transfer. A codeword still takes the same cycles from header to last
  sub-block (743 for a long codeword), one cycle later after its grant.
* Throughput. A slot-ready notice and the header after its grant each leave a
  cycle later, but the decoder's period grows by one cycle only, since its
  next grant waits for its status, not for the notice. That is one cycle in
  the 2,265 of a short codeword's period (run record *Throughput on every
  code*), so the block keeps at least 2,228 Mbit/s on every code. The workload run gives
  2,542 Mbit/s against 2,543 before.
* Read credits. A response reaches the top one cycle later and its credit
  returns one cycle later. The 8 credits still bound the reads in flight, so
  the top's response queue of 8 entries cannot overflow. Reads are only
  slower.
* Decoders. ``u_dec0`` captures ``cw_in_*`` at its edge register as before,
  and no decoder sees a change in the order or spacing of beats.
* Scan. The 497 flops join the conditioner's ten chains, which stay under
  their 1,500-flop limit.
* Ingress. The 764-row outlines move the ingress pins of ``u_cond`` away from
  the block's pins, so the ingress budget is checked again by flat timing on
  the new layouts.

Top
---

The top's own logic sits at the east end with its four SRAMs. It contains the
chain receivers, the dispatcher and sequence table, the four reorder buffers,
the egress packetizer, the response queue (8 entries), the read-credit return,
the asynchronous FIFO into ``egress_clk``, the top's registers and the channel
pipeline registers.

* A reorder buffer reserves the result and two statistics words for every
  codeword it is granted. Two long results take 2 x 115 = 230 of its 256 words.
* Each reset is synchronized into the other clock domain as well, so a reset of
  either side clears the FIFO and rewinds or closes the packetizer as the
  interface note specifies.
* Reorder words, response entries and read credits are released only when the
  last beat of their packet has been accepted on ``eg_*``.

The packetizer, FIFO depth and both reset sequences are in the top note (*Top
micro-architecture*).

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - count
     - use
     - words used
   * - ``ldpc_dec``
     - 256x128
     - 8 per decoder
     - posterior banks B0 and B1, four macros each
     - 138 + 40 of 256 (long code, B0)
   * - ``ldpc_dec``
     - 256x128
     - 4 per decoder
     - check messages, 512-bit words
     - 30 x (3 + 5) = 240 of 256 (long code)
   * - ``llr_cond``
     - 256x128
     - 16
     - codeword slots, four slots of four macros
     - 254 of 256 (long code)
   * - ``llr_cond``
     - 256x128
     - 2
     - pilot-error history, one per stream, 8 x 16 bits per minislot
     - 256
   * - ``llr_cond``
     - 256x32
     - 2
     - reliability map, one per stream (S, frame state and scale in 31 bits)
     - 256
   * - ``llr_cond``
     - 256x32
     - 2
     - profile table, one per stream
     - 256
   * - ``ibanda``
     - 256x128
     - 4
     - reorder buffers, one per decoder
     - 230 of 256 (two long results)

That is 48 macros in the decoders, 22 in the conditioner and 4 in the top, 74
in all. Every macro sits behind ``sram_256x128`` or ``sram_256x32``, which gate
its clock with its chip enable. Read data is valid in the cycle after the read,
and the logic registers it before use because the macros give data 218 ps after
the clock.

Floorplan
---------

The block is a strip between the downstream modulator to the north and the
Ethernet switch cluster to the south. Neither connects to it, so the long edges
carry no signal pin. Ingress, scan, clocks and resets enter on the west edge,
and the egress leaves on the east edge. Data flows west to east.

Chip integration holds the block's outline and pins of release 1.0, so every
later layout keeps them exactly. The top places its pins from a table written
from that release's floorplan, and sign-off compares the outline, pins and pin
order with the floorplan that ``make release-reference`` rebuilds from the
release's commit.

Partition row
~~~~~~~~~~~~~

One row of partitions, 220.32 um tall (816 rows of 0.27 um), sits above a
south channel of 12.096 um. From west to east it holds ``u_cond``, ``u_dec0`` to
``u_dec3`` and the top's own region, with vertical channels of 10.0 to 10.4 um
between them. Each partition stands on the south channel and may be shorter
than the row. The top's rows above a shorter partition stay empty.

Each outline is sized from the synthesized cells above for its utilization
band (section *Utilization*), the decoder's with the final drop's 8% more
cells. The figures below are those of the release 1.2 layouts (run record
*Release 1.2*).

.. list-table::
   :header-rows: 1

   * - (measured)
     - ``ldpc_dec``
     - ``llr_cond``
     - top region
   * - cells, synthesized
     - 58,053
     - 27,748
     - 12,513
   * - standard cells, final layout (utilization check)
     - 11,308 um2
     - 6,688 um2
     - 3,242 um2
   * - macros
     - 16,854 um2
     - 26,685 um2
     - 5,618 um2
   * - outline
     - 205.956 x 211.68 um (784 rows)
     - 194.832 x 206.28 um (764 rows)
     - 73 um wide
   * - utilization, final layout
     - 52.4% (56.2% with the final drop)
     - 62.3%
     - (no target)

The decoder was first drawn 816 rows tall for 56% with the final drop. Clock
gating then took 16% of its cells, which left it at 48.2% at the base, so both
revisions now draw it 784 rows tall on the same south edge, with the lower
macro stacks where they were and the 32 rows taken from the band above the
upper stacks (run record *Decoder outline*). In 784 rows the block first missed
flat timing at the ingress, until the top stopped padding the ingress a second
time (run record *Flat timing of the block*).

The conditioner's width is set by its ten macro columns, which face each other
across five shared channels. It is 764 rows tall, which 62% needs. The lower
macro stacks stand 4.32 um above the south edge, and a channel of 21.6 um
between the lower and upper stacks holds the transfer engine, next to the slot
pairs' multiplexers and below the lowest chain pins. The band of 12.36 um above
the upper stacks holds stream 0, which enters across the north edge, and
stream 1 enters across the south edge. The output registers stand in a region
of the east strip beside their pins (run record *Conditioner floorplan*,
section *Output register stage*). The derivation of the earlier outlines is in
the layout flow note (*Layout flow*, section *Outlines*).

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the row area outside the macro
keep-outs. The standard cells are the logic, buffer and clock cells, the tie
cells and the well taps. Fill, decap and macros do not count. The floorplan
cuts the rows at each macro's halo, so the rows left are those outside the
keep-outs.

Each level has one band, ``utilization_band`` in its flow settings, and its
final (routed) design must lie within it. The placed design is held to the
band's ceiling alone, because the clock tree, hold repair and routing add cells
after placement (3 to 5 points in the partitions' layouts so far). Our
utilization and floorplan checks and the decoder's sign-off goals measure it
this way.

.. list-table::
   :header-rows: 1

   * - level
     - band
     - requirement
   * - ``ldpc_dec``, base
     - 50 to 54%
     - about 52%
   * - ``ldpc_dec``, final revision
     - 54 to 58%
     - 56% with the final drop
   * - ``llr_cond``
     - 60 to 64%
     - 62%
   * - ``ibanda``
     - at most 62%
     - (no target; a ceiling for placement)

Strip outline
~~~~~~~~~~~~~

The strip is 1,146.528 x 233.28 um (4.91:1): a 4.32 um west margin, the five
partitions on a 10.8 um grid with their channels, and the top's 73 um region
at the east end. The plan first estimated 227 + 4 x 182 + 73 + 5 x 10 =
1,078 um by 210 um, from the planned cell counts. The outline is fixed at the
base revision's closure, and the final drop keeps it exactly.

Macro columns
~~~~~~~~~~~~~

All pins of a fakeram macro lie on one 84 um edge on M4, and the macro blocks
M1 to M4 over its whole area.

* Decoder. Six stacked pairs form three columns on each side, mirrored so that
  every pin edge faces a central column of about 47 um that holds the lane array
  and both rotators. The lanes run across the central column, because along it
  the rotators would need more vertical tracks than it has. ``cw_*`` runs along
  the north of the central column and ``hd_*`` along its south. A channel of
  about 8.6 um between neighbouring columns takes the pin escape and the hold
  buffers. The nets of the outer two columns cross the innermost column on M5
  and M6. They are up to 2 x 532 = 1,064 nets against 2,625 M6 tracks over the
  168 um of a column, or 41% before the straps.
* Conditioner. The ingress pipeline, the two history macros (one stacked pair)
  and the four 256x32 macros (one narrow column) sit at the west end, next to
  the ``in0_*`` pins on the north edge and the ``in1_*`` pins on the south
  edge. The sixteen slot macros form eight columns at the east, and the
  transfer engine sits in the channel between their lower and upper stacks,
  next to the ``cw_*`` output.
* Top region. The four reorder macros form two columns, with the packetizer,
  the FIFO and the egress stage between them and the east edge.

Channels
~~~~~~~~

The vertical channels are 10 um wide, under the 12 um limit. Each is crossed
straight from the east edge of one partition to the west edge of the next by
497 ``cw_*`` wires in its north part and 135 ``hd_*`` wires in its south part.
The channels also hold the top's M5 and M6 supply straps and any hold buffers
that the top needs on these hops (see the clock plan). A 10 um channel has
about 1,970 um2 of rows, so three buffers on each of the 632 wires would take
about 6% of it.

At a pin pitch of 0.192 um (four M4 tracks), the ``cw_*`` pins take 95 um of
the north part of a partition edge and the ``hd_*`` pins 26 um of the south
part, out of 220.32 um.

South channel
~~~~~~~~~~~~~

The south channel runs the whole length of the strip and carries the top's own
routing. Partition pins for clock, reset, scan, ``dec_id``, the grant and the
credit lie on the south edges, facing the channel.

.. list-table::
   :header-rows: 1

   * - signals
     - wires
   * - scan chains of the decoders and the top (in and out)
     - 106
   * - grant and credit
     - 14
   * - resets, ``scan_en`` and ``egress_clk``
     - 4
   * - ``core_clk`` trunk and branches at one cut, double width and spacing
     - about 12 tracks

These are about 136 tracks at the busiest cut, east of ``u_cond``. A 12 um
channel has 250 horizontal tracks on M4 and 187 on M6, so the routing takes
about a third of them and leaves room for the supply straps. The grant and
credit wires carry a register stage about every 250 um, four stages over the
800 um from the top's logic to ``u_cond``, and ``u_cond`` registers them again
at its edge. The channel's rows hold these registers and the clock buffers.

Clock plan
----------

``core_clk`` runs from its west pin along the south channel to a trunk point
near the middle of the strip, under ``u_dec1``. From there matched branches
reach the clock pin of every partition, the top's region and the channel
pipeline registers with equal latency. ``egress_clk`` runs along the channel to
the east end only.

A plain spine does not work. Neighbouring partition pins on one spine, about
190 um apart, differ by about 56 ps at FF (0.3 ps/um). A hop from an east-edge
register to the next partition's west-edge register has about 55 ps of data
delay at FF, against about 84 ps needed (56 ps of skew plus 28 ps of hold and
uncertainty). All 632 chain bits of each of the five hops, about 3,200
endpoints, would fail hold by about 30 ps (finding D7).

Matched branches remove that skew, but the derate on the clock paths after the
trunk point remains. It covers the two branches (about 150 ps each at FF for
500 um) and the two partitions' own trees (about 150 ps each at FF). The hold
budget of a hop at FF is then as follows (planned).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - data delay of a hop
     - 55
   * - hold time and uncertainty
     - -28
   * - derate, 5% of 2 x (150 + 150)
     - -30
   * - margin before any branch mismatch
     - -3

The hops will therefore need some hold padding even with well matched
branches. We add it in the top, on the chain nets in the vertical channels,
where the top's repair sees each hop through the partitions' timing views. The
partitions are not padded for a neighbour that they cannot see.

The branch lengths also absorb the difference between the internal clock
latencies of ``llr_cond`` and ``ldpc_dec``, which matters only on the first hop
(``u_cond`` to ``u_dec0``). The four decoders are identical and need no trim.
The last hop, ``u_dec3`` into the top's own logic, is trimmed the same way.

The skew between partition clock pins is checked by our own skew report, and
every hop at FF by our own flat timing script across the levels.

Target latencies
~~~~~~~~~~~~~~~~

Every register of ``core_clk`` should see the same latency L from the clock
port, midway between its early and late arrival. A partition p adds its own
insertion delay I(p), the mean latency of its registers behind its clock pin,
so the top's tree must reach that pin at L - I(p), at both corners. The tree
builder reads I(p) from each partition's timing views (its shortest and longest
clock tree paths) and balances the partition pins against the top's own
registers in that way. No partition pin gets a latency of its own in the
constraints.

The port budgets count from the mean arrival of all the block's registers, and
the ingress registers of ``u_cond`` are the registers at the block's ports in
the functional mode. They are held within 15 ps of that mean at both corners,
which is 2% of the period and half of the spread of the registers inside one
partition. The flat timing script reports I(p) for every partition and the
offset of the ingress registers from the mean. On the layouts of release 1.0
and on the 784-row decoders (run record *Flat timing of the block*, section
*Clock at the registers*):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - release 1.0, SS / FF
     - 784-row decoders, SS / FF
   * - L, mean of all registers
     - 755.8 / 479.6
     - 722.6 / 462.8
   * - I(``u_cond``)
     - 288.4 / 179.7
     - 289.5 / 180.4
   * - I(``u_dec0`` to ``u_dec3``)
     - 269.8 to 270.9 / 168.5 to 168.9
     - 290.5 to 292.3 / 181.3 to 182.8
   * - ingress registers less L, mean
     - -4.8 / +3.6
     - -6.9 / +1.2
   * - ingress registers less L, range
     - -12.9 to +1.8 / -1.3 to +7.8
     - -15.0 to -0.3 / -3.7 to +5.4

The conditioner's pin is therefore clocked ahead of a decoder's by the
difference of their insertion delays, 17.6 ps at SS in release 1.0 and none on
the 784-row decoders, whose own trees grew to the conditioner's depth. An
ingress register that is clocked at L still loses about 0.1 L to the 5% derates
between the launch reference and the capture clock (about 72 ps at SS and
46 ps at FF), because a port path earns no credit for the part of the tree that
it shares with the registers. That loss, and not a skew of the conditioner's
clock, is what the ingress budget below covers.

Partition port budgets
----------------------

Every partition port is registered at the partition edge. An input port goes
to a register before any logic, and an output port comes straight from a
register. A hop between partitions then splits the 740.7 ps period as follows.

.. list-table::
   :header-rows: 1

   * - part of a hop
     - share
     - ps
   * - launching partition, from its clock pin to its output port
     - 40%
     - 296.3
   * - channel wire and clock skew between the partitions
     - 20%
     - 148.1
   * - capturing partition, from its input port to its register
     - 40%
     - 296.3

Each partition is therefore constrained with an input delay and an output delay
of 0.6 x 740.7 = 444.4 ps on every data port. Uncertainty is charged on both
sides in the partitions' own runs but only once on the flat path, so the flat
path keeps another 22 ps. The 148 ps covers a 10 um channel and the setup skew
with its derate at SS.

``u_cond``'s outputs ``in*_tready`` face the block's pins, where the top's
budget of 300 ps applies. The 444 ps partition budget leaves 144 ps for the
top's gate with the raw ``core_rst_n``, its port buffer and the short wire to
the west pins. ``dec_id`` is a static
tie and has no budget. The raw ``core_rst_n`` into each partition's
synchronizer is bounded by a maximum delay, not by this budget.

Ingress budget
~~~~~~~~~~~~~~

The inputs ``in0_*`` and ``in1_*`` of ``u_cond`` come from the block's pins, not
from another partition. The top drives each through one port buffer and about
4 um of wire, and the block's budget of 0 to 300 ps counts from the mean clock
arrival of the block's registers. Their budget in ``u_cond`` is what this path
gives, counted from ``u_cond``'s own mean clock arrival. We measured it bit by
bit on the layouts of 63653de, as the difference between the slack of each path
in the conditioner's own timing and in the timing of the whole block, with the
top's hold cells taken out (run record *Flat timing of the block*, section
*Ingress budget*).

.. list-table::
   :header-rows: 1

   * - input delay at ``u_cond``'s pins
     - in flat timing
     - in the top's own timing
   * - minimum, FF
     - -26.3 to -14.9 ps
     - -40.8 to -29.3 ps
   * - maximum, SS
     - 374.8 to 405.5 ps
     - 350.0 to 380.7 ps

The minimum is negative although the buffer and its wire take 10 to 18 ps at
FF. The data leaves the block's pin on the early edge of the clock, while
``u_cond``'s registers are timed on the late edge. The top's tree reaches
``u_cond``'s clock pin 268.2 ps after the clock port on the early edge and
306.1 ps after it on the late edge at FF, 38 ps apart from the 5% derates, and a
path from a port earns no credit for the part of the tree that it shares with
the registers. The top's own timing counts its input delays from the mean of its
own registers only, because it sees the partitions as timing views. At FF its
reference register is clocked 14.5 ps before that of the whole block, which
makes hold 14.5 ps tighter than in flat timing, and at SS 24.8 ps before it,
which makes setup as much easier.

We budget in flat timing's frame, which counts from all the block's registers,
with 5 ps to spare: ``in0_*`` and ``in1_*`` have a minimum input delay of
-31 ps and a maximum of 410 ps, against 0 and 444 ps before. The 34 ps taken off
the maximum is setup room for the hold cells that move into ``u_cond``.

Hold on these paths is repaired in ``u_cond`` only. Until now both levels
repaired it. The conditioner padded each bit for its 0 ps minimum to its repair
margin of 20 ps. The top's own timing then still found the padded pins up to
27 ps short of its own margin of 10 ps, and the top added 175 hold cells and
turned 58 of its 129 ingress port buffers into delay cells. We keep the repair
in the conditioner for two reasons:

* The requirement comes from the ingress registers and their clock arrival,
  which the conditioner's repair sees on its own extracted wires, with room for
  cells in its west strip. The top sees these pins only through a timing view,
  and its part of the path is one buffer and 4 um of wire in a margin under soft
  blockages.
* With the new minimum, the top's own timing finds every ingress pin at the
  conditioner's hold slack less at most 9.8 ps (14.5 ps for its frame, less the
  4.7 ps by which the budget undercuts flat timing's worst bit). The conditioner
  repairs to 20 ps, so the top finds at least its own margin of 10 ps and adds
  no cells.

The second point rests on the conditioner's repair margin. A smaller margin
needs a lower minimum. On the layouts of 9e3fada the top still found some pins
under its own margin and padded them again, which took the flat setup of the
ingress to +5.20 ps and, on the 784-row decoders, to -11.55 ps. The top's flow
therefore keeps the ingress port buffers and their nets to ``u_cond`` out of its
repairs from placement on. With the hold repaired in the conditioner alone, the
flat ingress reaches +31.9 ps of setup at SS and +11.4 ps of hold at FF on the
784-row decoders (run record *Flat timing of the block*).

The 764-row conditioner of release 1.2 takes stream 0 across its north edge
and stream 1 across its south edge, so the top's wire from a block pin to
``u_cond`` grows to as much as about 70 um. Setup repair had sized the kept
port buffers down to BUFx2 on placement's estimates, and flat ingress setup
fell to -7.02 ps at SS. The top now sets each ingress port buffer to BUFx6f
before it keeps it. On the release 1.2 layouts the flat ingress then has
+14.24 ps of setup at SS and +16.92 ps of hold at FF in the base, and +16.51
and +18.60 ps in the final revision, under the aim of +20 ps. Measured again
bit by bit, the input delay at ``u_cond``'s pins in flat timing runs from
-34.1 to -18.0 ps at FF and from 386.3 to 410.1 ps at SS, so the budget's
5 ps to spare are used up and the worst minimum is 3.1 ps under it (run record
*Flat timing of the block*, section *The 764-row conditioner*). We keep the
budget: flat timing passes, and a tighter minimum would turn more of the
window into hold cells inside ``u_cond``, whose ingress setup is already the
limit.

Each new layout of the top moves these figures, although the ingress paths do
not change. Release 1.4's tops gave +9.45 ps (base, ``in1_tdata[22]``) and
+10.70 ps (final revision, ``in1_tdata[16]``) of setup at SS. **Release 1.5's
give +7.99 ps (base, ``in1_tdata[16]``) and +5.01 ps (final revision,
``in1_tdata[18]``), under release 1.2's +14.24 and +16.51 ps and release
1.4's figures: a miss in both revisions.** Hold at FF is +22.74 ps (base) and
+30.68 ps (final revision), against release 1.4's +23.14 and +19.15 ps. The
base's ingress registers take the clock 16.6 ps before the block's mean at SS
(22.2 ps at the worst register), over the 15 ps above.

The top's part of each path, from the port to ``u_cond``'s pin, was 32 to
42 ps in the layouts measured. Port buffers halfway along their wires changed
it by under 1 ps on average, and port buffers at their pins or of BUFx12f did
not raise the top's own ingress slack at global route.
What moves is the clock: the arrival at ``u_cond``'s clock pin against the
decoders' pins, which the tree builder balances within its skew limit, and the
register from whose clock arrival the input budget counts, which the
constraints take as the register nearest the block's mean arrival (midway
between its early and late arrival) and time from its late arrival. On
``in1_tdata[22]``, between the base and the final revision of one trial
layout, that reference was clocked 26.3 ps apart on the late edge at SS, while
the ingress register moved by 2.0 ps. One buffer put before ``u_cond``'s clock
pin after the tree gave the setup back in the base (+41.04 ps, with +11.51 ps
of hold), but in the final
revision the same buffer took the ingress registers 8.7 ps past the mean and
left the top's own timing 1.2 ps short of hold at ``u_cond``'s pins after the
hold ECO, so the tree is left as the builder makes it. (Run record *Release
1.5*.)

Power plan
----------

There is one supply, VDD and VSS. The drop analysis runs at the typical corner
(0.7 V), where 2.5% of the supply is 17.5 mV.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
     - drop share
   * - partitions
     - M1 and M2 rails, M5 and M6 straps, straps over every macro
     - M6
     - 1.5% (10.5 mV)
   * - top
     - M7 straps over the whole strip, joined to the partitions' M6, plus M5
       and M6 in the channels and the top's region
     - M7
     - 1.0% (7.0 mV)

The drops of the two levels add, which is why the limit is shared out.

SRAM power
~~~~~~~~~~

The Liberty view of either macro draws 1.345 pJ at each clock edge, rising and
falling, which is 3.6 mW at 1.35 GHz whenever the macro is clocked. The drop
analysis adds 3.0 mW to each 256x128 and 1.2 mW to each 256x32 on top of that
(finding D9). A busy 256x128 therefore draws about 6.6 mW, and twelve busy
macros in a decoder about 80 mW. Every SRAM clock is gated with its chip enable
so that an idle macro draws only the added figure. We size the straps for 7 mW
(10 mA) at every busy macro.

Strap sizing
~~~~~~~~~~~~

Over a macro 10 mA spreads over 1,404 um2, a current density J of 7.1 uA/um2.
A strap segment between two crossing straps at pitch p, fed at both ends and
loaded evenly, drops J x R x k x p\ :sup:`2` / 8, where R is the sheet
resistance and k is the strap pitch over the strap width. We take k = 20 (VDD
straps cover 5% of the layer) and the kit's layer resistances (M5 0.46 ohm/sq,
M6 0.38 ohm/sq).

.. list-table::
   :header-rows: 1

   * - path (planned)
     - pitch p
     - drop
     - share used
   * - partition, M5 over a macro between M6 straps
     - 5.4 um
     - 0.24 mV
     - 2% of 10.5 mV
   * - partition, M5 over a macro between M6 straps
     - 10.8 um
     - 0.96 mV
     - 9% of 10.5 mV
   * - top, partition M6 pin between M7 straps
     - 20 um
     - 2.7 mV
     - 39% of 7.0 mV
   * - top, partition M6 pin between M7 straps
     - 25 um
     - 4.2 mV
     - 60% of 7.0 mV
   * - top, partition M6 pin between M7 straps
     - 30 um
     - 6.1 mV
     - 87% of 7.0 mV

Inside a partition the macros use little of the share. At the top, the M7
straps must be no more than about 25 um apart over the macro columns.

Loading the top's analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sees each partition as an abstract. Its drop analysis must load each
partition's M6 supply pins with the total power from that partition's own drop
analysis, SRAM additions included. The M7 straps are sized for that load within
1.0%. The flow step that carries the partition powers into the top's analysis
is not built yet.

Scan and clock gating
---------------------

Mux-D scan flops replace the plain flops after the floorplan, and the chains
are stitched by placement after a first global placement. Only the flops of the
reset synchronizers stay out of the chains. The ASAP7 scan flop has only an
inverted output, so the chains invert. Each chain holds flops of one clock
domain, at most 1,500 of them. The chain count of each level is fixed by the
scan ports and sized for the flop count of the final drop, so that the drop adds
no scan port.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - capacity
     - flops (planned, final drop)
   * - ``ldpc_dec``
     - ``core_clk``
     - 12
     - 18,000
     - 8,000
   * - ``llr_cond``
     - ``core_clk``
     - 10
     - 15,000
     - 5,300
   * - top
     - ``core_clk``
     - 4
     - 6,000
     - 4,540
   * - top
     - ``egress_clk``
     - 1
     - 1,500
     - a few hundred

The first stitched layouts hold many more flops than planned: 15,184 in a
decoder, 7,386 in the conditioner and 5,198 in the top's own logic (*Scan and
reset*, section *Results*). With 8% more in the final drop, a decoder chain
reaches about 1,370 flops and a ``core_clk`` chain of the top about 1,360, so
both stay under 1,500 but with little margin. The chain counts and their
checks are described in the scan note (*Scan and reset*).

Clock gates are integrated cells with a test enable behind ``clock_gate``, tied
to ``scan_en`` so that every gated register shifts. Every register bank of four
bits or more that holds its value under an enable is gated. Synthesis infers
the gate where the bank has no synchronous reset. Where it has one, the RTL
instantiates the gate and opens it in reset as well, because synthesis gates
no register that resets synchronously. The SRAM wrappers instantiate their
own. ``make check-clock-gating`` holds every level's netlist to this rule
(*Scan and reset*, section *Clock gating*).

Throughput budget
-----------------

Each channel at its peak carries 3,800 subcarriers of 4096-QAM (12 bits each)
every 40.94 us, with 25 kHz spacing and the shortest cyclic prefix. That is
1,114 Mbit/s of coded bits, and 2,228 Mbit/s for the two channels.

A decoder spends at most 2d + 10 + 4 cycles on a sub-layer of degree d. That is
d cycles of phase 1, the 10-cycle posterior loop, d cycles of phase 2 and 4
cycles for bank bubbles and the change of sub-layer. A layer has F sub-layers.
Load and unload add at most 3% of a codeword. With the layer degrees of the
code tables this gives the following at 60 lanes and ten iterations
(planned).

.. list-table::
   :header-rows: 1

   * - code
     - layer degrees
     - F
     - cycles per iteration
     - cycles with load and unload
     - Mbit/s per decoder
     - Mbit/s for four
   * - short
     - 15, 16, 16, 16, 16
     - 1
     - 228
     - 2,348
     - 644
     - 2,575
   * - medium
     - 26, 27, 26, 26, 26
     - 3
     - 996
     - 10,259
     - 782
     - 3,127
   * - long
     - 33, 34, 34, 34, 34
     - 6
     - 2,448
     - 25,214
     - 867
     - 3,469

The short code is the slowest and still clears the requirement by about 15%.
Early stop only adds margin. The measured figure comes from the top bench's
sustained run of short codewords at ten iterations on both streams
(``test=workload``), which prints ``FIGURE throughput_mbps``.

The ingress needs 2,228 / 1,350 = 1.65 LLRs a cycle across both streams, and a
beat carries up to four, so the streams are far from their limit. The codeword
chain carries 21 beats for each short codeword, about 3% of its cycles at the
required rate.

Final RTL drop
--------------

The final drop adds two statistics to each decoder, on the posterior write
path:

* a count of unsatisfied checks for every iteration,
* an eight-bin histogram of the final posterior magnitudes.

Both leave on ``hd_*`` as statistics beats (``hd_type`` 3), and the top gathers
them into statistics packets (``eg_tuser`` 2). Their report format is not yet
approved, so the base revision ships without them. The following is reserved
from the base revision on:

* the beat and packet types on both chains and on the egress,
* two statistics words per result in every reorder buffer,
* room for 8% more cells in the decoders, whose outline is sized for their
  utilization band with them (section *Utilization*), and in the top's region,
* the scan chains, sized for the drop's flop count.

The block outline and every pin stay exactly where the base revision put them.
Partition outlines and ports may be redrawn inside the block.

Egress side through the resets
------------------------------

Either reset can fall at any phase of both clocks, and the egress side must
still offer whole beats and count exactly the packets that the receiver took.
We meet that as follows.

* ``top_reset_ctrl`` takes the output of ``u_core_reset_egress`` through a
  two-flop ``bit_sync`` (``u_core_reset_egress_hold``), and
  ``core_reset_egress_n`` is that output ORed with ``scan_en``. Every egress
  use of the core reset then changes only just after an ``egress_clk`` edge,
  so a core reset never chooses the output register's load inside its window.
* The 16 FIFO words carry no reset. They are data registers that the pointers
  qualify, and the read side may load one for two edges after a core reset
  falls.
* After a core reset the write pointer moves to zero only at the fourth
  ``core_clk`` edge after ``u_core_reset`` releases. With a reset of the
  interface's minimum length that is at least 13 core periods (9,629 ps) after
  the fall at the pin.
  The read side has stopped loading by the raw reset's bound in the constraints
  (four core periods, 2,962.8 ps) plus two egress edges and a setup window,
  under 5.6 ns after the fall, so it cannot load a stale word or see the
  pointer jump at any skew between the two synchronizers that the constraints
  allow. After an egress reset alone the pointer moves at once, since the
  egress side is cleared by then.
* The acceptance of a last beat is decided from ``egress_rst_n`` at the pin,
  sampled by ``u_egress_reset_sample`` and timed as an ``egress_clk`` input
  with 900 ps of input delay, as a receiver at the pins judges it. The
  completed-packet count steps from a flop that takes the beat's acceptance
  and a second flop behind it, when that sample shows that ``egress_rst_n``
  was 1 at the edge. Neither flop is cleared by an egress reset. The raw
  reset's synchronizer, up to four core periods after the pin, takes no part.
* The egress side stops on the same sample. ``eg_tvalid`` is the output
  register's valid bit gated with it, so nothing is offered from the edge
  after the sample falls, and from the edge at which it shows the fall the
  handshake takes no beat as accepted, nothing is loaded from the FIFO and the
  register is held clear. The stop is held until ``u_egress_reset`` has
  asserted, so a reset tree of any delay within its bound can not clear a
  beat offered after the rise at the pin. The beats loaded at the first two
  edges at which the pin is 0 are offered only at those edges, and the
  interface's minimum reset of two edges holds the pin at 0 there, so the
  receiver takes neither and the count agrees with it.
* The raw ``egress_rst_n`` reaches its synchronizers at the east end, about a
  millimetre from its pin, through a chain of BUFx12f repeaters at an even
  pitch of at most 80 um along the south channel, which the flow lays and
  keeps. Its bound counts from the pin's input delay at the egress registers'
  mean clock arrival, so it leaves the wire about 1.3 ns; the small buffers
  that repair for the design rules had laid took about 1.9 ns.
* ``in0_tready`` and ``in1_tready`` are the conditioner's ready outputs gated
  with the raw ``core_rst_n`` at the top, so that no beat transfers after the
  fall. The path is bounded to 300 ps from pin to pin.
* Every concurrent assertion is disabled while ``scan_en`` is 1.

The egress side stops loading FIFO beats at e3 after a core reset and leaves
the core reset at e4. Neither shows in the packets, because the core side
starts no packet for at least 259 core cycles after its reset. The completed
count steps two egress edges after the last beat, which the core side's rewind
after an egress reset waits out by far.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - ``core_rst_n`` to ``in0_tready`` and ``in1_tready``
     - at most 300 ps, pin to pin
   * - ``egress_rst_n`` to ``u_egress_reset_sample``
     - setup and hold met with 900 ps and 0 ps of input delay
   * - raw resets to every synchronizer
     - at most four core periods (2,962.8 ps)
   * - setup at SS and hold at FF
     - met at every level, in both revisions

Verification and flow
---------------------

This specification and a bit-accurate reference model come before the RTL. The
model covers the encoder, a seeded channel, the conditioner arithmetic, the
fold and the layered decoder, and serves as the scoreboard of every bench.

* The top bench is self-checking and written from the specification by an
  engineer other than the RTL's author. Its sustained workload run gives the
  throughput and the activity for the power analysis.
* Each partition has a short bench of its own for coverage and mutants at its
  level.
* Our own scripts cover utilization, the SLVT share, channel widths, chain
  lengths, a scan shift simulation through every chain, a four-state
  simulation of reset, flat timing across the levels, and the floorplan and
  scan targets in CI.

The runs, what each checks and their results are in the verification note
(*Verification*). The findings of the design review and the runs that cover
them are in the review note (*Design review*).

Each level is signed off on its own against the limits of this specification,
the partitions before the top. The design is signed off when one clean rebuild
of every level passes sign-off and our own scripts pass. Until then each miss
is listed with its figure in the pending list of the sign-off configuration.

The flow runs the partitions first. The top then reads their abstracts and
timing views. Each stage saves a database.

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - synthesis
     - SS corner, LVT, RVT and SLVT cells, clock gates inferred
   * - floorplan and macros
     - outline, macros placed by query from the data flow, pins, keep-outs
   * - power grid
     - rails, straps and supply pins per level
   * - scan swap
     - plain flops to mux-D scan flops
   * - placement and scan stitch
     - timing-driven global placement, chains stitched by location, detailed
       placement
   * - clock tree
     - partition trees, then the top's trunk and matched branches
   * - repair
     - setup, hold, slew, capacitance and fanout
   * - routing
     - global and detailed routing
   * - ECO
     - a script on the frozen database: timing repair after routing, and the
       functional patch of release 1.3
   * - GDS
     - the merged layout of each level
