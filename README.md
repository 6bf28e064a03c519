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

**Release 1.3 is signed off in part.** In a clone of commit 06e4451, whose
inputs the release keeps, the release runs (`--release`) of `llr_cond`,
`ldpc_dec`, `ldpc_dec_final` and both ECOs (`ibanda_eco`, `ibanda_final_eco`)
gave SIGNOFF PASS, and the ECOs' routing, flat timing, reset and scan checks
and patched benches passed. `make signoff` was not run to its end as one
command: the release runs of the unpatched tops `ibanda` and `ibanda_final`,
which the ECOs replace and whose layouts are release 1.2's byte for byte, were
not repeated in release 1.3 (run record *Release 1.3*).

## Release 1.3

Release 1.3 fixes a fault at the egress as an ECO on release 1.2's routed top
of each revision, so that the chip's floorplan keeps the released block. A
core reset falling near an `egress_clk` edge could leave a mixed beat on
offer, because the egress side took the asynchronously asserted reset straight
into the choice of what its output register loads, and the core side cleared
the FIFO words at its own edge (plan, section *Egress reset ECO*; interface
note, section *Egress through a reset of one domain*).

* The core reset reaches the egress side through two more flops, the FIFO
  words lose their reset, and the completed-packet count steps from a second
  flop behind the one that decides a last beat's acceptance (review row
  R13-1, a fault of the same kind on the egress reset). The change is
  `eco/egress_reset.patch` against the base sources and
  `eco/egress_reset_final.patch` against the final revision's, after
  `eco/final.patch`. The released RTL, scripts and benches stay as they were,
  so `make` still builds release 1.2's layouts byte for byte.
* The patched top bench's `reset_phases` steps 1,028 core and egress resets
  across the egress period in mid-traffic and checks every offered beat. It
  fails on release 1.2's RTL (268 misses, 11 mixed beats, `make
  eco-bench-released`) and passes on both patched revisions, whose other
  twelve top runs pass too (`make eco-bench`).
* The ECO stage (`make eco-flow`, `flow/eco_functional.tcl`) synthesizes the
  patched top, derives the changed cones from the two netlists
  (`scripts/eco_cones.py`), copies them into the released database, sweeps
  the dead gates, places the new cells with every released cell locked, and
  routes, repairs and fills incrementally. The databases that carry the ECO
  are `build/eco/base/pnr` and `build/eco/final/pnr` (`final.odb`, `final.def`,
  `final.v`, `final.gds`). The partitions are release 1.2's, GDS included.
* `signoff/ibanda_eco.toml` and `signoff/ibanda_final_eco.toml` sign off each
  ECO against its released top (`[frozen]`: outline, ports, pins, pin order,
  placement, clock tree), with equivalence proved against the patched RTL.
* The top bench now flags a core reset shorter than 8 `core_clk` edges and an
  egress reset shorter than 2 `egress_clk` edges (review row R13-6).
* The hand-off's parasitics and timing reports now come from OpenROAD as
  sign-off's do, and equal sign-off's slack to 0.01 ps. The router's extraction
  had read about 5% more wire capacitance, and its timer an output budget from
  the early clock arrival (run record *Hand-off views*, section *Sign-off's
  extraction and timer*). Sign-off's figures are the ones that hold.
* The partition benches got directed checks for decoder mutant 27 and
  conditioner mutant 99. Both were already caught by the partition benches;
  they survive release runs because a release counts only the top bench
  (verification note, section *Release 1.3*).

| ECO figure | base | final | run |
|---|---|---|---|
| setup at SS, sign-off (release 1.2) | +11.1 ps (+9.9) | +12.7 ps (+13.0) | record runs |
| hold at FF, sign-off (release 1.2) | +8.6 ps (+8.2) | +11.0 ps (+9.8) | record runs; release runs in the clone equal them |
| flat timing, func: setup at SS, hold at FF | +5.99 / +10.07 ps | +5.99 / +10.27 ps | `make eco-checks` |
| released cells moved | 0 | 0 | sign-off `frozen` |
| released cells swept | 282 | 280 | sign-off `frozen` |
| cells added (patch, repair) | 407 | 426 | sign-off `frozen` |
| nets routed again | 1,084 | 1,139 | sign-off `frozen` |
| clock tree | 4 sinks added | 3 sinks added | sign-off `frozen` |
| throughput on the workload | 2,542 Mbit/s | 2,540 Mbit/s | sign-off `bench` |
| power on the workload (estimate) | 470.7 mW | 479.7 mW | sign-off `power` |
| static IR drop (estimate) | 0.71% | 0.73% | sign-off `ir` |
| scan | 63 chains of at most 1,266 flops, 8 off them (the reset synchronizers) | 63 chains of at most 1,335 flops, 8 off them | `make eco-checks` |

Releases 1.2 (0dab919), 1.1 (ea70d9c) and 1.0 (ecb890b) each rebuild from a
clone at their commit with `make signoff`. Their records are the run records
*Release 1.2*, *Release 1.1* and *Release 1.0*.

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

## Targets and results

Release 1.3 keeps release 1.2's partitions and replaces its top by the ECO.
Figures of the partitions and of the block as a whole come from release 1.2's
release runs of commit 0dab919 in a clean clone (run record *Release 1.2*),
which release 1.3 leaves true, and the top's own figures from release 1.3's
ECO runs (run record *Release 1.3*). Timing of paths through the SRAMs, power
and IR drop rest on the SRAMs' typical-only views, so those figures are
estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps met | +18.1 ps `ldpc_dec`, +14.4 ps `llr_cond`, +11.1 ps top (ECO); +5.99 ps flat (ECO) | release runs; ECO record run; `make eco-checks` |
| hold at FF | met | +9.5, +4.5 and +8.6 ps (ECO); +10.07 ps flat (ECO) | release runs; ECO record run; `make eco-checks` |
| flat timing, shift mode | met | +5,329.79 ps setup at SS, +10.07 ps hold at FF | `make flat-timing` |
| ingress, flat setup at SS | +20 ps (aim), hold met at FF | **+14.24 ps (`in1_tdata[22]`), aim missed**; hold +16.92 ps | `make flat-timing` |
| ingress registers against the block's mean clock arrival | (plan, *Target latencies*: within 15 ps) | **-16.3 ps at SS (-22.0 to -13.1), over**; -6.3 ps at FF (-11.5 to -3.0) | `make flat-timing` |
| throughput of coded bits, ten iterations | at least 2,228 Mbit/s | 2,542 Mbit/s on the workload; 2,542 (short), 3,066 (medium), 3,365 (long) Mbit/s in the three workload runs | `test=workload` in sign-off; `make -f tb/throughput.mk throughput` |
| SLVT share | at most 25% a level | 12.3%, 24.0%, 2.3% (routed) | `make check-final` |
| decoder utilization | 50 to 54% at the base | 52.4% (11,308 of 21,570 um2 of rows, 205.956 x 211.68 um) | `make check-utilization-band`; sign-off goal |
| conditioner utilization | 60 to 64% | 62.3% (6,688 of 10,734 um2 of rows, 194.832 x 206.28 um, 764 rows) | `make check-utilization-band`; sign-off goal |
| die area goals | 45,500, 43,300 and 268,000 um2 | 43,597 (205.956 x 211.68 um), 40,190 (194.832 x 206.28 um) and 267,462 um2 (1,146.528 x 233.28 um, 4.91:1) | sign-off goals |
| block outline, pins and pin order of release 1.0 | unchanged | 0 changes in each | sign-off `frozen` of the top, against `make release-reference` |
| channels between partitions | at most 12 um | 10.04 to 10.37 um | `make check-channels` |
| clock gating throughout | every enabled bank gated | no ungated bank of four bits or more; 88.8%, 74.2% and 95.6% of flops gated | `make check-clock-gating` |
| routing | no violation | 0 at every level, no overflow; sign-off DRC clean | flow; release runs |
| static IR drop | 1.5% a partition, 1.0% top | 0.42%, 0.55%, 0.71% (estimates) | release runs |
| power on the workload | (reported) | 93.8 mW a decoder, 79.9 mW the conditioner, 470.7 mW the block (estimates) | release runs |
| coverage | 90% of lines and branches | 100.0% and 98.7% (decoder), 100.0% and 99.6% (conditioner), 99.9% and 98.8% (top) | release runs |
| mutants caught | 26 of 30, 14 of 20 in control | 27 and 17 (decoder), 30 and 17 (conditioner), 26 and 17 (top) | release runs |
| equivalence of each netlist with its RTL | proved | all three levels | sign-off `equiv` |
| scan chains | at most 1,500 flops, one clock | 12 chains of at most 1,266 flops (decoder), 10 of at most 837 (conditioner), 63 of at most 1,266 over the block | `make sim-checks` |
| cells | about 290,000 | 58,053, 27,726 and 12,710 synthesized (271,896 over all levels, sign-off's count); 363,904 placed (4 x 76,003 + 40,878 + 19,014) | sign-off `size` |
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
| top setup / hold at SS / FF | +13.0 / +9.8 ps | release run |
| flat timing, func and shift | +5.99 and +5,503.40 ps setup at SS, +10.27 ps hold at FF | `make -C build/final/src flat-timing` |
| flat ingress setup at SS / hold at FF | **+16.51 ps (`in1_tdata[14]`), under the +20 ps aim** / +18.60 ps | the same |
| decoder utilization, 54 to 58% | 55.8% (12,035 of 21,570 um2 of rows, 205.956 x 211.68 um) | `check-final` and `check-utilization-band` in the patched copy; sign-off goal |
| chains | 12 chains of at most 1,335 flops in the decoder, 63 of at most 1,335 over the block, no new scan port | `make -C build/final/src sim-checks` |
| throughput with the statistics packets | 2,540 Mbit/s (at least 2,228) | `test=workload` in sign-off |
| power on the workload (estimates) | 96.0 mW a decoder, 479.7 mW the block | release runs |
| static IR drop (estimates) | 0.54% decoder (1.5% allowed), 0.73% top (1.0%) | release runs |
| mutants caught | 28 and 18 (decoder), 27 and 17 (top) | release runs |
| coverage, lines and branches | 100.0% and 98.6% (decoder), 99.9% and 98.7% (top) | release runs |

Figures of the final revision come from the same clean-clone `make signoff`
(run record *Release 1.2*).

![The final revision: the conditioner 764 rows and the decoders 784 rows tall, with the top's band above them](runs/final_ibanda_block.png)

## Open items

`tb/pending` is empty: every own check passes in both revisions. What stays
open or weak:

* The ingress misses its aim of +20 ps of flat setup at SS (+14.24 ps in the
  base, +16.51 ps in the final revision), and in the base the ingress
  registers sit 16.3 ps before the block's mean clock arrival at SS against
  the plan's 15 ps. Measured bit by bit on these layouts, the input delay at
  `u_cond`'s pins runs from -34.1 to 410.1 ps against the budget of -31 to
  410 ps, so the budget's spare is used up; the hold cells that its minimum
  asks for leave the conditioner's own ingress setup at +5.6 ps. The top's
  tree also clocks `u_cond` 8.9 ps earlier than the insertion delays ask in
  the base (run record *Flat timing of the block*, section *The 764-row
  conditioner*). One change was made: the ingress port buffers, which took
  the first flat run on the 764-row conditioner from -7.02 ps to +33.18 ps;
  with the decoder's new grid the top was laid out again and gave +14.24 ps.
  The budget, margins and tree were left as they are, because a tighter
  budget only turns more of the window into hold cells inside `u_cond`.
* Decoder mutant 27 and conditioner mutant 99 survive release runs, which
  count the top bench alone, while the partition benches catch both. The top
  bench has no test for them yet. Conditioner mutant 97 (`cw_out_last` on a
  response beat) cannot be seen at the block's ports: `cw_last` after
  `u_dec3` has no reader (verification note, section *Release 1.3*).
* Review row R13-2: the block decides whether a last beat was accepted at
  an internal flop, a reset-tree delay after the `egress_rst_n` pin, so the
  window in which such a beat counts either way is offset from the pin by an
  amount that no constraint bounds. The interface note says so, and that a
  receiver must not take a beat while `egress_rst_n` is 0. It is not
  simulated, because the benches run without delays.
* The ECO's repair pads about 200 hold endpoints a revision, mostly the FIFO
  words' inputs, which now come from the packetizer's register through one
  inverter (run record *Egress reset ECO*).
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
* Resets shorter than 8 `core_clk` or 2 `egress_clk` edges are out of the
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
| `make signoff` | every level of both revisions and both ECOs to GDS, release 1.0's floorplan (`make release-reference`), a whole sign-off run of each of the seven configurations, and flat timing and the project's own checks in both revisions and both ECOs; it fails when any part fails |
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
| `make eco-flow` | the egress reset ECO of both revisions on their released tops, in `build/eco/base` and `build/eco/final`, with pictures of the top's region |
| `make eco-bench` | the patched top bench of both revisions, `reset_phases` included |
| `make eco-bench-released` | `reset_phases` on release 1.2's RTL, which must fail |
| `make eco-checks` | flat timing, reset simulation and scan flush on both ECO layouts |
| `make signoff-eco`, `make signoff-final-eco` | a whole sign-off run of each ECO |
| `make eco-handoff` | the hand-off views of both ECO revisions into `build/handoff/eco` and `build/handoff/final_eco` |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It fails
on a router violation or negative slack at any level, and on any failed step,
unless `tb/pending` lists that step. A step that runs but is missing from the
report's list fails too. The run needs about 30 GB free for `build/` and
stops before its first step with less (`CI_DISK_GB`): a clean run of release
1.2 took at most 14.4 GB of disk and 28.6 GB of memory. Release 1.3 adds the
ECO stage and the patched benches (`eco-flow`, `check-route-eco`, `eco-bench`),
which ran outside CI in a clone of the release commit; CI with them has not
been run here. On a full disk the steps that happened
to write failed with unrelated messages. The project needs the sign-off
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
