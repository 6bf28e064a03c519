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

**The block is signed off:** a clean checkout of release 1.2 (commit 0dab919)
gives SIGNOFF PASS at all five levels with the release bars, and every own
check passes in both revisions. The plan's ingress aim of +20 ps and its 15 ps
for the ingress registers' clock stay open (see *Open items*); neither is a
check of sign-off or of the project's scripts.

## Release 1.2

Release 1.2 is commit 0dab919. It brings the conditioner into its utilization
band by a change of its transfer path, inside release 1.0's block, whose die,
pins and pin order it keeps exactly. A clone in an empty folder ran `make signoff` at that commit from 06:31 to
08:26 UTC on 24 December 2026, after its layouts had been built from a commit
with the same inputs (run record *Release 1.2*): SIGNOFF PASS with `--release`
at `llr_cond`, `ldpc_dec`, `ibanda`, `ldpc_dec_final` and `ibanda_final`, flat
timing of both modes passing in both revisions, the scan flush and reset
simulations passing, and every own check passing, with exit status 0. Later
commits add records, documents, one test and two fixes to the CI script. CI
(`.ci/run`) passed all 42 steps in a clean clone of commit 4565456 with an
empty home folder (run record *Release 1.2*, section *CI*).

What release 1.2 changed against release 1.1:

* The conditioner drives its codeword chain from an output register that
  copies the chain register, so the layout can keep the output registers
  beside the `cw_out_*` pins and give the wire from the transfer engine a
  whole cycle (plan, section *Chain output stage*). Every chain beat leaves
  one cycle later; the transfer still takes 743 cycles for a long codeword,
  and the workload gives 2,542 Mbit/s. The engine rotates whole groups of
  four LLRs, because every code's Z is a multiple of four. The change was
  reviewed before its RTL was written (design review, C1 to C9).
* The conditioner is drawn 764 rows tall (194.832 x 206.28 um), with the
  transfer engine in a 21.6 um channel between its lower and upper macro
  stacks, stream 0 entering across its north edge and stream 1 across its
  south edge. It reaches 62.3% of its rows against 60 to 64% (run record
  *Conditioner floorplan*, section *Output register stage*, with a
  congestion map of each of the twelve outlines judged). Every outline builds
  again with `make FLOORPLAN_llr_cond=NAME`.
* The decoder's grid adds one M5 strap pair beside each inner macro column's
  pin edge, where the rails of the central column were fed from one end only.
  The hand-off's vectorless drop of the final decoder fell from 1.66% to
  0.94% on VDD and 1.07% on VSS at 0.1 input activity (run record *Hand-off
  views*).
* The top sizes its ingress port buffers for the longer wires to the
  conditioner's north and south pins.
* `core_rst_n` must stay low for at least 8 core clock edges (interface note).
* `make cond-reset-test` checks that every `cw_out_*` port reads 0 in a reset
  with beats on the chain.
* The hand-off views of both revisions were built again from the release
  commit (`make handoff`, run record *Hand-off views*).

## Release 1.1

Release 1.1 is commit ea70d9c. It recovers the decoder's area inside the block
of release 1.0, whose die, pins and pin order it keeps exactly. To rebuild it,
clone the repository, `git checkout ea70d9c` and run `make signoff` there. It was rebuilt
from a clean clone of that commit with one command, `make signoff` (run record
*Release 1.1*), which laid out every level of both revisions, ran one whole
sign-off run of each level with the release bars, and ran flat timing and the
project's own checks in both revisions. It ran from 22:50 to 01:10 UTC on 23
and 24 December 2026: SIGNOFF PASS at all five levels (`llr_cond`, `ldpc_dec`
and `ibanda`, and the final revision's `ldpc_dec_final` and `ibanda_final`),
both modes of flat timing, the scan flush and reset simulations passing in
both revisions, and every own check passing but the conditioner's utilization,
which ended the command in a failure. Later commits add records and documents
only.

What release 1.1 changed against release 1.0:

* The top keeps its 197 ingress port buffers out of hold repair, so the
  ingress paths are padded for hold in the conditioner alone, as its budget
  assumes. The block's clock was already balanced: the top's tree reaches
  each partition's clock pin at the block's mean latency less the
  partition's insertion delay, at both corners, and the conditioner's
  ingress registers sit within 15 ps of the block's mean arrival (plan,
  section *Target latencies*; run record *Flat timing of the block*, section
  *Clock at the registers*). Flat ingress setup at SS went from +5.20 ps to
  +31.92 ps in the base and +25.30 ps in the final revision,
  with hold met at FF.
* The base decoder is drawn 784 rows tall (205.956 x 211.68 um), as the
  final revision's decoder already was, and reaches 52.3% of its rows
  against 50 to 54% (run record *Decoder outline*, section *The base in 784
  rows*). The final revision's decoder keeps the base decoder's outline and
  pins, and reaches 56.0% against 54 to 58%.
* The block's 463 pins are placed from a table written from the top's
  floorplan of release 1.0 (`make block-pins`). Left to the pin placer, 167
  of them had moved with the redrawn decoder. The top's sign-off run of each
  revision compares its outline, ports, pins and pin order with that
  floorplan, rebuilt by `make release-reference` from commit ecb890b.
* Utilization has one definition (plan, section *Utilization*): one band a
  level, which the routed design must meet and the placed design must not
  exceed. Every own check and sign-off goal uses it.
* `make signoff` also runs the final revision's flat timing, scan flush and
  reset simulations, `check-final` and the clock-gating check in the patched
  copy, and fails when any part fails.
* Six shorter conditioner outlines (764 rows) were laid out and judged at
  placement and global route. One routed, at 61.3%, and missed the output
  budget of the codeword chain by 40 ps (164 ps after repair); the
  conditioner keeps the 816-row outline of release 1.0, byte for byte (run
  record *Conditioner floorplan*, section *Shorter outlines*).

## Release 1.0

Release 1.0 is commit ecb890b (run record *Release 1.0*). Its README opened
with "The base revision is signed off at every level", but its own
`check-utilization-band` failed on the conditioner (49.3%) and the base
decoder (48.2%), so by the requirements' definition release 1.0 was not
signed off either. To rebuild it, clone the repository, `git checkout
ecb890b` and run `make signoff` there. `make release-reference` rebuilds it
from its commit into `build/release-1.0/src` as far as the top's floorplan,
which the top's sign-off run of release 1.1 reads.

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

Figures of the base revision come from the release runs of commit 0dab919
in a clean clone (24 December 2026, 06:31 to 08:26 UTC, run record *Release 1.2*), and flat timing and the
own checks from the same `make signoff`. Timing of paths through the SRAMs,
power and IR drop rest on the SRAMs' typical-only views, so those figures are
estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps met | +18.1 ps `ldpc_dec`, +14.4 ps `llr_cond`, +9.9 ps top; +5.99 ps flat | release runs; `make flat-timing` |
| hold at FF | met | +9.5, +4.5 and +8.2 ps; +10.07 ps flat | release runs; `make flat-timing` |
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
* Decoder survivor 27 and conditioner survivor 98 of release 1.1's draws still
  have no test at the top level, and the benches are locked. Both survive
  again in release 1.2's release runs (98 as 99), while the record runs of
  the same layouts caught them, so their verdict depends on the run's random
  start. The release run of the conditioner also left a new survivor, 97,
  which sets `cw_out_last` on a response beat; `make chain-fields-test`,
  added after the release commit, catches it (verification note, *Release
  1.2*).
* A core reset whose edge falls near a clock edge can leave a mixed beat on
  offer at the egress, because the reset steers which beat is loaded into the
  egress registers and does not clear them. It was found by reading the RTL
  and has no test.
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
* A core reset shorter than 8 core clock edges is out of the specification and
  is not run.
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
| `make signoff` | every level of both revisions to GDS, release 1.0's floorplan (`make release-reference`), a whole sign-off run of each level of both revisions, and flat timing and the project's own checks in both; it fails when any part fails |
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

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It fails
on a router violation or negative slack at any level, and on any failed step,
unless `tb/pending` lists that step. A step that runs but is missing from the
report's list fails too. The run needs about 30 GB free for `build/` and
stops before its first step with less (`CI_DISK_GB`): a clean run took at most
14.4 GB of disk and 28.6 GB of memory. On a full disk the steps that happened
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
