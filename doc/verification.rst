Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/ibanda_tb.sv``, written from the interface note (*Ibanda-LDPC
interface*) without reference to the RTL. It plays both demapper streams and
the receiver on ``eg_*``, and it compares every egress beat with the reference
model in ``model/``. Each partition also has a short bench of its own, which
sign-off uses for coverage and mutants at the partition's level.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/ibanda_tb.sv``
     - clocks, resets, the design (``dut``), the twelve sign-off runs and two
       more workload runs
   * - ``tb/ibanda/ingress_driver.sv``
     - one AXI4-Stream master for each of ``in0_*`` and ``in1_*``
   * - ``tb/ibanda/egress_monitor.sv``
     - ``eg_tready``, the AXI4-Stream and reset rules, packet assembly
   * - ``tb/ibanda/ibanda_stimulus_pkg.sv``
     - profiles, bursts of codewords, pilots, configuration beats
   * - ``tb/ibanda/ibanda_scoreboard_pkg.sv``
     - the model instances, expected results and responses, the checks
   * - ``tb/ibanda/design.f``, ``bench.f``, ``ibanda_tb.f``
     - file lists, from the project root (design, bench, both)

``core_clk`` runs at ``+period_ns`` (0.7407 ns when it is not given) and
``egress_clk`` at 1.25 ns, started 0.3137 ns after it so that the two clocks
keep no fixed phase. Both resets are asserted from time 0 for 20 core cycles.
The egress reset is released first and the core reset three cycles later. The
clocks (0) and resets (1) are set where they are declared, so the resets
always fall at time 0 and a random start of the bench cannot clock the design
before its synchronizers are cleared. The bench sets its own time unit (1 ns,
precision 1 ps), so it needs no timescale option. Each run is chosen with
``+test=NAME``. ``+seed=N`` changes the channel and ``+verbose`` prints every
codeword and burst.

Stimulus
--------

Every run first writes the profiles of minislots 0 to 63 of both streams
(``test=config`` writes all 256). Minislot 16g + b has bit loading b, where 13
to 15 act as 12, and code g, where 3 acts as short. The reserved bits carry a
fixed pattern, which must read back as written.

A burst is a list of codewords, each encoded by the model from random
information bits and sent through the model's AWGN channel. Four settings are
used:

.. list-table::
   :header-rows: 1

   * - setting
     - Es/N0
     - typical outcome
   * - clean
     - 8 dB
     - one iteration
   * - moderate
     - 4 dB
     - a few iterations
   * - heavy
     - 2.5 dB
     - often the iteration limit
   * - hopeless
     - -3 dB
     - never converges

The channel draws from the model's own generator, seeded from the run name,
so both simulators see the same codewords. The beats of a burst are built when
the driver reaches it, from the profiles in force at that point. Each
subcarrier takes a random bit loading (or a fixed one) and is sent as its
parts, sometimes with a surplus part. A subcarrier that carries the first LLR
of a codeword uses a minislot of that codeword's code, and the last
subcarrier of a burst has the bit loading that ends the last codeword on the
``tlast`` beat, unless the run asks for a padded codeword. Impulse flags are
set on a given share of beats, pilot beats go ahead of the data, and idle
cycles can be placed between beats. Configuration beats always have
``in0_tlast`` = 0.

Scoreboard
----------

The bench predicts from what the design accepted, in the order it accepted
it:

* Every data or pilot beat accepted on ``in0`` or ``in1`` goes to the model's
  conditioner. Configuration writes go to the model's conditioner registers
  and to the bench's copy of the decoder and top registers.
* Every codeword that the model completes is decoded at once by the model's
  decoder, with the iteration limit and offset then in force, and is expected
  next on its stream. The bench keeps all four decoders set alike except while
  a run changes them.
* A read is expected on the queue of its target, with the value the register
  holds when the read is accepted. Reads whose value depends on traffic
  (counters, status, credits) are only issued when nothing is in flight.
* A core reset resets the model's conditioner, which then discards each
  stream through its first ``tlast``, and the bench's register copy. Once the
  open packet is closed, every expected result and response is dropped and
  sequence numbers restart at 0.

Each result packet must carry the next sequence number and match the next
expected codeword of the stream named in its header: code, iterations,
converged, padded, reserved bits zero, and every data beat bit for bit. The
decoder field may name any decoder. Each response must be the next expected
one of its target, with the same tag, data, error flag and zero reserved
bits. A stream-0 codeword and a stream-1 codeword must take sequence numbers
in the order of the cycles in which their last beats were accepted, and
``test=ordering`` requires that a stream-0 codeword completed in the same
cycle gets the lower number. Other runs allow 32 cycles either way.

The monitor checks at every egress cycle:

* ``eg_tvalid`` is known once the reset has acted, and data, ``eg_tlast`` and
  ``eg_tuser`` are known on a valid beat.
* ``eg_tvalid`` is never withdrawn and the beat never changes while it waits,
  except in an egress reset.
* ``eg_tuser`` is the same on every beat of a packet, a packet has the beat
  count of its type, ``eg_tlast`` is on its last beat only, and no statistics
  packet appears.
* ``eg_tvalid`` is 0 during an egress reset, and an open packet cut by one is
  compared as far as it went and must be sent again from its start.
* During a core reset, from eight egress cycles after it is asserted, only the
  beat that was on offer may be accepted, then one abort beat (all data 0,
  ``eg_tlast`` 1) if a packet is still open, and then nothing until the core
  side is out of reset. An abort beat without an open packet or without a
  core reset is a miss.

Each driver checks that its ``tready`` is 0 during a core reset and for the
first 256 cycles after the reset is released, and that it is known outside
the reset. The driver drops ``tvalid`` while the core reset is asserted and
offers its beat again in the first cycle after the release.

A run fails on any miss, on a step that does not finish within its cycle
limit, or on the watchdog (150,000 core cycles, 200,000 for
``workload_medium`` and 400,000 for ``workload_long``), and it stops after 1,000
misses. Its last line is ``BENCH PASS`` or ``BENCH FAIL``.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks
     - finding or rule
   * - ``workload``
     - 24 short codewords at ten iterations (hopeless channel), both streams
       at bit loading 12 with no gaps, so that all four decoders stay busy.
       Prints ``FIGURE throughput_mbps``, the coded bits of results 6 to
       N - 3 over the core cycles between their last beats, at 1.35 GHz. Each
       decoder must leave a result in that window, and the run prints each
       decoder's result spacing in it. It is the activity for power.
     - throughput of at least 2,228 Mbit/s
   * - ``workload_medium``, ``workload_long``
     - the same with medium and long codewords, which print
       ``FIGURE throughput_medium_mbps`` and ``FIGURE throughput_long_mbps``.
       Sign-off takes at most twelve runs of a bench, so these two stay out
       of its list. ``make -f tb/throughput.mk throughput`` runs all three
       workload runs in the four-state simulator, and CI runs it.
     - throughput of at least 2,228 Mbit/s on every code
   * - ``codes``
     - all three codes on both streams, bursts of several codewords with
       subcarriers that cross codeword boundaries, random bit loadings and
       surplus parts, 2% to 4% impulse beats, pilots with scales other than 1,
       idle cycles on ingress, and two padded codewords
     - conditioning, compaction and decoding against the model
   * - ``early_stop``
     - iteration limits 3, 0 (acts as 1) and 15 (acts as 10) with offsets 2, 3
       and 0, converging and non-converging codewords, and the decoder
       registers read back after each. Then 48 short codewords at bit loading
       12 on both streams (heavy, moderate, and clean with wrong-sign LLRs in
       the last two block columns), more than the decoders can take, so each
       decoder must decode at least 6 of them. Then 132 clean short codewords,
       so that sequence numbers pass 128 and every sequence-table entry is
       used.
     - early stop, iteration-limit register
   * - ``backpressure``
     - mixed codes with ``eg_tready`` at 30% and 20% ingress gaps, with reads
       and writes of several targets between the bursts
     - AXI4-Stream rules on ``eg_*``
   * - ``parity_columns``
     - long codewords (and one medium) with 40 to 90 wrong-sign LLRs in the
       last two block columns, bit for bit
     - D1
   * - ``core_reset``
     - a core reset while a result beat is on offer in the middle of its
       packet, with ``eg_tready`` low for 30 egress cycles of the reset. The
       held beat, one abort beat, and then silence are required. Reads of
       decoder 0 and of the credit count are offered in the first cycle after
       the release and must each be answered once. Traffic then resumes from
       sequence number 0.
     - D2, S3, core reset alone
   * - ``egress_reset``
     - ``eg_tready`` held low until the first result lies wholly in the FIFO,
       three of its beats taken, then an egress reset. A second egress reset
       cuts a medium result after ten or more beats under random
       back-pressure. ``eg_tready`` is 1 in the first cycle after each. Every
       result and response must then arrive exactly once.
     - D2, S1, egress reset alone
   * - ``pilots``
     - frame 0 without pilots (count 0), then frames 1 to 9 with a pilot on
       each of 64 minislots per stream (powers 0, 65,535, 1,024, a ramp and
       others), ``ref_exp`` 12 on stream 1, map entries read after every
       frame, a core reset while pilots and data are in flight, the swept map
       read back, and frames 1 to 3 again. In every frame the 64 pilot beats
       of each stream come back to back, and the last twelve must be
       accepted nine cycles apart (*Conditioner micro-architecture*, *Pilot
       tracking*).
     - D3, S4
   * - ``credits``
     - 20 back-to-back reads with ``eg_tready`` held low. Exactly 8 must be
       accepted and ``in0_tready`` must be low on the ninth. Then every
       response once and in order per target, and 30 more reads among results
       under random back-pressure.
     - D4
   * - ``cut_codeword``
     - a core reset in the middle of a medium and a long codeword while both
       streams keep sending, with a write and a read inside the discarded
       stretch. Only the later codewords may produce results, and the
       completed-codeword counters must agree.
     - S2, discard through the first ``tlast``
   * - ``config``
     - every register of every target read and written, including reserved
       bits, writes to read-only registers (which must change nothing), error
       responses at unmapped offsets of each target, counters after traffic, a
       decoder write during a decode (the running codeword keeps ten
       iterations, the next runs three), and a profile write behind beats of
       its minislot on stream 0
     - *Configuration registers*, *Requests that meet*
   * - ``ordering``
     - pairs of codewords that complete in the same cycle on both streams (at
       least three pairs required), then a slow medium codeword ahead of three
       fast short ones, with the top status read while they wait (a busy
       decoder and a held result required). Then four long codewords at limit
       3 that never converge, and six short ones on stream 1 once the top
       status shows every decoder busy. Exactly four of them must complete
       2,500 cycles later, with every decoder still busy. Then twice more
       four long codewords, and once every decoder is busy and the slots are
       empty, four codewords on stream 0 alone, one of them medium: in slot 2
       the first time and in slot 3 the second. Each codeword must come out
       as the model gives it, so a slot that reads its codeword with another
       slot's word count fails.
     - sequence order, same-cycle rule, four conditioner slots
   * - ``reset_on_offer``
     - ``core_rst_n`` falls 200 ps after the edge that puts a ``tlast`` beat on
       offer, on each stream, and with a configuration write on offer. Both
       ``tready`` outputs must be 0 at every edge in the reset, no beat may
       transfer in it, and the burst of two codewords sent after the ports
       reopen must be decoded. The sign-off run ``core_reset`` holds it too.
     - R14-1, core reset alone
   * - ``shift_mode``
     - traffic, then both clocks at 10 ns with ``scan_en`` 1 and random
       ``scan_in`` for 200 cycles of each. No assertion may fire. The sign-off
       run ``egress_reset`` holds it too.
     - R14-4
   * - ``egress_reset_tree`` (simulator only)
     - ``egress_rst_n`` reaches ``u_egress_reset`` and ``u_egress_reset_core``
       1,000 or 2,962 ps late, and falls 100 to 1,150 ps before the edge that
       would take the last beat of a result or a response, which the receiver
       then leaves. It stays low for 6 egress edges, or for
       ``+egress_reset_edges=N``: ``make mend-bench`` runs 2 and 3 edges at
       2,962 ps as well, the interface's minimum and one edge more. Every
       packet must arrive exactly once.
     - R14-2, R13-2, R15-1
   * - ``core_reset_skew`` (simulator only)
     - ``u_core_reset_egress`` sees ``core_rst_n`` 1,900 or 2,962 ps after
       ``u_core_reset``, with the FIFO idle after a full wrap, at eight phases
       of the fall. No beat may be offered between the fall and the ports'
       reopening.
     - R14-3
   * - ``reset_phases`` (simulator only)
     - 1,028 resets stepped across the egress period, with a window check on
       the output register (section *Release 1.3*)
     - R13-1, egress through a reset of one domain

Choices the bench makes
-----------------------

The interface leaves a few points open. The bench takes these readings:

* A read of the credit count (0x420) may return the count with or without its
  own credit.
* Pilot beats are kept out of the stretch that a core reset discards, since
  it is not stated whether they count as data there. The model discards them.
* A read is admitted only with a credit held, so exactly eight reads are
  accepted while no credit returns.
* A write to a read-only register changes nothing.
* No read is sent to a target number that the interface does not list.
* A codeword completes in the cycle in which its last beat is accepted, the
  same for both streams, so the same-cycle rule is judged at the ports.

Partition benches
-----------------

The top's bench tests each partition where it stands (``dut.u_cond`` and
``dut.u_dec0``), and it gives the partitions' power from its workload run. The
two partition benches drive a partition's own ports and play the neighbours
that the top would be. Both compare with the same reference model, instantiate
the partition without a parameter override, run from ``+test=NAME`` and end on
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - bench
     - files
     - what it plays
   * - ``tb/llr_cond_tb.sv``
     - ``tb/llr_cond/llr_cond_tb.f`` (RTL in ``llr_cond_rtl.f``)
     - both demapper streams, the top's grants and credit returns, four
       decoders that take each codeword from the chain
   * - ``tb/ldpc_dec_tb.sv``
     - ``tb/ldpc_dec/ldpc_dec_tb.f`` (RTL in ``rtl.f``)
     - the codeword chain from the west with beats for other decoders mixed in,
       and decision-chain traffic from the upstream decoders

The conditioner bench checks every chain beat: slot-ready notices against the
model's completed codewords, each header and sub-block against the model's
folding, and forwarded configuration beats and responses in order. It also
checks that both ``tready`` outputs stay low for 256 cycles after each reset,
and that a pilot beat holds its stream for nine cycles (*LLR conditioner*,
*Pilot tracking*). Its watchdog is 400,000 cycles.

The chain monitor is off while the conditioner is in reset, so a test of its
own covers the chain outputs there (``make cond-reset-test``,
``tests/cond_reset``). The test grants an idle slot, which makes the transfer
engine send the header and sub-blocks of an empty short codeword, and drops
``core_rst_n`` one cycle later in each of twelve runs after the header leaves.
A checker bound into ``llr_cond`` requires every ``cw_out_*`` bit to read 0
from the first edge at which the synchronized reset is low, and at least one
reset whose first edge finds a beat in the chain or output register. On the RTL
of release 1.2 it sees 57 cycles of reset, 3 of them starting with a beat on
the chain, and no fault. On a copy whose output register has no reset it fails
with 3 faults.

The decoder bench checks that every codeword-chain beat leaves two cycles after
it arrived, that upstream decision beats pass unchanged, and that the
decoder's own beats (results, status and responses) fill only idle cycles and
match the model's decoder bit for bit. Its watchdog is 400,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bench
     - run
     - what it checks
   * - ``llr_cond_tb``
     - ``loadings``
     - bit loadings 0 to 15, every code, impulse erasure, surplus parts, a short
       codeword ending on ``tlast`` and a medium one cut short
   * -
     - ``pilot``
     - frames 1 to 9 and the count-0 rule, map reads after every frame,
       ``ref_exp`` changes behind pilot beats, 24 back-to-back pilot beats on
       each stream spaced nine cycles, a reset in mid-traffic and seventeen
       frames after it
   * -
     - ``long``
     - long codewords on both streams at once, 254 rows of a slot
   * -
     - ``credits``
     - 24 reads with the credits withheld: exactly eight admitted and
       ``in0_tready`` low
   * -
     - ``reset``
     - a core reset in mid-codeword with both streams running on, and beats
       offered in the first cycle after the release
   * -
     - ``same_cycle``
     - both streams complete a codeword in one cycle, stream 0 first
   * -
     - ``profile``
     - profile writes behind beats of their minislot on both streams
   * -
     - ``config``
     - every register and target, reserved bits, unmapped offsets
   * -
     - ``random``
     - mixed traffic of pilots, reads, profile writes and bursts
   * - ``ldpc_dec_tb``
     - ``short``
     - short codewords at 3.5 dB and 2 dB, a codeword whose checks all hold
       while a posterior sign still changes, and one held to ten iterations
       (prints ``FIGURE cycles``)
   * -
     - ``medium``
     - medium codewords at 3.0 dB and 2.2 dB
   * -
     - ``long``
     - a long codeword, and one with errors in the last two parity columns
       and reads during its unload
   * -
     - ``limits``
     - six control settings (limits 0, 1, 3, 15, 12 and 7, offsets 0 to 3)
   * -
     - ``config``
     - every offset, writes to read-only and unmapped offsets, a control write
       during a decode, eight reads behind saturated upstream traffic
   * -
     - ``merge``
     - 40 foreign beats, upstream traffic at 50% to 85%, responses and
       results waiting for the same idle cycles
   * -
     - ``reset``
     - resets during a decode, after a short idle time and in the middle of a
       load, each followed by an access in the first cycle after it

Lane counts
~~~~~~~~~~~

The decoder stays legal from 20 to 90 lanes. ``make -f tb/lanes.mk lanes``
runs the decoder bench at 45 and 90 lanes (``LANE_COUNTS``). Because the bench
may not override the decoder's parameters, the fragment copies
``rtl/ldpc_dec/ldpc_dec.sv`` into ``build/verif/lanes/N/`` with the default
changed to N, and gives the bench's own ``LANES`` parameter the same value. It
prints one line for each run, the short codeword's cycles and throughput, and
a ``LANES N PASS`` or ``LANES N FAIL`` line, and it fails if any run fails. A
bench at another width than the decoder fails every run, which we saw with the
45-lane bench against the 60-lane RTL.

Results
-------

Before the RTL could run, we checked the bench against a behavioral stand-in
of the block, built on the model and kept outside the repository. All twelve
runs passed on it under Verilator and under the four-state simulator, also
from random and all-ones starts of the bench's variables. Each of ten faults
seeded into the stand-in then failed the run aimed at it:

.. list-table::
   :header-rows: 1

   * - seeded fault
     - run
     - first miss
   * - no abort beat
     - ``core_reset``
     - ``eg_tuser`` changed within a packet
   * - packets already accepted sent again after an egress reset
     - ``egress_reset``
     - result of sequence 0 not expected
   * - stream 1 first on a same-cycle completion
     - ``ordering``
     - stream 1 got the lower number
   * - sweep of 200 cycles
     - ``codes``
     - ``in0_tready`` rose 200 cycles after the reset
   * - no discard after a core reset
     - ``cut_codeword``
     - result not expected
   * - stored scale used at count 0
     - ``pilots``
     - header and data of the first codeword
   * - nine credits
     - ``credits``
     - 9 reads accepted
   * - one result bit inverted
     - ``workload``
     - data beat 2
   * - ``eg_tvalid`` withdrawn
     - ``backpressure``
     - ``eg_tvalid`` withdrawn
   * - decoder write applied to the running codeword
     - ``config``
     - header of the codeword being decoded

The RTL was then run as it stood in the working tree before its first commit,
with the files of ``tb/ibanda/design.f``. Runtimes are wall-clock seconds on
this machine, one run at a time, after a build of about 65 s. Verilator was
built as sign-off builds it (``--binary --timing``) and run with
``+period_ns=0.7407``.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
     - core cycles
   * - ``workload``
     - pass, 1.23 s
     - pass, 1.43 s
     - 14,967
   * - ``codes``
     - pass, 2.25 s
     - pass, 1.12 s
     - 28,364
   * - ``early_stop``
     - pass, 0.83 s
     - pass, 0.77 s
     - 10,572
   * - ``backpressure``
     - pass, 1.41 s
     - pass, 0.85 s
     - 18,559
   * - ``parity_columns``
     - pass, 2.75 s
     - pass, 1.13 s
     - 30,577
   * - ``core_reset``
     - pass, 0.40 s
     - pass, 0.58 s
     - 4,847
   * - ``egress_reset``
     - pass, 0.56 s
     - pass, 0.65 s
     - 6,104
   * - ``pilots``
     - pass, 2.01 s
     - pass, 1.11 s
     - 23,974
   * - ``credits``
     - fail, 0.39 s
     - fail, 0.52 s
     - 3,489
   * - ``cut_codeword``
     - pass, 0.73 s
     - pass, 1.05 s
     - 9,761
   * - ``config``
     - pass, 1.44 s
     - pass, 0.95 s
     - 20,231
   * - ``ordering``
     - pass, 2.12 s
     - pass, 0.75 s
     - 16,898

The twelve Verilator runs take 16.1 s together. The core cycles are those of
the Verilator run. The workload run gives ``FIGURE throughput_mbps 2546``
against the required 2,228, from 15 results over 8,905 core cycles (results 6
to 21) with every decoder busy.

One miss was open against the RTL in that state. In ``credits``, with ``eg_tready`` held
low, 13 reads are accepted against 8 credits. In the four-state run the ninth
(tag 9, to decoder 2) is accepted in core cycle 634, and ``in0_tready`` stays
low only from the fourteenth (tag 14) in cycle 643. Every response then
arrives once and in order, so nothing is lost, but the design admits five
reads without a credit.

An earlier state of the RTL also drove ``in1_tready`` unknown in the
four-state ``workload`` run (core cycle 1147), which Verilator's two-state
values hid. The conditioner change that followed cleared it.

Line coverage, as Verilator counts it over the twelve runs, is 95.7% of the
RTL (642 of 671 points). By level it is 94.3% in the top's own logic, 96.0% in
``llr_cond`` and 97.7% in ``ldpc_dec``.

The ``credits`` miss is gone on the RTL as committed. All twelve runs pass in
the sign-off coverage build of ``ibanda-keep-cov`` below (``credits`` in
0.66 s), and ``credits`` also passes in the four-state simulator.

Sign-off coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level was run with ``signoff run CONFIG --only coverage,mutants -j 4``,
one level at a time, with its output in ``build/verif/RUN``. The partitions
are tested where they stand by the top's bench and by their own bench, which
``signoff/NAME.toml`` lists as ``[[extra_bench]]``. Coverage counts every run
of both benches, and at a release only the top's bench counts, so both figures
are given.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - lines
     - branches
     - mutants, all
     - mutants, control
     - time (coverage, mutants)
   * - ``ibanda``
     - ``ibanda-cov``
     - 99.9%
     - 98.9%
     - not judged
     - not judged
     - 106 s, 557 s
   * - ``ibanda``
     - ``ibanda-keep-cov``
     - 99.9%
     - 98.9%
     - 22 of 30
     - 16 of 20
     - 141 s, 1,084 s
   * - ``ibanda``
     - ``ibanda-keep-cov2``
     - 99.9%
     - 98.9%
     - 23 of 30
     - 18 of 20
     - 96 s, 940 s
   * - ``llr_cond``
     - ``llr_cond-cov``
     - 100% (100%)
     - 100% (99.3%)
     - 29 of 30 (29)
     - 19 of 20 (18)
     - 170 s, 470 s
   * - ``llr_cond``
     - ``llr_cond-cov2``
     - 100% (100%)
     - 100% (99.3%)
     - 30 of 30 (29)
     - 19 of 20 (18)
     - 119 s, 390 s
   * - ``ldpc_dec``
     - ``ldpc_dec-cov``
     - 100% (100%)
     - 99.1% (99.1%)
     - not judged
     - not judged
     - 146 s, 227 s
   * - ``ldpc_dec``
     - ``ldpc_dec-keep-cov``
     - 100% (100%)
     - 99.1% (99.1%)
     - 28 of 30 (27)
     - 17 of 20 (17)
     - 113 s, 632 s

Figures in parentheses are those of the top's bench alone. The bars are 90%
of lines and of branches, 26 of 30 mutants and 14 of 20 in control logic.

At ``ibanda`` and ``ldpc_dec`` the mutant check could not start. With no
mutant on, the decoder as Yosys reads it failed ``workload``, ``codes``,
``early_stop`` and four more runs of the top's bench on decoded data bits
(``ibanda-cov``: result seq 0, data beat 1 is ``...8ebb4755...``, expected
``...8ebbc755...``). We took the decoder through the same Yosys reading
ourselves and swapped its units back to RTL one group at a time. Only
``dec_check_mem`` matters. Its sign-word write
(``sign_word[sign_slot * LANES +: LANES] <= sign_bits``) is written by Yosys
as a part-select with a negative base, and Verilator 5.046 evaluates such a
select as a shift the wrong way, while the four-state simulator gives the
standard result. The written decoder passes all seven runs of its bench in
the four-state simulator, so the fault lies in the simulation of the written
netlist and not in the RTL.

The ``keep`` runs use copies of the configurations in ``build/verif/`` that
add ``[[mutants.keep]]`` for ``dec_check_mem``, so that the module is
simulated as written and gets no mutant. A loop over the eight sign slots with
a constant base in each arm (``for`` over ``slot``, then
``sign_word[slot * LANES +: LANES]`` when ``sign_slot`` equals it) avoids the
select. With that change the decoder as Yosys reads it passes all seven runs
of its bench in Verilator, and the RTL passes them in the four-state
simulator.

The RTL now has that loop (commit 1e73974), and the committed configurations
carry no keep entry. On that RTL the decoder level's mutant check passes
(``--only lock,design,bench,mutants``, run ``ldpc_dec-mutants``), and the top's
catches 23 of 30 and passes the control bar (run ``ibanda-mutants``). The top's
miss stands in the pending list.

Surviving mutants
~~~~~~~~~~~~~~~~~

One survivor of the conditioner got a test. Mutant 28 moved the pilot
write-back of ``u_stream0`` from step 8 to step 9, which only delays the next
beat of the stream by one cycle. The ``pilot`` run of ``llr_cond_tb`` now
sends 24 pilot beats back to back on each stream and requires the last twelve
to be accepted nine cycles apart. It failed on a copy of ``cond_stream.sv``
with the mutant (``stream 0: pilot beat 21 accepted 10 cycles after the one
before``), and ``llr_cond-cov2`` reports the mutant caught by that run.

The survivors below change no output under any input that the interface
allows, so no test can catch them. Each was left undecided by the proof.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level, mutant
     - change
     - reason
   * - ``llr_cond`` 104 (control)
     - ``cond_transfer.sv:263``, ``write_rank == CHUNK + 1`` stuck at 1 for
       column buffer entry 135
     - The entry takes a row other than its own only when the column starts
       at byte 57 or later of a row. Only the medium code starts there, and
       its 180-LLR column then spans four rows, so the right row (rank 3) is
       always written last.
   * - ``ldpc_dec`` 1
     - ``dec_unload.sv:197``, ``local_code[0]`` stuck at 1 in the medium arm
       for column bit 138
     - A short codeword then sets bit 138 of the column buffer, which the
       short code's column mask (56 bits) removes.
   * - ``ldpc_dec`` 8
     - ``ldpc_dec.sv:293``, ``unload_read`` stuck at 1 into the posterior
       memory
     - The memory also reads the unload address in cycles in which the
       controller does not read. Each controller read is still taken from
       the output register in the cycle after its access, before an extra
       read can replace it.
   * - ``ldpc_dec`` 108 (control)
     - ``dec_unload.sv:207``, ``e % FOLD[0] == head_sub`` stuck at 1
     - The short code has a fold of 1, so ``head_sub`` is always 0 and the
       compare is always true.
   * - ``ldpc_dec`` 109 (control)
     - ``dec_ctrl.sv:393``, lost reset of ``q_bank`` and ``bank_history``
     - Every Q bank tag is written before phase 2 reads it, and the bank
       history is shifted in every cycle.
   * - ``ldpc_dec`` 112 (control)
     - ``dec_unload.sv:260``, reset value of ``packed_count`` 1
     - ``start`` clears the count before any beat of a result is formed.

At the top, ``ibanda-keep-cov`` missed the bar of 26 with 22 of 30 (18 failed
runs and 4 hangs), and passed the control bar with 16 of 20. Sign-off did not
try its proof on these survivors because the design is too large, so none was
replaced as equivalent. The partition benches cannot serve here, because an
extra bench must have the same top. The longer ``early_stop`` run below
caught mutants 26, 90 and 92 in ``ibanda-keep-cov2``, which still misses the
bar with 23 of 30 and passes the control bar with 18 of 20. The twelve runs
took 25.6 s together in its coverage build, ``early_stop`` 3.6 s of it.

The draw now numbers mutants 26, 16 and 17 of the table as 27, 17 and 18.
Run again on the bench of commit 4c94546 (``ibanda-mut1``, ``signoff run
--only mutants``), the check caught 23 of 30, with survivors 0, 4, 6, 14, 15,
17 and 18. The top grants the lowest-numbered idle decoder whose buffer has
room (*Top micro-architecture*, *Dispatch*), so ``u_dec2`` and ``u_dec3`` take
codewords only while the decoders ahead of them are busy. ``early_stop`` now
keeps all four busy with 48 short codewords close to convergence, and
``ordering`` checks that the conditioner holds four codewords while no decoder
is free. Each new check failed in the four-state simulator on a copy of the
RTL file with the fault put into the one instance by hand, and passed on the
clean RTL. ``ibanda-mut3`` then caught 26 of 30 (24 failed runs and 2 hangs)
and 18 of 20 in control logic, which meets both bars. The twelve clean runs
took 27.3 s together in its mutant build, against 23.6 s in ``ibanda-mut1``.
``early_stop`` grew from 29,672 to 42,831 core cycles (4.8 s) and
``ordering`` from 16,915 to 34,466 (4.1 s). In both runs the proofs of the
survivors were stopped before a verdict to leave memory for a sign-off run
beside them, so none of their survivors was proved equivalent. The table
lists the mutants that got a test, and the six that no test can catch follow
it.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - status
   * - 27
     - ``clock_gate.sv:9`` in ``u_seq_table.g_fields[48]``, enable stuck
       at 0
     - The runs ended before sequence number 48, so the entry was never used.
       ``early_stop`` now ends with 132 clean short codewords (then 142
       results in all), so every entry of the table is used. It failed on a
       copy of the table with that gate held off (result seq 48: header
       ``000Xxx30``, expected ``00008830``). Caught in ``ibanda-keep-cov2``.
   * - 92 (control)
     - ``top_seq_table.sv:52``, the write enable of entry 37 stuck at 0
     - The same. Caught in ``ibanda-keep-cov2``.
   * - 90 (control)
     - ``top_seq_table.sv:33``, lost reset of the ``done`` flags
     - Entries that no run had reached kept their random start. Caught in
       ``ibanda-keep-cov2`` by the same stretch.
   * - 0
     - ``dec_lanes.sv:119`` in ``u_dec3``, lane 48, bit 3 of
       ``old_record.edge_index`` stuck at 0 in the compare with ``old_edge``
     - The lane takes min1 for min2 (or the reverse) as the old message of
       one edge. ``u_dec3`` takes a codeword only under full load, which came
       mostly from the hopeless codewords of ``workload``, and the wrong
       message did not change their results. ``early_stop`` now gives every
       decoder at least 6 of its 48 busy-decoder codewords (10 to 13 in the
       four-state run). It failed on a copy of ``dec_lanes.sv`` (result seq
       21 of stream 1: data beat 1 is ``b012920b...``, expected
       ``f012920b...``). Caught in ``ibanda-mut3``.
   * - 6
     - ``dec_ctrl.sv:499`` in ``u_dec2``, ``update_pipe[4]`` read as entry 0
       for ``compare_valid``
     - Sign changes never mark the iteration, so ``u_dec2`` stops after the
       first iteration whose check rows are all satisfied. Clean codewords
       with wrong-sign LLRs in the last two block columns reach such an
       iteration while signs still change, and a third of the 48 codewords
       in ``early_stop`` are of that kind. It failed on a copy of
       ``dec_ctrl.sv`` (result seq 47 of stream 1: header ``0004942f``,
       expected ``0004542f``, two iterations and converged against ten).
       Caught in ``ibanda-mut3``.
   * - 4
     - ``cond_slots.sv:82``, ``want1`` stuck at 1 in the claim of slot 2
     - Slot 2 is claimed unasked the first time slot 3 is busy while slot 2
       is free. It is never released, so the conditioner goes on with three
       slots, and ``workload`` still gives 2,543 Mbit/s. The slot count is
       stated (*Top micro-architecture*, *Dispatch*, and *Conditioner
       micro-architecture*, *Slot management*), so ``ordering`` now requires
       four codewords to complete while every decoder is busy. It failed on a
       copy of ``cond_slots.sv`` (``3 codewords completed on stream 1 while
       every decoder was busy, expected one in each of the four slots``).
       Caught in ``ibanda-mut3``.

The deciding sign-off run of the top (commit 63653de, ``mutants`` 26 of 30
and 18 of 20 in control logic) left the same six survivors as ``ibanda-mut3``:
14, 15, 17, 18, 94 and 106. None of them changes an output in a way that the
interface forbids, so none got a new check. To show it, we put each by hand
into a copy of its RTL file, in the one instance of the draw (chosen by its
hierarchical name), and ran the twelve runs on it in the four-state simulator
with a trace of every port event. The trace holds each change of
``in0_tready``, ``in1_tready`` and ``eg_tvalid`` and every accepted beat on
``in0_*``, ``in1_*`` and ``eg_*``, with its cycle. All 72 runs passed. For 14,
15, 17, 94 and 106 the twelve traces (186,368 lines) were the same as those
of the clean RTL line for line. Mutant 18 opens the streams one cycle
earlier, so its traces differ in timing and, through the bench's random
draws, in data as well, while all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no check can see it
   * - 14
     - ``dec_hd_stage.sv:74`` in ``u_dec3``, ``out_src`` 1 instead of 0 in
       the idle arm
     - ``hd_src`` reaches the top as 1 in idle cycles (24,849 cycles of
       ``pilots``). The top registers it beside ``hd_valid``
       (``top_chain_rx.sv``) and reads it only in ``status_seen`` and
       ``data_seen`` (``top_logic.sv:100``), both gated by the registered
       ``hd_valid``. The partitions tie ``scan_out`` to 0 in the RTL.
   * - 15
     - ``dec_edge_fifo.sv:38`` in ``u_dec0.u_ctrl.u_home``, bit 9 of the
       tap of layer 1 of the long code stuck at 1
     - Layers 1 to 4 of the long code all have degree 34, so the tap loop
       has four arms with the compare ``degree == 34``, and the last one
       wins. In the netlist that the mutant check writes, the mutated arm is
       the inner input of the multiplexers of layers 2, 3 and 4, whose
       selects are that same compare. The mutated bit could pass only while
       ``degree`` is 34 and the select of layer 2 is 0, which never holds.
   * - 17
     - ``dec_load.sv:97`` in ``u_dec2``, reset value of ``sub_block`` 16
     - ``sub_block`` only forms ``write_addr``, which the posterior memory
       takes only while ``load_write`` is 1 (``ldpc_dec.sv:298``). A load
       write needs ``loading``, which only a header sets, and the same header
       clears ``sub_block``. A second copy that leaves ``sub_block`` of
       ``u_dec2`` unknown after reset gave the same twelve traces, so no
       reset value of it reaches an output.
   * - 18
     - ``reset_sync.sv:12`` in ``u_cond``, first stage stuck at 1
     - The conditioner leaves reset on the first clock edge after the
       release of ``core_rst_n`` instead of the second. Counted from that
       edge, both ``tready`` outputs are 0 for 259 cycles in the clean RTL
       and for 258 with the mutant, so the streams open one cycle earlier.
       The interface asks for 0 during the reset and for the 256
       sweep cycles after it. A two-flop synchronizer holds a level in reset
       through the second edge, so 258 cycles is the least a legal block can
       show, and the mutant shows exactly that. The clean RTL has one cycle
       more because its ``tready`` is registered. A legal design can give the
       mutant's port behaviour, so no check can tell the two apart.
   * - 94 (control)
     - ``dec_edge_fifo.sv:21``, lost reset of the edge FIFO
       ``u_dec3.u_syndrome.u_old_hard``
     - The tap is read only while ``write_valid`` is 1
       (``dec_syndrome.sv:59``), in phase 2 of a sub-layer, and phase 1 of
       the same sub-layer has shifted in every entry up to the tap by then.
       In the four-state copy the entries start unknown and keep their
       contents through every core reset, and no unknown reached an output.
   * - 106 (control)
     - ``cond_stream.sv:300``, ``pilot_lead`` of ``u_stream0`` loaded in
       every cycle instead of in step 7
     - ``pilot_mean`` changes only in step 6, so from step 7 on
       ``pilot_lead`` holds the same value as in the clean RTL, and
       ``pilot_scale`` is written to the map only in step 8. In ``pilots``
       the two differed only in cycles 2 to 1,762 of 25,144, before the first
       pilot update reached step 8, while the clean RTL still held an unknown
       there.

Run again on the present bench (``tbtop-mut``, ``signoff run
signoff/ibanda.toml --only lock,design,bench,coverage,mutants -j 4``), the
check caught 26 of 30 (23 failed runs and 3 hangs) and 18 of 20 in control
logic (17 and 1), with the same six survivors, in 970 s. Lines stood at 99.9%
and branches at 98.9%. The twelve runs took 16.1 s together in its bench build
(``early_stop`` 2.9 s, ``ordering`` 2.4 s) and 30.7 s in its mutant build. Two
netlist steps of the mutant check ran side by side at up to 11.9 GB each.

The sign-off run of the top on the clock-gated layouts of 9e3fada (run record
*Closure of the base revision*) caught 26 of 30 and 17 of 20 in control logic.
Its draw numbers the mutants anew. By file, line and instance, its survivors
12, 14, 15, 16 and 94 are the mutants 14, 15, 17, 18 and 94 above. Survivor
106 of that draw inverts the reset condition of the edge FIFO
``u_dec0.u_ctrl.u_home`` (``dec_edge_fifo.sv:31``). Survivor 107 (control), the case match of step 7 of
``pilot_lead`` in ``u_stream0`` (``cond_stream.sv:308``) stuck at 1, loads
``pilot_lead`` in every step, as mutant 106 above does. A mutants-only run of
the base top on the same RTL (``ibanda-mut``, ``signoff run
signoff/ibanda.toml --only mutants -j 4``, 905 s) left the same seven
survivors with the same numbers.

Survivors 106 and 107 of that draw were then run by hand, each as a stronger
change than the mutant so that one copy covers it: every entry of every edge
FIFO without its reset (which covers 94, and 106 as read from the RTL: the
shift's write of an entry follows the clear in the same process, so the
inverted condition can only leave the entry uncleared in reset; the mutant's
netlist was not read), and ``pilot_lead`` of both streams loaded in every cycle
(which covers 107). The twelve runs of the top's bench ran in the four-state
simulator on the clean RTL and on each copy, with a trace of every port event
as above. All 36 runs passed, and both copies gave the clean RTL's twelve
traces (557,919 lines) line for line, with no unknown on any port after the
power-on reset. 106 belongs with 94: the tap of ``u_home`` is read only in
phase 2 of a sub-layer, after phase 1 has pushed every entry up to the tap.
107 belongs with 106 of the earlier draw: ``lead`` follows ``pilot_mean``,
which changes only in step 6, so loading it in every cycle gives
``pilot_lead`` the value of step 7 whenever step 8 reads it.

A release run of the conditioner on the base layouts rebuilt from an empty
build folder (``signoff run signoff/llr_cond.toml --release``, 23 December
2026, 08:27 UTC, on the bench before these checks) caught 29 of
30 and 18 of 20 in control logic, with survivors 29, 98 and 106 of its draw.
Its partition benches do not serve its sign-off run, which runs the top's
bench, so the two that a test could catch got checks in the top's bench. The
release run on that bench (12:14 UTC) caught 30 of 30 and 18 of 20, with
survivors 98 and 106: the check for 98 was written for a misreading of the
mutant (below).
Each was put by hand into a copy of its RTL file and run in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - status
   * - 29
     - ``cond_stream.sv:213`` in ``u_stream0``, bit 0 of ``pilot_step``
       inverted in ``pilot_step == 4'd8``
     - The pilot write-back moves to step 9, as mutant 28 of the partition's
       earlier draw did, and a pilot beat holds its stream for ten cycles.
       ``pilots`` now requires the last twelve of each frame's 64 pilot beats
       to be accepted nine cycles apart. It failed on a copy with the
       write-back at step 9 (``frame 1, stream 0: pilot beat 52 accepted 10
       cycles after the one before``).
   * - 98 (control)
     - ``cond_slots.sv:113``, bit 0 of a slot constant inverted in the
       stream-0 arm of ``slot_words``
     - **Open.** Read first as slot 2 or 3 taking the word count of the
       codeword that stream 0 completes in its neighbour. The count only
       masks the words past a padded codeword's end, so that fault shows only
       where the two codewords differ in length, and the old ``ordering``
       filled the slots with short codewords. ``ordering`` now fills them
       from stream 0 with a medium codeword in slot 2 and then in slot 3. It
       failed on a copy for slot 2 (``result seq 30 of stream 0 (codeword 12
       of the stream): header 0002191e, expected 0002891e``) and on one for
       slot 3 (result seq 39); copies for slot 0 and slot 1 already failed
       eleven runs and two (``codes``, ``backpressure``). The release run on
       that bench still left 98. In the mutant check's netlist the inverted
       constant sits in the priority of slot 3's two arms: when stream 0
       completes a codeword in slot 3, the slot takes ``done1_words``, the
       word count of stream 1's last codeword. That is harmless wherever
       stream 1's last codeword is at least as long, as the long codewords
       that make every decoder busy in ``ordering`` are. A padded stream-1
       codeword ahead of a medium one in slot 3 would show it; no run has
       that order yet.
   * - 106 (control)
     - ``cond_transfer.sv:263``, ``write_rank == CHUNK + 1`` stuck at 1 for
       column buffer entry 135 (``CHUNK + 1`` is 3 and ``PLACE`` 7 in the
       mutant check's netlist)
     - Mutant 104 of the earlier draw above, which no test can catch.

The decoder's release run of the same build (``signoff run
signoff/ldpc_dec.toml --release``, 09:01 UTC, on the bench with the two
checks above) caught 27 of 30 (two more proved equivalent, one set aside)
and 17 of 20 in control logic, with survivors 1, 9, 27, 107, 108 and 111 of
its draw. By file and change, 1, 9, 111 and 108 are the decoder's 1, 8, 108
and 112 in the first table of this section. The other two were put by hand
into copies of their RTL files, in every decoder, and the top's twelve runs
were traced as above.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - status
   * - 27
     - ``dec_unload.sv:148``, bit 0 of ``flight_pipe[0] + flight_pipe[1]``
       inverted in ``in_flight``
     - **Open.** The landing queue's count of reads in flight is one short
       while exactly one of the first two stages holds a read, so a read can
       be issued into a full queue. The queue fills only while the decision
       chain is busy with beats from the west for longer than the column
       buffer and the packing register take. The top's twelve runs passed
       on the copy, with the same results a few cycles later (``workload``
       7 cycles longer, 2,542 Mbit/s). The decoder's own bench catches it:
       ``long`` and ``merge``, whose upstream traffic takes 50 to 85% of the
       chain, failed with 47 and 25 wrong result beats. A top-level run that
       held long results in every decoder behind full reorder buffers and
       released them at once passed on the copy too, because the buffers
       free their room one result at a time and the unloads did not overlap.
       No test of the top catches it yet.
   * - 107 (control)
     - ``dec_ctrl.sv:408``, the reset term of ``u_q_bank_gate``'s enable
       inverted
     - The gate then opens in every cycle of operation and not in reset. The
       twelve traces equalled the clean RTL's line for line. Every Q bank tag
       is written before phase 2 reads it (mutant 109 of the first table),
       and the extra writes were not analyzed further.

Gate-level runs
~~~~~~~~~~~~~~~

Each level was run with ``signoff run signoff/NAME.toml --only gatesim -j 4``
on the synthesized netlist (``build/NAME/synth/synth.v``) and the final
netlist of the layout then in the build folder. The level's bench is the top's
bench, so each partition's netlist ran inside the top's RTL, twelve runs from
all ones and from three random starts.

.. list-table::
   :header-rows: 1

   * - run
     - netlists
     - all ones, seeds 1 and 2
     - seed 3
   * - ``llr_cond-gatesim``
     - synthesis 03:43, layout 04:12
     - 72 of 72 pass
     - 24 of 24 fail
   * - ``ldpc_dec-gatesim``
     - synthesis 02:59, layout 04:13
     - 72 of 72 pass
     - 24 of 24 fail
   * - ``ibanda-gatesim``
     - synthesis 03:52
     - 36 of 36 pass
     - 12 of 12 pass
   * - ``llr_cond-gatesim2``
     - synthesis 03:43, layout 04:12 or 04:46
     - 72 of 72 pass
     - 24 of 24 pass
   * - ``ldpc_dec-gatesim2``
     - synthesis 04:31, layout 04:47
     - 72 of 72 pass
     - 24 of 24 pass

The seed-3 runs of the first two stopped at time 0 on the top's assertion
``ring_overflow`` (``top_reorder.sv:97``). The random start left the bench's
core reset and clock at values that gave the reset no falling edge ahead of a
clock edge at time 0. The assertion then sampled a random ``used`` while the
top's reset synchronizer still held its random start. We reproduced it on the
RTL in Verilator with the same random starts (seeds 3, 4 and 6 of six failed
on ``credits``). The top's bench now sets its clocks and resets where they are
declared, and all six seeds pass. The partition benches got the same change,
and their ``short``, ``loadings`` and ``reset`` runs pass from the same six
random starts. The later three runs used the changed bench. The conditioner's
final netlist was rewritten (04:46) while ``llr_cond-gatesim2`` ran, so that
run read the 04:12 or the 04:46 layout.

The top's final netlist (layout 04:15) could not be read in ``ibanda-gatesim``:
``final.v:58269: ERROR: Cannot add cell `\core_clk_trunk' because a signal
with the same name was already created``. The layout's netlist gives the clock
trunk buffer the name of a net, which Yosys cannot read.

Lane runs
~~~~~~~~~

``make -f tb/lanes.mk lanes`` ran the seven decoder runs at each lane count in
the four-state simulator, in 7.3 s for all fourteen. Throughput is that of one
decoder on a short codeword held to ten iterations, from the ``FIGURE cycles``
line of ``short``, at 1.35 GHz. We also built the bench by hand in Verilator
(``--binary --timing``, ``-GLANES=N`` against the same copies), where all
fourteen runs pass with the same cycle counts, in 2.4 s at 45 lanes and 2.8 s
at 90.

.. list-table::
   :header-rows: 1

   * - lanes
     - runs
     - short codeword
     - one decoder
     - four decoders
   * - 45
     - 7 of 7 pass
     - 4,250 cycles
     - 356 Mbit/s
     - 1,423 Mbit/s
   * - 60 (default, ``ldpc_dec-own-bench``)
     - 7 of 7 pass
     - 2,134 cycles
     - 709 Mbit/s
     - 2,834 Mbit/s
   * - 90
     - 7 of 7 pass
     - 2,134 cycles
     - 709 Mbit/s
     - 2,834 Mbit/s

At 45 lanes the short code's 56-LLR sub-blocks fold by two, which halves the
rate and leaves four decoders well below 2,228 Mbit/s. At 90 lanes the short
code uses 56 lanes as at 60, so it gains nothing. The four-decoder figures
leave out dispatch and transfer, which the top's ``workload`` run includes
(2,543 Mbit/s at 60 lanes in ``ibanda-keep-cov``).

Not run
-------

* The top's final netlist in the gate-level runs, which could not be read.
* Runs with other seeds than those derived from the run names, apart from the
  stand-in checks above.
* Coverage and mutants with a partition's own bench as its level's bench. In
  that arrangement only the design and bench checks were run
  (``llr_cond-own-bench`` and ``ldpc_dec-own-bench``, all runs passing).

Final revision
--------------

The final revision's RTL, model and benches are a patch against the base
sources (``eco/final.patch``). ``make final-src`` copies the tracked tree to
``build/final/src`` and applies the patch there, and ``make final-bench`` runs the decoder bench
and the top bench from that copy in the four-state simulator. A run passes
when the simulator exits with 0 and its last verdict is ``BENCH PASS``, so a
failed assertion fails it too.

Bench changes
~~~~~~~~~~~~~

* The decoder bench expects the two statistics beats of every result,
  computed by the model, between the last data beat and the status beat.
* Its new ``statistics`` run sends, for each code, a codeword at 3.5 dB that
  stops early and random LLRs that run ten iterations, and random LLRs at
  limit 3. For each it checks the model's words against the rules of the
  interface before they are expected: early stop or limit reached, 0 in the
  count of a converged iteration and past the last iteration, counts within
  5 x Z, the bins against a separate binning of the model's posteriors, and
  bins adding up to n. It then resets the partition once between the two
  statistics beats and once between the statistics and the status beat,
  each followed by reads in the first cycle after the reset and a codeword.
* The top bench's scoreboard expects a statistics packet directly after every
  result, with the result's header and the model's words, and fails any
  other packet in between. A cut statistics packet is compared as far as it
  goes. At the end of every run each result must have had its statistics
  packet, or have lost it to a core reset.
* ``codes`` requires statistics packets of every code, and ``early_stop``
  requires one of an early stop and one of ten iterations.
* ``backpressure`` adds four reads whose responses come back while a medium
  result is on its way under back-pressure, and which must wait behind its
  statistics packet.
* ``core_reset`` adds a second core reset while statistics word 0 is held on
  offer behind its header, with reads in the first cycle after the release,
  and requires a second abort beat and exactly one result without its
  statistics.
* ``egress_reset`` adds a third egress reset that cuts a statistics packet
  behind its header. Only the statistics packet may come again, and top
  register 0x001 must count the result once.

The answers to the design review of the drop added these checks, all within
the existing runs, so the top bench keeps its twelve.

* The ingress drivers require ``in0_tready`` and ``in1_tready`` to be 1 first
  at exactly the 260th edge after every core reset, the power-on reset
  included. The base bench only required 0 for 256 edges.
* The monitor requires ``eg_tvalid`` to be 0 at the first 14 egress edges
  after every egress reset, as the interface note gives. The earliest rise
  seen in ``egress_reset`` was at the 16th edge.
* ``workload`` fails below 2,228 Mbit/s of coded bits.
* The decoder's ``statistics`` run sends the codeword of seed 30 at 3 dB with
  the iteration limit set to its first iteration in which every check row was
  satisfied while a posterior still changed sign (iteration 3). The result
  must have U_3 = 0 and not be converged.
* ``core_reset`` adds a third core reset with the last beat of a result on
  offer, taken 30 egress cycles into the reset. No abort beat may follow, and
  the result's statistics packet is lost.
* ``egress_reset`` adds a sweep of 12 egress resets across the edge that
  takes the last beat of a result, falling from 1 ns before to 1.4 ns after
  it (down to 1 ps either side). The six that fall before it must have the
  result sent again whole, the six after it only the statistics packet. The
  final read of top register 0x001 counts every result once. Then a
  response is taken whole with ``eg_tready`` low behind it, the next result's
  header is held on offer, and the egress is reset: the result and its
  statistics packet must each come once, the result first.
* ``config`` reads top register 0x000 while a result has been taken and its
  statistics packet waits behind its header. Only the bit of the result's
  decoder in bits 7 to 4 may be set, and none once the packet has left.
* ``ordering`` holds ``eg_tready`` low through 104 clean short codewords,
  which fill every reorder buffer past the 141 words that a long result
  needs (243, 225, 243 and 225 words, read from the buffers in the
  four-state run), and then sends a long codeword and four shorts behind it
  on stream 0. A read of top register 0x000 500 cycles behind the long
  codeword must return 0xF0, every decoder idle and holding, and every
  result must leave in sequence order once the egress is released.

Results
~~~~~~~

All 20 runs pass in ``make final-bench`` (four-state simulator) on the patch
as committed, applied to the sources of commit 41cb991, and in a Verilator
build (``--binary --timing``) of each bench from the same copy. The eight
decoder runs also pass at 45 and 90 lanes, against copies of ``ldpc_dec.sv``
made as ``tb/lanes.mk`` makes them, run by hand.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - final revision
   * - ``workload``, ``FIGURE throughput_mbps``
     - 2,543 (8,916 cycles for results 6 to 21)
     - 2,541 (8,924 cycles)
   * - decoder ``short``, ``FIGURE cycles``
     - 2,134
     - 2,136
   * - decoder ``short`` at 45 lanes
     - 4,250
     - 4,252
   * - top bench, core cycles of the twelve Verilator runs
     - 238,562
     - 289,900

The cycle counts come from Verilator builds of the base bench and of the
patched copy. ``ordering`` grew from 34,465 to 63,666 core cycles,
``core_reset`` from 4,968 to 14,936, ``egress_reset`` from 6,081 to 12,015
and ``backpressure`` from 18,390 to 22,863. The twelve runs took 41.1 s on
the base and 47.2 s on the final revision, one run at a time and one bench
after the other on a shared machine. The decoder's ``statistics`` run takes
73,245 cycles, 3.0 s in Verilator. All figures are from the sources of
commit 41cb991.

Hand-made faults
~~~~~~~~~~~~~~~~

Each fault below was put by hand into one file of a copy of the patched
sources and run with the runs named. All were caught.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first miss
   * - histogram bin one lower
     - decoder ``short``
     - statistics word 1 differs
   * - iteration count added to, never loaded
     - decoder ``short``
     - statistics word 0 unknown
   * - histogram added to, never loaded
     - decoder ``short``
     - statistics word 1 unknown
   * - every posterior write counted
     - decoder ``short``
     - statistics word 1 differs
   * - first sub-layer taken as any group of layer 0
     - decoder ``medium``
     - statistics word 0 differs
   * - count of the iteration after the last one shown
     - decoder ``statistics``
     - statistics word 0 unknown at limit 3
   * - the pipelines never report empty
     - decoder ``short``
     - assertion ``statistics_unsettled``
   * - a response may start ahead of the statistics packet
     - ``backpressure``
     - response between a result and its statistics packet
   * - the rewind always starts with a result
     - ``egress_reset``
     - result between a result and its statistics packet
   * - the last statistics word masked like a result word
     - ``workload``
     - statistics word 1 differs
   * - statistics beats dropped by the top
     - ``workload``
     - unknown data on a valid beat
   * - all reserved words released with the result
     - ``egress_reset``
     - unknown data on a valid beat
   * - statistics packets counted in top register 0x001
     - ``egress_reset``
     - response of register 0x001
   * - statistics data beats sent with ``eg_tuser`` 0
     - ``workload``
     - ``eg_tuser`` changed within a packet

The faults of the review's checks were put into copies of the patch as
committed and run with all twelve top runs or all eight decoder runs. Only
the run named caught the first six, and of the decoder runs only
``statistics`` caught the convergence fault. The longer sweep fails every
run, the three-flop synchronizers also fail the decoder's ``statistics``
run, and the busy decoders also show in a read of top register 0x000 in
``config``.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first miss
   * - a head with no room lets the next slot go first
     - ``ordering``
     - short result where the long one was expected, seq 128
   * - the table entry released with the result
     - ``egress_reset``
     - statistics packet never sent again after the third egress reset
   * - a last beat counted as accepted without the egress reset term
     - ``egress_reset``
     - statistics packet with no result ahead of it, first sweep point
   * - holding bits clear once only the statistics words are left
     - ``config``
     - top status 0x00 with the statistics packet held
   * - the abort decided from the packet open when the core reset arrived
     - ``core_reset``
     - abort beat with no packet open, third core reset
   * - a write-side settle window of 11 cycles, not 15
     - ``egress_reset``
     - ``eg_tvalid`` 1 at edge 14 after an egress reset
   * - convergence taken from the row parity alone, the stop rule unchanged
     - decoder ``statistics``
     - converged flag set in the status beat at limit 3
   * - the conditioner's sweep one cycle longer
     - every run
     - ``in0_tready`` first 1 at edge 261
   * - reset synchronizers of three flops
     - decoder ``reset``
     - read after the reset taken one edge late
   * - decoders held busy 320 cycles after their status beat
     - ``workload``
     - 2,222 Mbit/s against 2,228

The 14 faults of the first table were run on the sources of commit 2dad69d
and not again on the patch as committed.

The final top's release run of commit 6ac123a left survivor 99,
``u_logic.u_packetizer.oldest_response`` stuck at 0 where a confirmed packet
sets the release's statistics state (``top_packetizer.sv:214`` of the patched
copy). A released response then marks the next packet as a statistics
packet, so a rewind starts with the statistics packet of a result that was
never sent. No run took a response as the last packet before an egress reset.
Each of the four uses of ``oldest_response`` was tied to 0 by hand in a copy
and run with the twelve runs: the other three each failed ``egress_reset``
and ``config`` among others, and this one passed every run. ``egress_reset``
now takes a response whole with ``eg_tready`` low behind it, holds the next
result's header on offer and resets the egress. It failed on the copy
(``statistics packet with header 00008814, with no result ahead of it``) and
passes on the patched RTL. A mutants-only run of the final top on that bench
(``ibanda_final-mut``, ``signoff run signoff/ibanda_final.toml --only mutants
-j 4``, 1,020 s) caught 27 of 30 and 17 of 20 in control logic, with
survivors 14, 16, 17, 94, 107 and 108, and no longer 99.

The first RTL held the statistics beats until both pipelines were empty.
Removing that wait changed no run, because the pipelines are always empty
by the time the unload reaches the statistics words, so no test could see
it. The wait became the assertion ``statistics_unsettled``.

Not run
~~~~~~~

* The mutant runs of the final decoder level, and the final top's
  survivors other than 99, were not run by hand. The final top's 14, 16, 17,
  94, 107 and 108 are the same changes, by file, line and instance, as the
  base top's 12, 14, 15, 94, 106 and 107, whose port traces are given above.
* The unit benches in ``tests/top_logic/``, which play decoders of the base
  revision.
* The model test (``tests/model/``) is not part of the patched copy. Run by
  hand on the patched model, it passes with 281,067 checks, but it does not
  check the statistics.
* An egress reset within the setup and hold window of the edge that takes a
  last beat. RTL simulation cannot show that case, so the acceptance flop of
  ``u_egress_out`` rests on the argument in the top note alone.

Release 1.2
-----------

Release 1.2 changes the conditioner's RTL (chain output stage, group-of-four
rotator), so sign-off drew its mutants again at every level. The benches are
locked and did not change. The same draws ran twice, in the record runs of the
working tree and in the release runs of the clean clone, and some mutants
were caught in one and not in the other. The survivors of both, against
release 1.1's:

.. list-table::
   :header-rows: 1

   * - level
     - caught, all and control
     - survivors
     - against release 1.1
   * - ``llr_cond``
     - 30 of 30; 19 of 20 (record), 17 of 20 (release)
     - 107 in both; 97 and 99 in the release run only
     - 107 (``cond_transfer.sv:273``, ``write_rank == CHUNK + 1`` stuck at 1)
       is release 1.1's 106, which writes buffer entries that are never sent.
       99 is release 1.1's 98. 97 is new: ``cw_out_last`` set on a response
       beat (``llr_cond.sv:509``)
   * - ``ldpc_dec``
     - 28 of 30 (record), 27 of 30 (release); 17 of 20
     - 1, 9, 107, 108, 111 in both; 27 in the release run only
     - release 1.1's, the record run's decoder bench caught 27 in ``merge``
   * - ``ibanda``
     - 26 of 30, 17 of 20
     - 12, 14, 15, 16; 94, 106, 107
     - release 1.1's, by number, file, line and change
   * - ``ldpc_dec_final``
     - 28 of 30, 18 of 20
     - 1, 10; 106, 112
     - release 1.1's
   * - ``ibanda_final``
     - 27 of 30, 17 of 20
     - 14, 16, 17; 94, 107, 108
     - release 1.1's

A mutant that is caught in one run and not in the other depends on the
random start of the run that met it, so we read the survivors of both runs as
one list. The new survivor 97 changes an output that the interface note
defines (``cw_last`` marks the last LLR beat of a codeword), and the locked
conditioner bench does not check ``cw_last`` on other beats. ``make
chain-fields-test`` (``tests/chain_fields``) binds a checker into ``llr_cond``
that requires ``cw_out_last`` to be 0 on every beat that is not a sub-block,
over the bench's ``config`` and ``random`` runs (125 such beats). It passes on
the RTL and fails with 46 faults on a copy with mutant 97 put in by hand. It
was added after the release commit, so the release runs did not have it.

No other survivor was run by hand again for release 1.2. Decoder mutant 27
and conditioner mutant 99 (release 1.1's 98) still have no test at the top
level.

The chain output stage is covered at the ports by the locked benches, which
pass unchanged: the nine conditioner runs and the top's twelve runs with the
medium and long workload runs in the event simulator by hand, and the
sign-off bench check in Verilator. In reset it is covered by
``make cond-reset-test`` (section *Partition benches*).

Release 1.3
-----------

Release 1.3 changed the egress side through a core reset (plan, section
*Egress side through the resets*). It was first laid out as an ECO, with the
change and its test as patches (``eco/egress_reset.patch``,
``eco/egress_reset_final.patch``, which run at 1c5d320). Both are now part of
the RTL and the top bench, and ``make mend-bench`` runs ``reset_phases`` in
the base and ``make final-mend-bench`` in the final revision.

Reset phases
~~~~~~~~~~~~

``test=reset_phases`` steps 1,028 resets across the
egress period in 5 ps steps: core resets and egress resets alone, each with
``eg_tready`` high and low, falls and rises in different orders, and extra
points on an egress edge, 1, 49, 50 and 51 ps before one, on a ``core_clk``
edge and 1 ps before one. Every fall comes in mid-traffic, with a result
packet under way. Every reset change is a nonblocking assignment, so a change
on an edge acts just after it. After each reset the recorded egress edges are
held to the interface note's counts (section *Egress through a reset of one
domain*): no FIFO beat loaded from e3 on, exactly one abort beat at the first
free edge from e3 on, nothing new in the first egress cycle after a core
reset, a new packet first, and ``eg_tvalid`` 0 from e1 of an egress reset for
14 edges after it. The interface gives e2 for the latter; this run models no
reset tree, so the synchronizer asserts at the pin, and the bench holds the
design to e1. A fall inside the window may count one edge later. The
monitor and the scoreboard check every beat as in every run.

Zero-delay simulation cannot mix the bits of one edge, so
``tb/ibanda/egress_window_check.sv`` is bound into ``top_egress_out`` and
models the flops' window. It misses a beat as mixed when ``fifo_read``,
``send_abort``, ``abort_next``, ``core_reset_egress_n`` or ``fifo_data``
changes less than 50 ps (``LOAD_WINDOW_PS``, a setup and hold allowance of
ASAP7 flops at SS) before an egress edge at which the register loads. Changes
launched by that edge's own time step are not counted. A change from an egress
reset is excused, but the register must then be cleared at the next edge. The
checker reaches inside the design, so it is listed in ``tb/ibanda/bench.f``
only, and ``reset_phases`` is not a sign-off run.

.. list-table::
   :header-rows: 1

   * - RTL
     - verdict
     - misses
     - mixed beats
     - load controls inside the window
   * - release 1.2 (``make eco-bench-released`` at 1c5d320)
     - BENCH FAIL
     - 268
     - 11
     - 22
   * - base
     - BENCH PASS
     - 0
     - 0
     - 0
   * - final revision
     - BENCH PASS
     - 0
     - 0
     - 0

On release 1.2 the 11 mixed beats are the core resets with ``eg_tready``
high that fall 1 to 49 ps before an egress edge, for example "mixed beat in
core reset 502 (eg_tready high), falling 1249 ps after an egress_clk edge ...
core_reset_egress_n abort_next send_abort fifo_read changed 1 ps before the
egress_clk edge". The other 257 misses are the abort beat loaded at e1 in every
core reset with ``eg_tready`` high. Both revisions' other twelve top runs pass
with the patches, the workload at 2,542 Mbit/s.

Reset widths
~~~~~~~~~~~~

The top bench misses any core or egress reset shorter than the interface
note's minimum (section *Clocks, resets and modes*), the power-on reset
included. ``+core_reset_edges=N`` and ``+egress_reset_edges=N`` set the
length of every reset of a run: ``test=core_reset`` with N = 4 and N = 7 fails
("core_rst_n was low for 4 rising edges of core_clk, at least 8 required"),
N = 8 passes, and ``test=egress_reset`` with N = 1 fails.

Mutants on the patched tops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record runs of both ECOs drew the top's mutants from the patched RTL. The
base caught 26 of 30 and 17 of 20 in control logic, with survivors 12, 14, 15,
16, 94, 106 and 107, and the final revision 27 of 30 and 17 of 20, with
survivors 14, 16, 17, 94, 107 and 108. By file, line and change these are
release 1.2's survivors, and none lies in a module that the patches change, so
no survivor needed a new test. The draws were not steered to the changed
logic, whose own test is ``reset_phases``.

Survivors
~~~~~~~~~

Decoder mutant 27, conditioner mutant 99 (release 1.1's 98) and conditioner
mutant 97 kept their numbers in this release's draws. Each is caught by the
partition benches, with and without this release's changes, by its own
``mutants/runs/NUMBER.log.cmd``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - partition runs that fail
     - new directed check
   * - 27
     - bit 0 of the unload's in-flight sum inverted (``dec_unload.sv:148``)
     - ``long`` (48 errors), ``merge`` (25)
     - ``long`` unloads two codewords under bursts of saturated upstream
       traffic and fails with fewer than 8 bursts against the unload. 185
       errors with the mutant.
   * - 99
     - slot compare of ``done0_slot`` against the constant slot, bit 0
       inverted (``cond_slots.sv:113``)
     - ``profile`` (18 misses), ``random`` (12)
     - ``same_cycle`` completes a medium codeword in slot 3 while stream 1
       holds a short one open in slot 2, with grants held. 81 misses with the
       mutant, and it passed before.
   * - 97
     - ``cw_out_last`` set on a response beat (``llr_cond.sv:509``)
     - ``pilot``, ``credits``, ``reset``, ``profile``, ``config``, ``random``
     - none needed. The configuration-beat miss now prints ``last``.

These mutants do not survive because of an undecided proof. They survive in
release runs because a release counts the design's own bench alone, which at
both partitions is the top bench, while the partition benches are extra
benches that count only outside a release. The top bench does not catch 27 or
99. Mutant 97 cannot be seen at the top at all: ``cw_last`` on the chain after
``u_dec3`` has no reader in the top, and the decoders read ``cw_in_last`` only
with their own sub-blocks. So 27 and 99 stay release survivors until the top
bench gets tests for them, and 97 is argued harmless at the block's ports.
The decoder's and the conditioner's mutant counts did not change (30 of 30 and
19 of 20, 28 of 30 and 17 of 20).

This also explains release 1.2's two verdicts for the same layouts. Its
record runs (``--record``, in the working tree) counted the partition benches
and caught 27 and 99, and its release runs (``--release``, in the clean clone)
did not count them. Both kinds ran one level at a time through ``make
signoff``, each whole sign-off run alone on the machine and after every layout
had been built, with the mutants inside each run.

Release 1.4
-----------

Release 1.4 adds ``reset_on_offer``, ``egress_reset_tree``,
``core_reset_skew`` and ``shift_mode`` (section *Test plan*). Each fails on
the RTL before the reset and shift mends, in both revisions, and passes after
them (``make mend-bench-before``, ``make final-mend-bench-before``, ``make
mend-bench``, ``make final-mend-bench``). The figures and the runs' limits are
in the run record *Resets and the shift mode*.

The release runs of ``make signoff`` at aff6b50 drew the same mutants as
release 1.3's and caught the same numbers: 27 of 30 and 17 of 20 (decoder),
30 of 30 and 17 of 20 (conditioner), 26 of 30 and 17 of 20 (top), 28 of 30
and 18 of 20 (final decoder) and 27 of 30 and 17 of 20 (final top). The
tops' survivors are those of section *Mutants on the patched tops*. The
partitions' are 1, 9, 27, 107, 108 and 111 (decoder), 97, 99 and 107
(conditioner), and 1, 10, 106 and 112 (final decoder). The top bench's branch coverage rose from 98.8% to
99.1% with the new runs.

Release 1.5
-----------

Release 1.5 runs ``egress_reset_tree`` with the reset tree at 2,962 ps and
``egress_rst_n`` low for 2 and for 3 egress edges (``PIN_RUNS`` in
``tb/mends.mk``). Both runs fail on the RTL of fd5b87c, in both revisions
(``make pin-bench-before``: 12 and 9 misses; ``make final-pin-bench-before``:
37 and 26), and pass on the RTL of 410f261 (``make mend-bench``, ``make
final-mend-bench``, nine runs each). ``make mend-bench-before`` and ``make
final-mend-bench-before`` run them too on the RTL before release 1.4's
mends, where all eight runs of each fail as required.

