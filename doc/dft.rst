Scan and reset
==============

Every register of the block is a mux-D scan flop, except the two flops of each
reset synchronizer. The ASAP7 scan flops have no reset pin, so all other
registers reset synchronously from their level's ``reset_sync`` output. The
scan swap replaces the plain flops after the power grid, and the chains are
stitched by location after a first global placement (*Layout flow*, section
*Scan*). The scan flop has only an inverted output, so whether a chain delivers
its data inverted depends on its flop count and on any inverters on it.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The
synchronizer output is then held inactive, and every clock gate is open
because its ``SE`` pin is tied to ``scan_en``. The SRAM clocks are open too, so
the macro contents are not kept across a scan test.

.. list-table::
   :header-rows: 1

   * - level
     - scan bits
     - clock
     - reset synchronizers
   * - ``ldpc_dec``
     - 11 to 0
     - ``core_clk``
     - ``u_reset_sync``
   * - ``llr_cond``
     - 9 to 0
     - ``core_clk``
     - ``u_reset_sync``
   * - ``ibanda``, own logic
     - 61 to 58
     - ``core_clk``
     - ``u_logic.u_reset.u_core_reset``, ``u_egress_reset_core``
   * - ``ibanda``, own logic
     - 62
     - ``egress_clk``
     - ``u_logic.u_reset.u_egress_reset``, ``u_core_reset_egress``

At the top, bits 0 to 57 pass through to the chains of ``u_cond`` and
``u_dec0`` to ``u_dec3`` as the interface note (*Scan chains*) assigns them.

Checks
------

We check reset and scan with three scripts in ``scripts/sim/``, each run per
level from ``scripts/sim/sim.mk``. Each prints one ``PASS`` or ``FAIL`` line
and exits with 1 on a failure. A missing netlist or simulator, a line of the
netlist that the scripts cannot read, a simulation without a verdict or a
time-out is a failure. The shift simulation and the count are the runs that
cover finding D5 of the review note (*Design review*).

.. list-table::
   :header-rows: 1

   * - script
     - what it holds
   * - ``reset_sim.py``
     - after reset, no control output is unknown in a four-state simulation
   * - ``scan_shift.py``
     - a pattern shifted into each chain arrives at its ``scan_out`` after
       exactly the chain's traced length, inverted as the trace says
   * - ``chain_count.py``
     - the flops on no chain are the two of each reset synchronizer and no
       other, and every chain holds at most 1,500 flops of its own clock

The gate netlist is written from the DEF of the final layout
(``SIM_STAGE``, ``10_final`` by default, clock tree, hold buffers and fill
included) by ``write_netlist.tcl``, which uses
the router's commands. The gate-level runs read the kit's Verilog cell models
without timing, and the project's own models of the two SRAM macros. The kit has Verilog models of the RVT cells
only, so the scripts map the LVT and SLVT cells onto them in a copy of the
netlist.

Reset simulation
~~~~~~~~~~~~~~~~

Each level is held in reset for 16 cycles with its inputs idle and
``scan_en`` at 0, then released and run for 400 core cycles, which covers the
256-cycle sweep of the conditioner. Every control output is sampled on the
falling edge of its clock in every cycle after the release. The same benches
(``reset_LEVEL_tb.sv``) run on the RTL with the models in ``tb/models/``, on
the synthesized netlist and on the stitched netlist. A netlist starts with
every flop unknown. At the top both resets are held and released together,
and the partitions are their own netlists of the same kind.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data, checked only while its valid is 1
   * - ``ldpc_dec``
     - ``cw_out_valid``, ``cw_out_type``, ``cw_out_dest``, ``cw_out_addr``,
       ``cw_out_last``, ``hd_out_valid``, ``hd_out_type``, ``hd_out_src``,
       ``hd_out_last``
     - ``cw_out_data``, ``hd_out_data``
   * - ``llr_cond``
     - ``in0_tready``, ``in1_tready``, ``cw_out_valid``, ``cw_out_type``,
       ``cw_out_dest``, ``cw_out_addr``, ``cw_out_last``
     - ``cw_out_data``
   * - ``ibanda``
     - ``in0_tready``, ``in1_tready``, ``eg_tvalid``, ``eg_tlast``,
       ``eg_tuser``
     - ``eg_tdata``

The ready and valid bits are counted because a neighbour acts on them in every
cycle. The narrow fields that travel with a valid bit are counted too. They
cost little to reset, and an unknown field would spread through any logic that
decodes it before it looks at the valid bit. Only the wide payload buses are
free while their valid is 0. ``scan_out`` is not counted, because in the
``func`` mode it shows the last flop of a chain, which can be a datapath
register without a reset.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The script first traces every chain in the stitched netlist, from
``scan_in[i]`` through the ``SI`` pins and any buffers and inverters to
``scan_out[i]``. It counts the flops and the inversions on the way. At the
top the trace runs through the partitions' own stitched netlists, so all 63
chains of the block are traced and shifted.

The bench (``shift_LEVEL_tb.sv`` with ``scan_shift_check.sv``) holds
``scan_en`` at 1 and the resets inactive, drives both clocks from one 100 MHz
clock and keeps every functional input at 0. It shifts 1,700 random bits into
every chain and samples ``scan_out`` after each edge. Because every flop
starts unknown, the first known bit at ``scan_out`` gives the chain's length.
From there every sample must equal the bit shifted in that many cycles earlier,
inverted or not. The script then requires the measured length and polarity of
every chain to match the trace. A broken ``SE`` connection, a clock gate that
stays closed or a wrong link therefore shows up in the simulation even where
the trace of the ``SI`` wiring looks right.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

The count reads the same stitched netlist. Every flop or latch instance of the
level's own logic that no chain passes through must lie in a ``reset_sync``
instance, and each such instance must have exactly two of them. The
synchronizer instances are found from the level's RTL sources, not from the
flow settings. Each chain must hold at most 1,500 flops, all on the clock
that the interface note gives its scan bit, and no flop may sit on two chains.

Results
-------

The figures below come from ``make sim-checks`` at 18:15 UTC on 22 December
2026, on the final layouts and synthesized netlists of commit 63653de. The gate
runs are labelled ``stitched`` in the log. Every check passed, with the same
chains and polarities as on the layouts of commit 4c94546.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops each
     - inverted at ``scan_out``
     - flops off the chains
   * - ``ldpc_dec``
     - 12
     - 1,265 (10 chains), 1,266 (chains 3 and 9)
     - the ten chains of 1,265
     - 2 (``u_reset_sync``)
   * - ``llr_cond``
     - 10
     - 786 (chains 0 and 5), 787 (the other eight)
     - the eight chains of 787
     - 2 (``u_reset_sync``)
   * - ``ibanda``, own logic
     - 5
     - 1,256 (chains 58, 59 and 61), 1,255 (chain 60), 170 (chain 62,
       ``egress_clk``)
     - chain 60
     - 8 (four synchronizers)

The inverters on every chain came in pairs, so the polarity follows the flop
count. At the top all 63 chains of the block shifted, with the same lengths and
polarities as in the partitions' own runs. The top's own logic holds 5,201
flops, the decoder 15,184 and the conditioner 7,870. With 8% more flops from
the final RTL drop, the longest chain would hold about 1,367 flops, so the drop
adds no scan port.

.. list-table::
   :header-rows: 1

   * - level
     - reset, RTL (s)
     - reset, synthesized (s)
     - reset, final layout (s)
     - shift, simulation and total (s)
   * - ``ldpc_dec``
     - 0.1
     - 0.3
     - 0.6
     - 1.4, 6.8
   * - ``llr_cond``
     - 0.1
     - 0.4
     - 0.5
     - 2.5, 6.6
   * - ``ibanda``
     - 0.2
     - 1.5
     - 4.1
     - 5.4, 20.4

The shift total includes reading and tracing the netlists.

Each check fails on a damaged input, which ``tests/cases/sim_cases.sh`` makes
from a copy of a good one (``make sim-cases``):

.. list-table::
   :header-rows: 1

   * - damage
     - check
     - failure
   * - reset of ``out_valid`` removed from ``dec_cw_stage``
     - reset, decoder RTL
     - ``cw_out_valid`` unknown from the first cycle after reset
   * - first clock gate's ``SE`` tied low in the conditioner's netlist
     - scan shift
     - chain 3 did not match (175 bits differed), while its trace was intact
   * - a plain flop added to the conditioner's netlist
     - count
     - ``u_unscanned.flag`` is on no chain
   * - netlist missing
     - count
     - missing netlist

Limits
------

* The runs have no timing. Hold on the chain hops in the ``shift`` mode is
  left to the timing analysis after the clock tree.
* Only shifting is simulated. No capture cycle and no pattern set were run.
* The reset runs cover idle inputs and both resets released together. Each
  reset alone is left to the block's testbench (``test=core_reset`` and
  ``test=egress_reset``).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``sim-reset-LEVEL``
     - reset simulation on the RTL, the synthesized and the stitched netlist
   * - ``sim-shift-LEVEL``
     - chain trace and scan shift simulation
   * - ``sim-chains-LEVEL``
     - count of the flops off the chains and the chain limits
   * - ``sim-checks-LEVEL``, ``sim-checks``
     - all three
   * - ``sim-cases``
     - each check on its damaged input

``SIM_STAGE`` selects the layout stage, and ``SIM_RTL_RUN`` and
``SIM_GATE_RUN`` hold the simulator commands, with ``{files}`` for the file
list and ``{top}`` for the bench. Logs and netlists go to
``build/simchecks/LEVEL/``.
