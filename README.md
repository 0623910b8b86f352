# Maracas-WFR

Maracas-WFR is the interpolating waveform rasterizer of a digital-phosphor
oscilloscope ASIC. It takes 8-bit records from a 64-bit AXI4-Stream into two
ping-pong SRAM buffers, interpolates them 1x to 16x in eight polyphase
sin(x)/x lanes, reduces each screen column to a vertical span, and counts the
spans into a 32 x 256 tile of 16-bit saturating counts held in eight two-port
SRAM banks. A flush streams the decayed tile to the display memory block.
AXI4-Lite registers set it up. The block is one level, `maracas_wfr`, in IHP
SG13G2 at 135 MHz from release 1.3 on (127.5 MHz up to release 1.2) on the
fab's yield-approved cell list, with 11 SRAM macros.

![Routed layout](doc/layout.png)

The picture is release 1.5's routed design (cell density with fill, macros
outlined), from the build of `e70d8bf` named under Status; it is release 1.4's
layout with two more gates.

## Status

Releases 1.0 (`3637342`), 1.1 (`78d144c`), 1.2 (`a07f026`), 1.3 (`228871a`),
1.4 (`c6eda0a`) and 1.5 (`e70d8bf`) are signed off. Release 1.5 is release
1.4's routed layout with one RTL repair in the register block added as two
gates (section Release 1.5 below; run record Release 1.5 repair): an
AXI4-Lite write or read is taken only at an edge where its valids are high
with the readies, so an AXI4-Lite reset that falls at a write's accepting
edge, with the valids low, performs no write (interface specification,
Resets). Its figures come from a clean clone of `2f15631`, in which `make
patch-base` rebuilt release 1.4's layout from `c6eda0a` in a worktree and
synthesis ran on the repaired RTL, fast-forwarded to `e70d8bf` (which adds
the patch stage and changes no input of either) before `make signoff
SIGNOFF_FLAGS=--record`; that and then `signoff run
signoff/maracas_wfr.toml --release` on the same build both gave SIGNOFF PASS.
`make signoff` and `make patch` build from an empty build folder: on a clean
clone of `40ddddb` with an empty environment, held to 23 GiB of memory and 8
CPUs, `make signoff` rebuilt release 1.4's layout, the patch stage and
synthesis and gave SIGNOFF PASS (32 checks, the record check comparing 22
figures, every one equal to `runs/signoff.csv`) with the own checks passing,
in 67 minutes, holding at most 17.6 GiB (run record Release 1.5 repair,
Memory of make signoff). Later commits change documents only.

Closed for release 1.5: the repair (`d1c4c12`), with the locked bench's new
case passing on the RTL and on the synthesized and routed netlists, coverage
and mutants judged again (survivor 93 as before), the workload's 27,670 cycles
and rates unchanged; the layout as a patch of two gates on release 1.4's
routed database, proved equivalent to the repaired RTL and checked by
sign-off's `frozen` check against release 1.4's DEF (2 cells added, 8 nets
routed again, clock tree, placement, pins and outline unchanged); the
interface's Rates bounds derived from the RTL (`f803eb8`); the interface,
specification and integration notes. `signoff/pending` is empty.

Open or weak:

- Release 1.5 is built on release 1.4's layout, which `make patch-base`
  builds from commit `c6eda0a` in a git worktree: a build needs the
  repository's history. Its CI rebuilds that layout with release 1.4's flow.
- The flow from synthesis in this tree (`make eco`, `flow/eco.tcl` as of
  `380e816`) does not close the repaired RTL: five layout runs from synthesis
  kept setup and hold but not the clock (run 5: skew 0.666 ns over every sink
  on sign-off's extraction, over the 0.6 ns limit of the own clock report), and
  its ECO stage now takes about 89 minutes. Those runs and their scripts stay
  in the tree and the run record, outside the build and CI of release 1.5; the
  placed stage of that flow reads -0.02 ns under the plan's SRAM lead on one
  path in histogram bank 4 (`make check-slack` fails there without a pending
  row).
- The clock tree is release 1.4's: the tree builder's, with the SRAM clock pins
  hung back on it, mended by the ECO stage's last rounds, which in release 1.4
  move three gates and 19 leaves one level up, size leaves and their parents,
  and then hang record buffer 1's far leaf on a net 262 um away. The plan's
  trunk from the mid-south pin to each region, balanced by construction with a
  branch of its own for the south-west, was not built. Those last rounds do
  not converge by themselves, as release 1.5's runs from synthesis showed.
- Record buffer 1's late side keeps 8 ps of its window (releases 1.4 and 1.5),
  under the 20 ps hand-off goal: `mem_write_q[1]` hangs on a leaf from a branch
  600 um away, and no net within 300 um had a load to spare at the time it
  needs.
- The layout tool's extractor reads the clock trunks about 18% heavier than
  sign-off's; only the ECO stage's last rounds and the clock report use
  sign-off's extractor. Hold at slow reads 21 ps better on the flow's
  extractor than on sign-off's (release 1.2). The patch stage reads scan
  shift hold at fast as +0.060 ns; sign-off reads +0.074 ns.
- The bank reads are the worst paths: their slack rests on the SRAM clock
  lead, and the macros are aimed 20 ps inside their window's early side.
- In release 1.3's ECO stage the detailed placer moved a resized macro
  clock buffer (bank 7's) and a clock buffer of the window FIFO by about 58 um
  each; the clock report and sign-off passed on the result.
- Release 1.4's own build was a clean checkout of `be5095b` fast-forwarded to
  `c6eda0a` before its ECO stage; release 1.5's start was rebuilt from
  `c6eda0a` alone, and its DEF equals that build's.
- CI took 28 minutes on `c47e134` and 38 on `850942d` alone on the machine,
  and 37 beside a `make signoff` run on `40ddddb`, most of it rebuilding
  release 1.4's layout (its ECO stage alone 16 to 21 minutes in these runs);
  only the first is within the 30-minute aim.
- Sign-off's mutant draw for releases 1.2 to 1.5 has one survivor in its
  control draw: bit 5 of the PERF event counters' increment inverted, which the locked
  bench misses because `PERF_BEATS` and `PERF_SPAN_CYCLES` still agree. The
  `perf_count` shadow check catches it (a fault patch in
  `make bench-checks-test`), but that check is not part of sign-off's bench.
- Leaf buffers behind the gates are the tree builder's sizes; the smallest size
  per leaf (design review P2) was not applied.
- `u_regs.perf_count` and `u_coef.memory_data` keep enable multiplexers in
  synthesis, so they still clock every cycle.
- The register comparison with release 1.1 ends with the checker's exit 2 and
  the one reason `points-left`, every compare point decided (tools note,
  Release comparison); it is not in CI.
- The Rates bounds (`f803eb8`) are derived from the span generator and the
  window reader and checked on the rates probe's single batches, whose columns
  have one or sixteen beats; no random batch was timed against them here.
- The power by class, the IR drop fed at the strap ends only and the timing by
  path class were not measured again for releases 1.4 and 1.5.
- Release 1.0's to 1.4's other open items stand (extra DRC and density
  rules not run, LEF not placed in a chip, scaled model parasitics, the
  saturation flag's bench latency and set-over-clear cases).

## Releases

| release | commit | what it is | rebuild and sign off |
|---|---|---|---|
| 1.0 | `3637342` | from synthesis | `make release-1.0` (a worktree under `build/releases/1.0`, that commit's `make signoff`) |
| 1.1 | `78d144c` | `STATUS.SATURATED` as an ECO of 51 cells on 1.0's routed database | `make release-1.1` (rebuilds 1.0 and the ECO, signs off both); `make release-1.1-views` builds its views |
| 1.2 | `a07f026` | 1.1's function from synthesis with less power, 1.1's pins and outline | `make release-1.2` (a worktree under `build/releases/1.2`); `make release-1.2-views` builds its views |
| 1.3 | `228871a` | 1.2's RTL, pins and outline at 7.40 ns (135 MHz), from synthesis | `make release-1.3` (a worktree under `build/releases/1.3`); `make release-1.3-views` builds its views |
| 1.4 | `c6eda0a` | 1.3 with two RTL repairs, 1.3's pins and outline at 7.40 ns, from synthesis | `make release-1.4` (a worktree under `build/releases/1.4`); `make release-1.4-views` builds its views |
| 1.5 | `e70d8bf` | 1.4 with one RTL repair, as a patch of two gates on 1.4's routed database | `make signoff` from `ef124a8` on (at `e70d8bf` itself, `make celllist synth` first), then `signoff run signoff/maracas_wfr.toml --release -j 4` on the same build |

The run records of 1.0 (Sixth whole sign-off and release 1.0), 1.1
(Release 1.1 ECO), 1.2 (Release 1.2 power recovery), 1.3 (Release 1.3 speed
grade), 1.4 (Release 1.4 repairs) and 1.5 (Release 1.5 repair) stay in `runs/`; their
figures are in the before-and-after tables below and in those records.

## Release 1.5

Release 1.5 is release 1.4 with one RTL repair in the register block, made on
release 1.4's routed layout (run record Release 1.5 repair; interface
specification, Resets).

- Register block (`d1c4c12`): `write_done`, the coefficient commit request
  and the B response act on `write_taken`, `write_ready` with `awvalid` and
  `wvalid`; `rvalid`, `rresp` and `rdata` act on `read_taken`, `arready` with
  `arvalid`. A transfer whose valids are low at the accepting edge is neither
  performed nor answered, as when the master drops them for an AXI4-Lite reset
  before the block's synchronized reset acts.
- The locked bench's new case (end of `lite_reset`) fails on release 1.4's RTL
  and passes on release 1.5's RTL and on its synthesized and routed netlists
  (sign-off's bench and gate-level simulation). The workload takes 27,670
  cycles at the same rates.
- Layout: `flow/patch.tcl` (stage `8_patch`) reads release 1.4's routed
  database, which `make patch-base` rebuilds from `c6eda0a` with that commit's
  flow, adds an `sg13g2_and3_2` for `write_taken` and an `sg13g2_and2_1` for
  `read_taken` beside the register block, moves every load of the two ready
  registers but the ports and the scan chain onto them, feeds the
  `s_axil_arready` port's buffer from its register, and routes the eight
  changed nets again. The ready registers' next states are unchanged, since
  the valids are in them. `make equiv` proves the patched netlist equal to the
  repaired RTL (release 1.4's netlist is not), and sign-off's `frozen` check
  holds it to release 1.4's DEF.
- Five layout runs from synthesis came first; their clock tree missed the skew
  limit (run record, Layout runs 1 to 5).

From a clean clone (see Status), `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS (31 checks, goals 14 of 14, faults 2 of 2), with the own clock
reports on the flow's and sign-off's extraction, the hold-buffer share and
classes, cell usage, the scan shift simulation (eight chains of 1694 or 1695
flops, 3518 shifts) and the reset simulation passing, and wrote
`runs/signoff.csv`. `signoff run signoff/maracas_wfr.toml --release` on the
same build then gave SIGNOFF PASS (32 checks; the record check compared 22
figures with the `runs/signoff.csv` just written) in 40 minutes. `make views views-check` passed on the patch
of release 1.4's layout, and `make lef-compare` against release 1.4's LEF,
built again from `c6eda0a`, finds the outline and all 276 pins (346 port
shapes) equal. CI (`.ci/run` with an empty environment on a clean clone)
passed on `e70d8bf` in 67 minutes and on `39b9028`, whose later commits change
documents and the default make target, in 56 minutes.

| figure | release 1.4 (`c6eda0a`) | release 1.5 (`e70d8bf`) |
|---|---|---|
| setup, func, slow / typ / fast | +0.070 / +1.244 / +1.538 ns | +0.070 / +1.244 / +1.538 ns |
| hold, func, slow / typ / fast | +0.172 / +0.121 / +0.074 ns | +0.172 / +0.121 / +0.074 ns |
| setup, shift, slow / typ / fast | +25.447 / +27.134 / +28.084 ns | +25.447 / +27.134 / +28.084 ns |
| hold, shift, slow / typ / fast | +0.172 / +0.121 / +0.074 ns | +0.172 / +0.121 / +0.074 ns |
| flow's own last report, setup slow / hold slow / fast / shift fast | +0.017 / +0.187 / +0.076 / +0.076 ns | +0.017 / +0.187 / +0.076 / +0.060 ns |
| insertion, own report on sign-off's extraction | 2.197 ns | 2.197 ns |
| skew over every sink, the same | 0.548 ns | 0.548 ns (own goal at most 0.57) |
| SRAM clock offsets, the same; narrowest margin | 0.322 to 0.442 ns; +8 ps | 0.322 to 0.442 ns; +8 ps (record buffer 1, late side; goal 20 ps) |
| sign-off's register latency / skew | 1.96 / 0.28 ns | 1.96 / 0.28 ns |
| hold buffers | 3,576, 1.40% | 3,576, 1.40% |
| power, workload at typical | 92.38 mW | 92.38 mW (goal at most 99.0) |
| workload energy | 18,916 nJ | 18,916 nJ (goal at most 20,290) |
| bench cycles; points per lane cycle, beats per cycle, draw rate | 27,670; 0.9974, 1.0, 0.9932 | 27,670; 0.9974, 1.0, 0.9932 |
| cell area | 1,936,692 um2 | 1,936,714 um2 |
| placed cells / synthesized cells | 122,889 / 98,633 | 122,891 / 98,680 (synthesis of the repaired RTL; the layout keeps release 1.4's cells) |
| wire length | 9.01 m | 9.01 m |
| static IR drop, VDD / VSS | 0.134% / 0.087% | 0.134% / 0.087% |
| scan chains | 1694 or 1695 flops, 8 chains | 1694 or 1695 flops, 8 chains |
| CI time | 64 min (`c6eda0a`) | 56 min (`39b9028`); 67 min (`e70d8bf`, beside the sign-off run) |

Open in release 1.5: see the list under Status.

## Release 1.4

Release 1.4 is release 1.3 with two RTL repairs, on release 1.3's pins,
outline and macro places at 7.40 ns, built again from synthesis (run record
Release 1.4 repairs; specification, Record ingest and Counters).

- Record ingest: `s_axis_rec_tready` stays a flop and now also reads the beat
  taken at the port in its cycle, so after a `tlast` that fills the second
  buffer it is low from the next cycle. No beat is taken while both buffers
  are taken; a header is decoded in the cycle after its acceptance and raises
  its events there. The input register's hold state is gone.
- Histogram: the count of batches drawn whose end is not yet taken is four
  bits (at most nine can be under way), so `PERF_DRAW_CYCLES` counts every
  cycle of the drawing however many batches are under way.
- The locked bench's two new cases ("header behind two held batches" in
  `malformed`, "batches under way behind a flush" in `flush`) fail on release
  1.3's RTL and pass on release 1.4's, and on its routed netlists. The workload
  takes 27,670 cycles (release 1.3: 27,674) at the same rates: `tready` now
  falls in seven places of it where it stayed high.
- Layout: the first run from synthesis signed off but its own clock report
  failed (skew 0.601 ns, record buffer 1 to 0.506 ns, the coefficient store
  to 0.450 ns), all from one clock leaf hung 600 um from its driver. The ECO
  stage now moves such a leaf after its last rounds, and sizes it again once
  routed.

From a clean checkout of `be5095b` into an empty build folder, built to
routing and fast-forwarded to `c6eda0a` before its ECO stage (run record,
Layout runs), `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (30
checks, goals 14 of 14, faults 2 of 2), with the own clock reports on the
flow's and sign-off's extraction, the hold-buffer share and classes, cell usage,
the scan shift simulation (eight chains of 1694 or 1695 flops, 3518 shifts) and
the reset simulation passing, and wrote `runs/signoff.csv`. `signoff run signoff/maracas_wfr.toml --release`
on the same build then gave SIGNOFF PASS (31 checks; the record check compared
22 figures with the `runs/signoff.csv` just written) in 37 minutes. `make views views-check` passed on that build, and `make
lef-compare` against release 1.3's LEF, built again from `228871a` (`make
release-1.3-views`), finds the outline and all 276 pins (346 port shapes) equal.
CI (`.ci/run` with an empty environment on a clean clone) passed on `c6eda0a`
in 64 minutes.

| figure | release 1.3 (`228871a`) | release 1.4 (`c6eda0a`) |
|---|---|---|
| setup, func, slow / typ / fast | +0.082 / +1.541 / +1.713 ns | +0.070 / +1.244 / +1.538 ns |
| hold, func, slow / typ / fast | +0.100 / +0.098 / +0.061 ns | +0.172 / +0.121 / +0.074 ns |
| setup, shift, slow / typ / fast | +25.320 / +27.082 / +28.081 ns | +25.447 / +27.134 / +28.084 ns |
| hold, shift, slow / typ / fast | +0.100 / +0.098 / +0.061 ns | +0.172 / +0.121 / +0.074 ns |
| flow's own last report, setup slow / hold slow / fast / shift fast | +0.086 / +0.110 / +0.060 / +0.060 ns | +0.017 / +0.187 / +0.076 / +0.076 ns |
| insertion, own report on sign-off's extraction | 2.433 ns | 2.197 ns |
| skew over every sink, the same | 0.557 ns | 0.548 ns (own goal at most 0.57) |
| SRAM clock offsets, the same; narrowest margin to the 0.30 to 0.45 ns window | 0.323 to 0.423 ns; +23 ps | 0.322 to 0.442 ns; +8 ps (record buffer 1, late side; goal 20 ps) |
| sign-off's register latency / skew | 2.21 / 0.23 ns | 1.96 / 0.28 ns |
| hold buffers | 3,151, 1.23% | 3,576, 1.40% |
| power, workload at typical | 94.03 mW | 92.38 mW (goal at most 99.0) |
| workload energy | 19,256 nJ | 18,916 nJ (goal at most 20,290) |
| bench cycles; points per lane cycle, beats per cycle, draw rate | 27,674; 0.9974, 1.0, 0.9932 | 27,670; 0.9974, 1.0, 0.9932 |
| cell area | 1,950,094 um2 | 1,936,692 um2 |
| placed cells / synthesized cells | 123,595 / 99,022 | 122,889 / 98,633 |
| wire length | 9.12 m | 9.01 m |
| static IR drop, VDD / VSS | 0.130% / 0.071% | 0.134% / 0.087% |
| scan chains | 1694 or 1695 flops, 8 chains | 1694 or 1695 flops, 8 chains |
| CI time | 68 min (`9825bb7`) | 64 min (`c6eda0a`) |

The power by class, the IR drop fed at the strap ends only and the timing by
path class were not measured again for release 1.4.

Open in release 1.4: see the list under Status.

## Release 1.3

Release 1.3 is release 1.2's RTL, pins, outline and macro places at 7.40 ns
(135 MHz), built from synthesis (specification, Speed grade and timing
correlation; run record Release 1.3 speed grade). The RTL and the bench are
release 1.2's, so the grade adds no cycle.

- Correlation first: on release 1.2's routed design the flow's timing on
  sign-off's corners (capacitance x1.12 / x0.88, the LEF's vias) read setup at
  slow within 9 ps of sign-off's (+0.256 against +0.247 ns), where release
  1.2's ECO stage had read +0.593 ns. The clock report on OpenROAD's extraction
  equals the report on sign-off's own SPEF; the layout tool's extractor reads
  the clock trunks 18% heavier, and its single SRAM offsets up to 37 ps off.
- Long paths mended at their cause: placement takes out synthesis's buffer
  trees, which ran each decoded phase line through about ten small buffers in
  series (phase select -0.036 -> +0.214 ns), and the lane tap nets keep to
  Metal4 and Metal5 (lane 7's tap -0.184 ns -> over +1.2 ns).
- Hold in scan shift is repaired and reported in every routed stage.
- The ECO stage's last rounds time on sign-off's extractor and move two gates
  and nine leaves of the late south-west and window FIFO groups one level up:
  skew over every sink 0.733 -> 0.557 ns.

From a clean checkout of `c0d8542` into an empty build folder, fast-forwarded
to `228871a` before its ECO stage (run record, Release run), `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (30 checks, goals 14 of 14, faults 2
of 2) and wrote `runs/signoff.csv`. Of the own checks, the clock report on the
flow's and on sign-off's extraction, the hold-buffer share and classes, cell
usage and the reset simulation passed; the scan shift simulation stopped in its
chain reader on `assign scan_out[0] = net19630` in the routed netlist, a form
that it refused. The reader now takes such a port alias (`9825bb7`), and `make
scan-sim scan-sim-test` on the same netlist then passed: eight chains of 1694
or 1695 flops, 3518 shifts. `signoff run signoff/maracas_wfr.toml --release`
on the same build then gave SIGNOFF PASS (31 checks; the record check compared 22 figures with the
`runs/signoff.csv` just written) in 55 minutes. `make lef-compare` against release
1.2's LEF, built again from `a07f026` (`make release-1.2-views`), finds the
outline and all 276 pins (346 port shapes) equal. CI (`.ci/run` with an empty environment on a clean clone) passed on `9825bb7`,
the last commit that changes a check, in 68 minutes.

| figure | release 1.2 (`a07f026`) | release 1.3 (`228871a`) |
|---|---|---|
| core clock | 7.84 ns, 127.5 MHz | 7.40 ns, 135 MHz |
| setup, func, slow / typ / fast | +0.247 / +1.606 / +1.748 ns | +0.082 / +1.541 / +1.713 ns |
| hold, func, slow / typ / fast | +0.157 / +0.114 / +0.056 ns | +0.100 / +0.098 / +0.061 ns |
| setup, shift, slow / typ / fast | +23.827 / +26.221 / +27.572 ns | +25.320 / +27.082 / +28.081 ns |
| hold, shift, slow / typ / fast | +0.157 / +0.102 / +0.033 ns | +0.100 / +0.098 / +0.061 ns |
| flow's own last report, setup slow / hold slow / fast / shift fast | +0.593 / +0.149 / +0.074 ns / not timed | +0.086 / +0.110 / +0.060 / +0.060 ns |
| insertion, own report on sign-off's extraction | 2.662 ns | 2.433 ns |
| skew over every sink, the same | 0.614 ns (over the 0.6 ns budget) | 0.557 ns (own goal at most 0.57) |
| SRAM clock offsets, the same; narrowest margin to the 0.30 to 0.45 ns window | 0.296 to 0.478 ns; -28 ps (record buffer 1) | 0.323 to 0.423 ns; +23 ps (banks 2 and 3, record buffer 0) |
| sign-off's register latency / skew | 2.40 / 0.32 ns | 2.21 / 0.23 ns |
| clock buffers | 3,267 | 3,703 |
| hold buffers | 2,751, 1.09% | 3,151, 1.23% |
| power, workload at typical | 86.26 mW at 7.84 ns | 94.03 mW at 7.40 ns (goal at most 99.0) |
| flops / SRAMs / clock buffers / logic / clock gates / hold buffers | 34.27 / 20.89 / 18.69 / 11.00 / 1.20 / 0.22 mW | 36.21 / 22.13 / 21.66 / 12.43 / 1.30 / 0.30 mW |
| workload energy | 18,716 nJ | 19,256 nJ (goal at most 20,290) |
| bench cycles; points per lane cycle, beats per cycle, draw rate | 27,674; 0.9974, 1.0, 0.9932 | 27,674; 0.9974, 1.0, 0.9932 |
| cell area | 1,904,093 um2 | 1,950,094 um2 |
| placed cells / synthesized cells | 118,452 / 98,677 | 123,595 / 99,022 |
| wire length | 8.66 m | 9.12 m |
| static IR drop, VDD / VSS | 0.135% / 0.069% | 0.130% / 0.071% |
| IR drop fed at strap ends only, VDD / VSS | 0.41% / 0.33% | 0.43% / 0.36% |
| scan chains | 1694 or 1695 flops | 1694 or 1695 flops, 8 chains |
| CI time | 39 min (`a07f026`) | 68 min (`9825bb7`) |

Release 1.2's clock figures in this table are measured again on the slow
corner's extraction (run record Release 1.3 speed grade, Correlation); release
1.2 stated 2.563 ns, 0.574 ns and 0.318 to 0.447 ns on nominal capacitance.
Worst setup by path class at slow, on the flow's extraction with sign-off's
corners, 7.40 ns (release 1.2's routed design against release 1.3's):

| start -> end | release 1.2 at 7.40 ns | release 1.3 |
|---|---|---|
| `u_coef.lane_coef` -> a lane's `filter_coefficient` | -0.184 ns | over +1.2 ns |
| `u_window.lane_phase_w` -> `u_coef.lane_coef` | -0.036 ns (491 ends) | +0.214 ns (402 ends) |
| `u_window.cursor_byte` -> a clock gate's enable | +0.080 ns | over +1.2 ns |
| histogram bank `A_DOUT` -> `read_data` | +0.144 ns | +0.086 ns |
| record buffer `A_DOUT` -> `mem_dout_q` | +0.299 ns | +0.306 ns |
| `u_flush` entry | +0.236 ns | +0.502 ns |
| `u_window.win_data` -> a lane's `window` | over +1.2 ns | +0.139 ns |

Open in release 1.3: see the list under Status.


## Release 1.0

Release 1.0 is commit `3637342`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--record` and then `signoff run signoff/maracas_wfr.toml
--release` on the same build both gave SIGNOFF PASS (run record Sixth whole
sign-off and release 1.0). `make release-1.0` rebuilds and signs it off from
that commit; the head's `make signoff` builds the latest release.

The hand-off views of the latest release are built from its routed stage by

    make views views-check

which writes them into `build/views`: the GDS, the routed netlist, the
parasitics (nominal, slow and fast copies), the LEF, a timing model for each
mode and corner, plain SDC constraints for each mode and corner, the don't-use list
and the cell-usage report. The integration notes describe each view, the
clock and supply figures, the pins, and the reset and scan sequences.

## Release 1.1

Release 1.1 adds `STATUS.SATURATED` (interface, Saturation) as an ECO on
release 1.0's routed database, as the specification's section Release 1.1 ECO
describes. Release 1.0's sources are unchanged: the RTL and bench patches are
were in `eco/`, `flow/eco_saturated.tcl` edited the routed database, and
`signoff/maracas_wfr_eco.toml` signed it off with a frozen layout (run record
Release 1.1 ECO); these files are in its commit, and `make release-1.1`
rebuilds and signs it off from there.

Release 1.1 is commit `78d144c`. From a clean checkout of it into an empty
build folder, `make signoff` rebuilt release 1.0 and then release 1.1 and gave
SIGNOFF PASS for both configurations (31 and 32 checks, the record check
comparing 22 figures each), with the own checks and the loop check passing on
both databases, in 117 minutes. `signoff run signoff/maracas_wfr_eco.toml
--release` on the same build then gave SIGNOFF PASS (32 checks, 50 minutes) (run record
Release 1.1 ECO). Later commits change only documents and run records.
Figures from the clean-checkout run, and release 1.0's from the run record Sixth whole sign-off and release 1.0:

| figure | release 1.0 | release 1.1 |
|---|---|---|
| cells added / moved / resized / removed | | 51 / 0 / 0 / 0 (goals: at most 92 / 0 / 0 / 0) |
| nets routed again | | 177 (goal at most 274; the script's own count 153) |
| setup, slow / typ / fast | +0.396 / +1.510 / +1.694 ns | +0.396 / +1.510 / +1.694 ns |
| hold, slow / typ / fast | +0.172 / +0.112 / +0.045 ns | +0.173 / +0.111 / +0.045 ns |
| loop setup at slow / fast, sign-off parasitics | +1.030 / +4.962 ns | +1.021 / +4.958 ns (budget: at most 20 ps less) |
| loop hold at slow / fast | +0.614 / +0.192 ns | +0.614 / +0.193 ns |
| worst new path, setup / hold (router's extraction) | | +1.891 ns (pending bit 6, from `lite_phase`) / +0.179 ns (a scan link) |
| hold buffers | 1.49%, 3,856 | 1.49%, 3,856 (none added) |
| clock insertion / skew, every sink | 1.923 / 0.511 ns | 1.923 / 0.510 ns |
| SRAM clock offsets | 0.329 to 0.420 ns | 0.328 to 0.423 ns |
| static IR drop, VDD / VSS | 0.081% / 0.109% | 0.081% / 0.109% |
| power, workload at typical | 103.8 mW | 103.9 mW |
| cell area | 1,952,302 um2 | 1,953,528 um2 |
| scan chains | 8 of 1692 or 1693 flops | 1692, 1693, 1692, 1693, 1692, 1700, 1697, 1694 |

Open in release 1.1: see the list under Status.

## Release 1.2

Release 1.2 recovers power on release 1.1's function, pins and outline: the
RTL gives enables to 100 registers that were loaded every clock, synthesis
gates every enable group of eight bits or more, and the gates of a group are
merged into gates of at most 64 flops (specification, Clock gating). The
flow builds it from synthesis.

From a clean checkout of `a07f026` into an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (30 checks, goals 13 of 13, faults 2
of 2) with the own clock, hold-buffer, hold-class, cell-usage, scan shift and
reset checks passing, in 69 minutes, and wrote `runs/signoff.csv`. `signoff run
signoff/maracas_wfr.toml --release` on the same build then gave SIGNOFF PASS (31 checks; the record check compared 22 figures with the
`runs/signoff.csv` just written) in 46 minutes. The
views (`make views views-check`) pass, and `make lef-compare` against release
1.1's LEF, built again from `78d144c`, finds the outline and all 276 pins (346 port
shapes) equal. CI on `a07f026` passed in 39 minutes.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| power, workload at typical | 103.92 mW | 86.26 mW (-17.0%; goal at most 93.5) |
| flops / SRAMs / clock buffers / logic / clock gates / hold buffers | 41.35 / 21.38 / 24.42 / 10.79 / 5.66 / 0.32 mW | 34.27 / 20.89 / 18.69 / 11.00 / 1.20 / 0.22 mW |
| workload energy | 22,546 nJ | 18,716 nJ (goal at most 20,290) |
| clock gates (beside the AXI4-Lite gate), flops a gate | 1,689, 5.8 | 295, 42.9 |
| flops behind a gate of their own | 72.7% | 93.3% (12,642 of 13,555) |
| clock buffers | 4,785 | 3,267 |
| clock insertion / skew, every sink, own report | 1.923 / 0.510 ns (platform's vias) | 2.563 / 0.574 ns (LEF's vias) |
| the same on the LEF's vias (`make clock-report-vias`) | 2.088 / 0.597 ns | 2.563 / 0.574 ns |
| SRAM clock offsets, own report | 0.328 to 0.423 ns (platform's vias) | 0.318 to 0.447 ns (LEF's vias) |
| the same on the LEF's vias | 0.344 to 0.502 ns | 0.318 to 0.447 ns |
| sign-off's register latency / skew | 1.86 / 0.37 ns (release 1.0's run) | 2.40 / 0.32 ns |
| hold buffers | 3,856, 1.49% | 2,751, 1.09% |
| setup, slow / typ / fast | +0.396 / +1.510 / +1.694 ns | +0.247 / +1.606 / +1.748 ns |
| hold, slow / typ / fast | +0.173 / +0.111 / +0.045 ns | +0.157 / +0.114 / +0.056 ns (shift at fast +0.033) |
| static IR drop, VDD / VSS | 0.081% / 0.109% | 0.135% / 0.069% |
| cell area | 1,953,528 um2 | 1,904,093 um2 |
| synthesized cells | 99,193 | 98,677 |
| wire length | 8.03 m | 8.66 m |
| bench cycles; points per lane cycle, beats per cycle, draw rate | 27,674; 0.9974, 1.0, 0.9932 | 27,674; 0.9974, 1.0, 0.9932 |
| scan chains | 1692 to 1700 flops | 1694 or 1695 flops, 8 chains |
| CI time | 32 min (`78d144c`) | 39 min (`a07f026`) |

Release 1.1's figures are from its clean-checkout sign-off (commit `78d144c`);
its clock figures on the LEF's vias were measured on that run's database.
Release 1.2's own clock report reads the ECO stage's SPEF, which is extracted
with the LEF's vias, so both of its rows agree. The mean clock arrival at the port registers moved from
1.888 to 2.537 ns late at slow, so the chip takes the new chip-facing
constraints (integration notes). Open in release 1.2: see
the list under Status.

## RTL freeze

The RTL was frozen at commit `56534cc`. Its synthesis on the restricted list
gave 98,615 cells (13,540 registers) and 1,566,462 um2 of standard cells beside
1,576,256 um2 of SRAM macros. At 62% starting utilization and a width of 1.5
times the height, in whole sites and rows, that gives a core of 2757.60 x
1837.08 um (5745 sites by 486 rows) and a die of 2777.76 x 1859.76 um,
5.17 mm2, width over height 1.494. The floorplan holds this outline and stops
on a netlist that fills less than 60% or more than 64% of it. A later RTL
change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks and the enable checks bound into the locked bench with their faults,
beside release 1.4's layout rebuilt from its own commit (`make patch-base`)
with that commit's stage checks and their tests (floorplan and scan, placed
slack, routed and ECO slack and router violations), `make signoff-inputs`
(the release 1.5 patch stage, then synthesis of the RTL) into a build folder
that holds no cell list yet, the patch stage's slack and router violations,
and the cell list's own tests; then the cell usage of the patched netlist, the scan shift and four-state reset simulations
of it with their failing cases, the hand-off views with their check and the
LEF comparison's failing case, and the equivalence of the patched netlist with
the RTL. `make` with no target and `make patch` build release 1.5's routed
design and its GDS, and `make signoff` builds them and synthesis (`make
signoff-inputs`), also from an empty build folder, and runs the sign-off
command and the own clock, hold-buffer, cell-usage, scan and reset checks, with
the hold buffers by endpoint class and the clock report on sign-off's own
extractor (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). The sign-off
command runs with 4 jobs (`SIGNOFF_JOBS=4`); so `make signoff` held at most
17.6 GiB of memory and fits a machine of 8 cores and 23 GiB. With 8 jobs
(`SIGNOFF_JOBS=8`) the command alone held 23.0 GiB, more than such a machine
has (run record Release 1.5 repair, Memory of make signoff). Run by hand, the
command takes every core unless given `-j`. `signoff run
signoff/maracas_wfr.toml --only power,ir -D feed=ends -j 4` gives the IR-drop
bound.
The flow from synthesis (`make place`, `make eco`) stays for a layout built
anew; release 1.5 does not use it.

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the
OpenROAD flow platform for it (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and
the machine's `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS is signed off. The design tools, their versions and the step each
runs are listed in [the tools note](tools/README.rst), with log excerpts beside it.

| target | what it builds |
|---|---|
| `make synth` | netlist on the yield-approved list with its clock gates merged by group, `build/synth/maracas_wfr.v` |
| `make floorplan pdn place` | placed database and DEF in `build/flow/` |
| `make cts route final eco` | clock tree, routing, the ECO stage, routed DEF, netlist, SPEF and GDS (flow from synthesis, not release 1.5's) |
| `make patch-base` | release 1.4's routed layout, built from `c6eda0a` in the worktree `build/releases/1.4` |
| `make patch` | release 1.5: the patch stage on release 1.4's layout, `build/flow/8_patch.*` and its GDS |
| `make signoff-inputs` | what the sign-off configuration reads: the patch stage with its GDS, then synthesis |
| `make clock-report hold-share hold-classes CHECK_STAGE=8_patch` | the own clock and hold-buffer figures of the routed design, hold buffers by class |
| `make clock-report-signoff CHECK_STAGE=8_patch` | the clock report on OpenROAD's extraction of the routed DEF with sign-off's vias and slow-corner capacitance, with the hand-off goals |
| `make timing-rc CHECK_STAGE=8_patch` | setup and hold of a routed stage on sign-off's RC corners, scan shift included, and the setup paths by class |
| `make clock-report-vias CHECK_STAGE=8_patch` | the clock report on the layout tool's extraction with the technology LEF's via resistance, nominal capacitance (reported, not gating) |
| `make check-floorplan` | floorplan, pin, macro, scan and density checks |
| `make scan-sim reset-sim` | scan shift through every chain and the four-state reset simulation of the routed netlist |
| `make views views-check` | the hand-off views in `build/views/`, and their check |
| `make lef-compare` | the LEF's outline and pins against release 1.4's (`make release-1.4-views` first, or `LEF_REFERENCE=` a release 1.4 LEF) |
| `make rates-probe` | the interface's Rates list timed on single batches, 8 and 4 lanes, `build/probe/rates.txt` |
| `make equiv` | equivalence of a netlist with the RTL |
| `make equiv-release` | release 1.1's RTL against 1.2's, register by register, against the list of changed registers |
| `make bench-checks bench-checks-test` | the enable checks bound into the locked bench, and their faults |
| `make power-breakdown POWER_RUN=...` | power of a sign-off run by class, unit, clock level and gate, `build/power/` |
| `make release-1.0` to `make release-1.4` | an earlier release rebuilt and signed off from its commit |
| `make picture` | `doc/layout.png` |

Each stage rebuilds only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking, clock gating and floorplan.
- [Interface](doc/interface.rst): ports, record format, drawing arithmetic, registers and resets.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Integration notes](doc/integration.rst): clock and supply figures, pins, resets, test and the hand-off views.
- [Runs](runs/table.rst): the runs table, with a record of each run that decided something beside it.
