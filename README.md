# Ibanda-LDPC

Ibanda-LDPC is the soft-bit conditioner and LDPC decoder of a DOCSIS 3.1
upstream OFDMA receiver. It takes two demapper streams of LLRs, scales each by
the pilot-tracked reliability of its minislot, erases impulse-hit symbols,
packs codewords, decodes them with four layered offset min-sum decoders (all
three upstream codes, up to ten iterations, early stop) and returns the
information bits in arrival order. It is built in ASAP7 at 1.35 GHz as three
levels: the conditioner `llr_cond`, the decoder `ldpc_dec` (placed four times)
and the top `ibanda`, with 74 SRAM macros.

![The block: conditioner at the west, four decoders 784 rows tall, the top's logic and reorder SRAMs at the east](runs/ibanda_block.png)

**The block is not signed off:** every level of both revisions ends its
release run in SIGNOFF PASS, but the conditioner's utilization, 49.3% against
60 to 64%, fails the project's own `check-utilization-band` and `check-final`
in both revisions, and the requirements count the block as signed off only
when every own script passes too.

## Release 1.1

Release 1.1 is commit ea70d9c. It recovers the decoder's area inside the block
of release 1.0, whose die, pins and pin order it keeps exactly. It was rebuilt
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

The RTL was frozen at commit 1e73974 and changed twice after it, each with its
reason in the commit:

* 30b7917 sets one entry of the medium code's base matrix (row 2, column 30)
  to 74, as two independent transcriptions of the specification's tables give
  (`make check-codes`, codes note).
* 3190196 puts every enabled register bank of four bits or more behind a clock
  gate, because the specification asks for clock gating throughout and
  `make check-clock-gating` found 468 ungated banks.

## Targets and results

Figures of the base revision come from the clean-clone `make signoff` of
commit ea70d9c (run record *Release 1.1*): its release runs, its flat
timing and its own checks. Timing of paths through the SRAMs, power and IR
drop rest on the SRAMs' typical-only views, so those figures are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 740.7 ps met | +19.7 ps `ldpc_dec`, +15.9 ps `llr_cond`, +14.8 ps top; +12.45 ps flat | release runs; `make flat-timing` |
| hold at FF | met | +10.0, +7.5 and +10.6 ps; +10.43 ps flat | release runs; `make flat-timing` |
| flat timing, shift mode | met | +5,583.56 ps setup at SS, +10.43 ps hold at FF | `make flat-timing` |
| ingress, flat setup at SS | +20 ps (aim), hold met at FF | +31.92 ps (`in0_tdata[9]`), hold +11.41 ps | `make flat-timing` |
| ingress registers against the block's mean clock arrival | (plan, *Target latencies*: within 15 ps) | -6.9 ps at SS (-15.0 to -0.3), +1.2 ps at FF (-3.7 to +5.4) | `make flat-timing` |
| throughput of coded bits, ten iterations | at least 2,228 Mbit/s | 2,543 Mbit/s on the workload; 2,543 (short), 3,066 (medium), 3,365 (long) Mbit/s in release 1.0's runs of the same RTL | `test=workload` in sign-off; `make -f tb/throughput.mk throughput` |
| SLVT share | at most 25% a level | 14.2%, 24.0%, 2.9% | `make check-final` |
| decoder utilization | 50 to 54% at the base | 52.3% (11,279 of 21,570 um2 of rows, 205.956 x 211.68 um) | `make check-utilization-band`; sign-off goal |
| conditioner utilization | 60 to 64% | **49.3% (6,643 of 13,469 um2 of rows), open** | `make check-utilization-band` |
| die area goals | 45,500, 43,300 and 268,000 um2 | 43,597 (205.956 x 211.68 um), 42,925 (194.832 x 220.32 um) and 267,462 um2 (1,146.528 x 233.28 um, 4.91:1) | sign-off goals |
| block outline, pins and pin order of release 1.0 | unchanged | 0 changes in each | sign-off `frozen` of the top, against `make release-reference` |
| channels between partitions | at most 12 um | 10.04 to 10.37 um | `make check-channels` |
| clock gating throughout | every enabled bank gated | no ungated bank of four bits or more; 88.8%, 72.5% and 95.6% of flops gated | `make check-clock-gating` |
| routing | no violation | 0 at every level, no overflow; sign-off DRC clean | flow; release runs |
| static IR drop | 1.5% a partition, 1.0% top | 0.76%, 0.59%, 0.71% (estimates) | release runs |
| power on the workload | (reported) | 93.6 mW a decoder, 80.2 mW the conditioner, 470.3 mW the block (estimates) | release runs |
| coverage | 90% of lines and branches | 100% and 98.7% (decoder), 100% and 99.3% (conditioner), 99.9% and 98.7% (top) | release runs |
| mutants caught | 26 of 30, 14 of 20 in control | 27 and 17 (decoder), 30 and 18 (conditioner), 26 and 17 (top) | release runs |
| equivalence of each netlist with its RTL | proved | all three levels | sign-off `equiv` |
| scan chains | at most 1,500 flops, one clock | 12 chains of at most 1,266 flops (decoder), 10 of at most 787 (conditioner), 63 of at most 1,266 over the block | `make sim-checks` |
| cells | about 290,000 | 58,053, 28,249 and 12,537 synthesized (272,247 over all levels, sign-off's count); 361,371 placed (4 x 75,494 + 40,589 + 18,806) | sign-off `size` |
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
| decoder setup / hold at SS / FF | +21.8 / +6.6 ps | release run, SIGNOFF PASS with 29 checks |
| top setup / hold at SS / FF | +28.6 / +10.9 ps | release run, SIGNOFF PASS with 30 checks |
| flat timing, func and shift | +13.76 and +5,549.14 ps setup at SS, +10.01 ps hold at FF | `make -C build/final/src flat-timing` |
| flat ingress setup at SS / hold at FF | +25.30 ps (`in0_tdata[14]`) / +19.34 ps | the same |
| decoder utilization, 54 to 58% | 56.0% (12,082 of 21,570 um2 of rows, 205.956 x 211.68 um) | `check-final` and `check-utilization-band` in the patched copy; sign-off goal |
| chains | 12 chains of at most 1,335 flops in the decoder, 63 of at most 1,335 over the block, no new scan port | `make -C build/final/src sim-checks` |
| throughput with the statistics packets | 2,541 Mbit/s (at least 2,228) | `test=workload` in sign-off |
| power on the workload (estimates) | 97.4 mW a decoder, 485.7 mW the block | release runs |
| static IR drop (estimates) | 0.76% decoder (1.5% allowed), 0.74% top (1.0%) | release runs |
| mutants caught | 28 and 18 (decoder), 27 and 17 (top) | release runs |
| coverage, lines and branches | 100% and 98.6% (decoder), 99.9% and 98.6% (top) | release runs |

Figures of the final revision come from the same clean-clone `make signoff`
(run record *Release 1.1*).

![The final revision: the decoders 784 rows tall, with the top's band above them](runs/final_ibanda_block.png)

## Open items

`tb/pending` lists the own checks that stay open, each with its figure and
cause:

* The conditioner's utilization is 49.3% against 60 to 64%, so
  `check-utilization-band` and `check-final` fail in both revisions. Three
  floorplans of its full 816-row height (release 1.0) and six of 764 rows
  (release 1.1) were laid out. The best, 764 rows at 61.3% after global
  route, routed with no violation but missed the 296 ps output budget of the
  codeword chain by 40 ps, and by 164 ps after the routed repair, because the
  transfer engine fills both bands above and below the macro stacks and its
  chain registers sit up to 192 um from their pins. The others failed global
  routing or missed by 41 to 145 ps at global route (run record
  *Conditioner floorplan*, section *Shorter outlines*). The conditioner keeps
  its 816-row layout of release 1.0.

What was not run or stays weak:

* The six 764-row conditioner floorplans were built in a scratch copy of the
  tree; no make target reproduces them, and a picture was kept of one only.
* The clean-clone runs had no lock folder beside them, so their `lock` check
  was not applicable; `signoff lock` was run in the working tree and passed.
* CI (`.ci/run`) was run in a clean clone of commit ea70d9c with an empty
  home folder, alone on the machine (01:28 to 01:56 UTC): 37 steps passed and
  two stood open (`check-utilization-band` and `check-final`, listed), with at
  most 29.8 GB of memory in use. Its GDS of all five layouts equal those of
  the clean-clone `make signoff`, byte for byte (run record *Release 1.1*).
* The decoder's release run left survivor 27 of its draw
  (`dec_unload.sv:148`, the landing queue's count of reads in flight one
  short). It corrupts a result only when the decision chain is busy with
  beats from the west for longer than the unload's buffers take; the
  decoder's own bench catches it (`long`, `merge`), the top's twelve runs do
  not, and no top-level test of it exists yet (verification note,
  *Surviving mutants*).
* The conditioner's release run left survivor 98 of its draw: when stream 0
  completes a codeword in slot 3, the slot takes the word count of stream
  1's last codeword. It shows only where that count is the shorter, and no
  run of the top's bench has that order (verification note, *Surviving
  mutants*). The benches are locked since release 1.0, so release 1.1 adds
  no test for it.
* Power, IR drop and every timing path through an SRAM rest on the SRAMs'
  typical-only views, so those figures are estimates.
* The DRC deck runs on a draw of windows, as sign-off chooses them. The kit
  has no LVS deck; sign-off traces the metal to the cells' pins.
* The other survivors of the release runs change no output under any input
  that the interface allows, shown by port traces and reasoning in
  the verification note for release 1.0's draws, not by a proof. Release
  1.1's survivors were compared with those by file, line and change only.
* The conditioner's transfer takes 743 cycles for a long codeword against the
  planned 540. It limits no code's throughput (run record *Throughput on every
  code*).
* A core reset whose edge falls near a clock edge can leave a mixed beat on
  offer at the egress, because the reset steers which beat is loaded into the
  egress registers and does not clear them. It was found by reading the RTL
  and has no test.
* Two whole sign-off runs side by side were stopped by the kernel for want
  of memory (47 GB). `make signoff` runs one level at a time.
* At the hand-off views' vectorless activity of 10%, release 1.0's final
  decoder dropped 2.58% on VDD against the 1.5% a partition is given (run
  record *Hand-off views*); sign-off's figure on the workload is below it.
  The hand-off views were not built again for release 1.1.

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

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It fails
on a router violation or negative slack at any level, and on any failed step,
unless `tb/pending` lists that step. The project needs the sign-off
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
