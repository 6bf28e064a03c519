# Ibanda-LDPC

Ibanda-LDPC is the soft-bit conditioner and LDPC decoder of a DOCSIS 3.1
upstream OFDMA receiver. It takes two demapper streams of LLRs, scales each by
the pilot-tracked reliability of its minislot, erases impulse-hit symbols,
packs codewords, decodes them with four layered offset min-sum decoders (all
three upstream codes, up to ten iterations, early stop) and returns the
information bits in arrival order. It is built in ASAP7 at 1.35 GHz as three
levels: the conditioner `llr_cond`, the decoder `ldpc_dec` (placed four times)
and the top `ibanda`, with 74 SRAM macros.

![The block: the conditioner at the west, 764 rows tall, four decoders 784 rows tall, the top's logic and reorder SRAMs at the east](runs/ibanda_block.png)

**Release 1.5 is signed off.** `make signoff` ran to its end as one command in the
working tree at commit 3b660f8, from 15:26 to 17:45 UTC on 25 December 2026:
the release runs (`--release`) of all five configurations (`llr_cond`,
`ldpc_dec`, `ibanda`, `ldpc_dec_final`, `ibanda_final`) gave SIGNOFF PASS,
and flat timing and the project's own checks passed in both revisions (run
record *Release 1.5*). Later commits change records and documents only. The
flat ingress setup of both revisions is a listed miss (section *Release 1.5*).

## Release 1.5

Release 1.5 mends an egress reset fault in both revisions and lays both out
again (review rows R15-1 to R15-5, run record *Release 1.5*).

* An egress reset of the interface's minimum length (2 edges) lost a packet and
  sent another twice when the reset tree to `u_egress_reset` was longer than
  about 1.3 ns: the handshake, the FIFO loads and the clear of the output
  register followed the synchronizer, a reset tree after the pin. The egress
  side now stops on `egress_rst_n` as `u_egress_reset_sample` shows it, two
  edges after the pin: `eg_tvalid` is gated with that sample, and from the
  next edge nothing is taken as accepted, loaded or kept in the register,
  until the synchronizer has asserted (interface note, section *Egress through
  a reset of one domain*).
* The top bench's `egress_reset_tree` runs with the tree at the constraints'
  bound (2,962 ps) and resets of 2 and 3 edges. They fail on the RTL before
  the mend in both revisions (`make pin-bench-before`, `make
  final-pin-bench-before`) and pass after it (`make mend-bench`, `make
  final-mend-bench`).
* The top's flow lays `egress_rst_n` as a chain of BUFx12f repeaters to its
  synchronizers (599.4 ps from the pin in the base, flow's extraction), puts
  the pin's sampling flop beside its port buffer, keeps the hold cells of the
  ready outputs off the 300 ps path from `core_rst_n`, and in its ECO rounds
  swaps an ingress port buffer for a slower one where the top's own timing
  leaves it under 8 ps of hold at `u_cond`'s pins (layout flow note, section
  *Placement*).
* **Flat ingress setup at SS is not restored**: +7.99 ps in the base and
  +5.01 ps in the final revision, against release 1.2's +14.24 and +16.51 ps
  and release 1.4's +9.45 and +10.70 ps (plan, section *Ingress budget*). The
  ingress paths did not change: the figure moves with the clock of each new top
  layout, and the one change that gave it back in the base (a buffer before
  `u_cond`'s clock pin) left the final revision's top short of hold.
* The base partitions came out of the flow as release 1.2's, byte for byte;
  the final revision's decoder gives release 1.4's sign-off figures. Both tops
  were laid out again within release 1.0's outline, pins and pin order.
* Release 1.3's ECO (`eco/reset_eco.mk`, `eco/egress_reset.patch`,
  `eco/egress_reset_final.patch`, `flow/eco_functional.tcl`,
  `flow/scan_eco.tcl`, `scripts/eco_cones.py`, `scripts/eco_frozen.py`,
  `signoff/ibanda_eco.toml`, `signoff/ibanda_final_eco.toml`) stays in the tree
  outside the build and CI, and runs at commit 1c5d320 with `make eco-flow`.
  Release 1.5 needs no ECO of its own.

| top figure | base | final | run |
|---|---|---|---|
| setup at SS / hold at FF, sign-off | +20.5 / +10.3 ps (release 1.4: +31.5 / +6.4) | +19.3 / +2.6 ps (+9.0 / +10.6) | release runs |
| flat timing, func: setup at SS / hold at FF | +5.99 / +10.07 ps | +5.01 / +10.27 ps | `make flat-timing` |
| flat ingress: setup at SS / hold at FF | **+7.99** / +22.74 ps (release 1.2: +14.24) | **+5.01** / +30.68 ps (+16.51) | `make flat-timing` |
| `egress_rst_n` to `u_egress_reset`, flow's extraction | 599.4 ps | 536.2 ps | run record *Release 1.5* |
| synthesized and placed cells | 12,507 and 18,556 | 12,474 and 18,336 | sign-off `size` |
| timing exceptions | 13 | 13 | sign-off `exceptions` |
| outline, ports, pins, pin order of release 1.0 | 0 changes | 0 changes | sign-off `frozen` |
| throughput on the workload | 2,542 Mbit/s | 2,540 Mbit/s | sign-off `bench` |
| power on the workload (estimate) | 470.7 mW | 479.4 mW | sign-off `power` |
| static IR drop (estimate) | 0.71% | 0.73% | sign-off `ir` |
| scan | 63 chains of at most 1,266 flops, 8 off them | 63 of at most 1,335, 8 off them | `make sim-checks` |

Releases 1.4 (aff6b50), 1.3 (1c5d320, its ECO as above), 1.2 (0dab919), 1.1
(ea70d9c) and 1.0 (ecb890b) each rebuild from a clone at their commit with
`make signoff`. Their records are the run records *Release 1.4* to *Release
1.0*.

## RTL freeze

The RTL was frozen at commit 1e73974 and changed after it as below, each with
its reason in the commit:

* 30b7917 sets one entry of the medium code's base matrix (row 2, column 30)
  to 74, as two independent transcriptions of the specification's tables give
  (`make check-codes`, codes note).
* 3190196 puts every enabled register bank of four bits or more behind a clock
  gate, because the specification asks for clock gating throughout and
  `make check-clock-gating` found 468 ungated banks.
* bbf1b63 and 8c87415 (release 1.2) add the conditioner's output register
  stage, rotate whole groups of four LLRs and drop the chain register's reset,
  because no floorplan of the conditioner reached its utilization band
  (run record *Conditioner floorplan*, section *Shorter outlines*).
* 76e65fc (release 1.4) takes release 1.3's egress reset ECO into the RTL
  and the top bench, so that both revisions are laid out again with it.
* 061321c and 8799f82 (release 1.4) mend the four faults at the resets and in
  the shift mode (review rows R14-1 to R14-4). The final revision takes the
  same changes through `eco/final.patch`.
* 410f261 (release 1.5) makes the egress side stop on `egress_rst_n` at the
  pin (section *Release 1.5*), in both revisions.

## Targets and results

Figures come from release 1.5's `make signoff` at commit 3b660f8 (run record
*Release 1.5*): its release runs, flat timing and own checks. Timing of paths
through the SRAMs, power and IR drop rest on the SRAMs' typical-only views, so
those figures are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps met | +18.1 ps `ldpc_dec`, +14.4 ps `llr_cond`, +20.5 ps top; +5.99 ps flat | release runs; `make flat-timing` |
| hold at FF | met | +9.5, +4.5 and +10.3 ps; +10.07 ps flat | release runs; `make flat-timing` |
| flat timing, shift mode | met | +28.45 ps setup at SS (`egress_rst_n` into `u_egress_reset_sample`, 350 ps window at 10 ns), +10.07 ps hold at FF | `make flat-timing` |
| ingress, flat setup at SS | +20 ps (aim), hold met at FF; release 1.2's +14.24 ps | **+7.99 ps (`in1_tdata[16]`), aim and release 1.2's figure missed**; hold +22.74 ps | `make flat-timing` |
| ingress registers against the block's mean clock arrival | (plan, *Target latencies*: within 15 ps) | **-16.6 ps at SS** (-22.2 to -13.3, over); -7.7 ps at FF (-12.9 to -4.4) | `make flat-timing` |
| reset paths | plan, *Egress side through the resets* | met in sign-off's `slack`; in the flow's extraction at SS, `core_rst_n` to `in1_tready` 101.3 ps and to `in0_tready` 181.9 ps (300 ps), `egress_rst_n` to `u_egress_reset` 599.4 ps | release run; run record *Release 1.5* |
| throughput of coded bits, ten iterations | at least 2,228 Mbit/s | 2,542 Mbit/s on the workload; 2,542 (short), 3,066 (medium), 3,365 (long) Mbit/s in the three workload runs | `test=workload` in sign-off; `make -f tb/throughput.mk throughput` |
| SLVT share | at most 25% a level | 12.3%, 24.0%, 4.0% (routed) | `make check-final` |
| decoder utilization | 50 to 54% at the base | 52.4% (11,308 of 21,570 um2 of rows, 205.956 x 211.68 um) | `make check-utilization-band`; sign-off goal |
| conditioner utilization | 60 to 64% | 62.3% (6,688 of 10,734 um2 of rows, 194.832 x 206.28 um, 764 rows) | `make check-utilization-band`; sign-off goal |
| die area goals | 45,500, 43,300 and 268,000 um2 | 43,597 (205.956 x 211.68 um), 40,190 (194.832 x 206.28 um) and 267,462 um2 (1,146.528 x 233.28 um, 4.91:1) | sign-off goals |
| block outline, pins and pin order of release 1.0 | unchanged | 0 changes in each | sign-off `frozen` of the top, against `make release-reference` |
| channels between partitions | at most 12 um | 10.04 to 10.37 um | `make check-channels` |
| clock gating throughout | every enabled bank gated | no ungated bank of four bits or more; 88.8%, 74.2% and 95.5% of flops gated | `make check-clock-gating` |
| routing | no violation | 0 at every level, no overflow; sign-off DRC clean | flow; release runs |
| static IR drop | 1.5% a partition, 1.0% top | 0.42%, 0.55%, 0.71% (estimates) | release runs |
| power on the workload | (reported) | 93.8 mW a decoder, 79.9 mW the conditioner, 470.7 mW the block (estimates) | release runs |
| coverage | 90% of lines and branches | 100.0% and 99.0% (decoder), 100.0% and 99.6% (conditioner), 99.8% and 98.9% (top) | release runs |
| mutants caught | 26 of 30, 14 of 20 in control | 27 and 17 (decoder), 30 and 17 (conditioner), 26 and 17 (top) | release runs |
| equivalence of each netlist with its RTL | proved | all three levels | sign-off `equiv` |
| scan chains | at most 1,500 flops, one clock | 12 chains of at most 1,266 flops (decoder), 10 of at most 837 (conditioner), 63 of at most 1,266 over the block | `make sim-checks` |
| cells | about 290,000 | 58,053, 27,726 and 12,507 synthesized (271,694 over all levels, sign-off's count); 363,446 placed (4 x 76,003 + 40,878 + 18,556) | sign-off `size` |
| code tables | as the specification | 490 entries compared with two transcriptions; one corrected | `make check-codes` |

## Final revision

The final RTL drop adds a per-iteration count of unsatisfied checks and an
eight-bin histogram of the final posterior magnitudes to each decoder, and
statistics packets to the egress (interface note, section *Final revision*).
It is kept as `eco/final.patch` against the base sources and built in a
patched copy of the tree (`make final-flow`, layout flow note, section *Final
revision*). Its design review is in `doc/design_review.rst` (F1 to F9). The
conditioner is the base's, and the decoder keeps the base decoder's outline
and pins.

| target | measured | run |
|---|---|---|
| block outline, pins and pin order of the base | 0 changes in each | sign-off `frozen` of the top |
| decoder outline, ports, pins and pin order of the base | 0 changes in each | sign-off `frozen` of the decoder |
| decoder setup / hold at SS / FF | +7.3 / +9.8 ps | release run |
| top setup / hold at SS / FF | +19.3 / +2.6 ps | release run |
| flat timing, func and shift | +5.01 (an ingress bit, 0.77 ps under release 1.4's +5.78) and +16.00 ps setup at SS, +10.27 ps hold at FF | `make -C build/final/src flat-timing` |
| flat ingress setup at SS / hold at FF | **+5.01 ps (`in1_tdata[18]`), under the +20 ps aim and release 1.2's +16.51 ps** / +30.68 ps | the same |
| decoder utilization, 54 to 58% | 55.8% (12,035 of 21,570 um2 of rows, 205.956 x 211.68 um) | `check-final` and `check-utilization-band` in the patched copy; sign-off goal |
| chains | 12 chains of at most 1,335 flops in the decoder, 63 of at most 1,335 over the block, no new scan port | `make -C build/final/src sim-checks` |
| throughput with the statistics packets | 2,540 Mbit/s (at least 2,228) | `test=workload` in sign-off |
| power on the workload (estimates) | 96.0 mW a decoder, 479.4 mW the block | release runs |
| static IR drop (estimates) | 0.54% decoder (1.5% allowed), 0.73% top (1.0%) | release runs |
| mutants caught | 28 and 18 (decoder), 27 and 17 (top) | release runs |
| coverage, lines and branches | 100.0% and 98.9% (decoder), 99.8% and 98.9% (top) | release runs |

Figures of the final revision come from the same `make signoff` (run record
*Release 1.5*).

![The final revision: the conditioner 764 rows and the decoders 784 rows tall, with the top's band above them](runs/final_ibanda_block.png)

## Open items

`tb/pending` is empty: every own check passes in both revisions. What stays
open or weak:

* The flat ingress setup at SS misses release 1.2's figures and its aim of
  +20 ps: +7.99 ps in the base and +5.01 ps in the final revision, which is
  also the final revision's worst flat setup path (0.77 ps under release
  1.4's +5.78 ps). The base's ingress registers sit 16.6 ps before the block's
  mean clock arrival at SS (22.2 ps at the worst), against the plan's 15 ps.
  The ingress paths are release 1.2's; the figures move with the clock of each
  top layout: the arrival at `u_cond`'s pin, which the tree builder balances
  within its skew limit, and the late arrival of the register from which the
  input budget counts (plan, section *Ingress budget*; review rows C3 and
  R15-2). Four changes were tried (run record *Release 1.5*, section
  *Layouts*); a buffer before `u_cond`'s clock pin gave the base +41.04 ps but
  left the final revision's top short of hold at `u_cond`'s pins.
* Decoder mutant 27 and conditioner mutant 99 survive release runs, which
  count the top bench alone, while the partition benches catch both. The top
  bench has no test for them yet. Conditioner mutant 97 (`cw_out_last` on a
  response beat) cannot be seen at the block's ports: `cw_last` after
  `u_dec3` has no reader (verification note, section *Release 1.3*).
* The runs with modelled reset trees (`egress_reset_tree`,
  `core_reset_skew`) run in zero-delay RTL. Inside the 350 ps window before an
  edge the interface lets a last beat count either way, so those runs do not
  show what timed silicon does there, and the tree model delays both edges
  alike and makes no glitch (run record *Resets and the shift mode*, section
  *What the runs do not show*).
* `core_rst_n` still uses most of its bound of four core periods on the routed
  tops, since nothing asks for a shorter tree. `egress_rst_n`'s bound counts
  from its input delay, so its wire has about 1.3 ns, and the repeater chain
  takes 599.4 ps (base) and 536.2 ps (final revision) in the flow's
  extraction. The egress side no longer depends on that delay.
* The hand-off views were not built again for release 1.4's or 1.5's layouts.
* The hand-off's LEF and Liberty views, its flat timing and its drop analysis
  are still the router's. Laypnr reads an output budget from the early clock
  arrival, under which one `llr_cond` output reads -5.5 ps and a few final
  decoder outputs -3.3 ps; every such path passes flat and in the top's
  sign-off (integration note, section *Timing figures*).
* Power, IR drop and every timing path through an SRAM rest on the SRAMs'
  typical-only views, so those figures are estimates.
* The DRC deck runs on a draw of windows, as sign-off chooses them. The kit
  has no LVS deck; sign-off traces the metal to the cells' pins.
* The other survivors of the release runs change no output under any input
  that the interface allows, shown by port traces and reasoning in the
  verification note for release 1.0's draws, not by a proof.
* The conditioner's transfer takes 743 cycles for a long codeword against the
  planned 540. It limits no code's throughput (run record *Throughput on every
  code*).
* Resets shorter than the interface note's minimum are out of the
  specification. The top bench flags them, and no run applies one.
* Two whole sign-off runs side by side were stopped by the kernel for want
  of memory (47 GB). `make signoff` runs one level at a time.
* The outlines of release 1.2 were judged in scratch builds that were not
  kept; each builds again with `make FLOORPLAN_llr_cond=NAME`, those of
  design 1 at commit 37fdc31 (run record *Conditioner floorplan*).

## Building

Everything is rebuilt from the committed files by `make`, into `build/`:

| command | what it does |
|---|---|
| `make ci` | the CI run: benches with coverage through sign-off, own tests, every level from synthesis through detailed routing and GDS, flat timing, the early sign-off checks, the layout, clock-gating and scan checks, mutants and equivalence |
| `make signoff` | every level of both revisions to GDS, release 1.0's floorplan (`make release-reference`), a whole release run of each of the five configurations, and flat timing and the project's own checks in both revisions; it fails when any part fails |
| `make final-LEVEL` | one base level through routing (`ldpc_dec`, `llr_cond`, then `ibanda`) |
| `make signoff-LEVEL` | a whole sign-off run of one base level |
| `make final-flow` | the final revision's levels through routing, GDS and views, in `build/final/src` |
| `make signoff-final-LEVEL` | a whole sign-off run of the final revision's `ldpc_dec` or `ibanda` |
| `signoff run signoff/NAME.toml --release --out build/signoff-runs/NAME` | a release run of one level, which compares its figures with `runs/signoff.csv` (a run with `--record` writes them) |
| `make release-reference` | release 1.0 from commit ecb890b into `build/release-1.0/src`, as far as the top's floorplan, which the top's `frozen` check reads |
| `make block-pins` | the block's pin table `flow/ibanda/block_pins.tcl` again from that floorplan |
| `make final-bench` | the final revision's decoder and top benches |
| `make handoff` | the hand-off views of the base revision into `build/handoff/base` (`REVISION=final` for the final one) |
| `make flat-timing` | flat timing of the block in both modes at SS and FF |
| `make check-clock-gating` | flops behind a clock gate and ungated enabled banks at each level |
| `make check-codes` | the code tables against two transcriptions of the specification |
| `make lanes` | the decoder bench at 45 and 90 lanes |
| `make sim-checks` | reset simulation, scan shift through every chain, flops off the chains, on the final layouts |
| `make cond-reset-test` | the conditioner's chain outputs read 0 through every reset, with beats on the chain |
| `make chain-fields-test` | `cw_out_last` only on LLR sub-blocks, over the conditioner bench's `config` and `random` runs |
| `make FLOORPLAN_llr_cond=NAME final-llr_cond` | one of the conditioner's outlines of `flow/llr_cond/floorplans.tcl` (use its own `BUILD=` folder) |
| `make congestion-map-LEVEL` | the cells before global routing and the router's overflowing gcells, as a picture in the level's build folder |
| `make mend-bench`, `make final-mend-bench` | the top bench's reset and shift runs (`reset_on_offer`, `egress_reset_tree` with trees of 1,000 and 2,962 ps and resets of 2 and 3 edges, `core_reset_skew`, `shift_mode`, `reset_phases`) in each revision, which must pass |
| `make mend-bench-before`, `make final-mend-bench-before` | the reset and shift runs on each revision's RTL before release 1.4's mends, which must each fail |
| `make pin-bench-before`, `make final-pin-bench-before` | `egress_reset_tree` with the tree at 2,962 ps and resets of 2 and 3 edges on each revision's RTL before the egress side followed the pin, which must each fail |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It fails
on a router violation or negative slack at any level, and on any failed step,
unless `tb/pending` lists that step. A step that runs but is missing from the
report's list fails too. The run needs about 30 GB free for `build/` and
stops before its first step with less (`CI_DISK_GB`): a clean run of release
1.2 took at most 14.4 GB of disk and 28.6 GB of memory. CI passed every step
at fd5b87c (release 1.4, 2,878 s). Release 1.5 adds `pin-bench-before` and
`final-pin-bench-before` to the reset lane; both ran by hand, every run
failing on the RTL before the mend as required, and CI as a whole was not run
on release 1.5. On a full disk the steps that happened to write failed with
unrelated messages. The project needs the sign-off
command `signoff`, which judges every level from `signoff/NAME.toml`; only its
`SIGNOFF PASS` counts as signed off. A rebuild of one commit gives the same
layouts and GDS byte for byte, so a level's sign-off run stays valid for the
top's levels check. The tools that synthesize, place and route, simulate and
prove equivalence, their versions and which step each runs, are in
`tools/README.rst`.

## Documents

`doc/plan.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, and `doc/design_review.rst` the review table with the test
or run that covers each finding. The notes on the decoder, conditioner, top,
codes, scan and verification are beside them, and `runs/` holds the run
records and the table of runs.
