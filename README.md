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

The picture is release 1.4's routed design after its ECO stage (cell density with
fill, macros outlined), from the build of `c6eda0a` named under Status.

## Status

Releases 1.0 (`3637342`), 1.1 (`78d144c`), 1.2 (`a07f026`), 1.3 (`228871a`)
and 1.4 (`c6eda0a`) are signed off. Release 1.4 is release 1.3 with two RTL repairs,
built again from synthesis at 7.40 ns on release 1.3's pins, outline and macro
places (section Release 1.4 below; run record Release 1.4 repairs): no record
beat is taken while both buffers are taken, so a header's events (`SHORT`) are
raised when it is accepted, and `PERF_DRAW_CYCLES` counts every cycle with up
to nine batches under way. Its figures come from a clean checkout of `be5095b`
built to routing and fast-forwarded to `c6eda0a` before its ECO stage; the
commits between change only the ECO script, which the stages before it do not
read. Later commits change documents, run records, the picture and the tools
note. `make signoff SIGNOFF_FLAGS=--record` and then `signoff run
signoff/maracas_wfr.toml --release` on that build both gave SIGNOFF PASS.

Release 1.5, in work: release 1.4 with one RTL repair in the register block
(`d1c4c12`): an AXI4-Lite write or read is taken only at an edge where its
valids are high with the readies, so an AXI4-Lite reset that falls at a
write's accepting edge, with the valids low, performs no write (interface
specification, Resets). The locked bench's new case passes on the RTL, with
coverage and mutants (survivor 93 as before), at the same workload cycles and
rates; the interface's Rates list gives bounds that every legal batch meets
(`f803eb8`). Release 1.5's layout is not signed off, and release 1.4 stays the
signed-off release:

- On the repaired netlist the ECO stage's last rounds, which release 1.4
  closed with, made the clock worse (skew 0.679 ns to 1.26 and 1.96 ns). The
  stage now sizes a clock repeater by every sink below its driver, undoes a
  round's sizes that worsen the skew, and keeps a re-tap only where the latest
  sink and the skew come out no worse (`626b34f`, `380e816`). With them the
  rounds stay near 0.66 ns (run 5), and each takes about 17 minutes, since
  each size is timed over every sink below its driver. Run 5 meets setup
  (+0.099 ns at slow) and hold (+0.072 ns at fast) with no router violation,
  and on sign-off's extraction every SRAM window, but its skew over every sink
  is 0.666 ns, over the 0.6 ns limit of the own clock report: from bank 3's
  SRAM clock pin at 1.816 ns to the window reader's and coefficient store's
  latest flops at 2.48 ns. `make signoff` and the release run were not
  started on it.
- Placement's setup repair under the SRAM lead met the placed check but gave a
  tree that missed bank 0's window at global route (run 2); placement stays
  release 1.4's, and its -0.02 ns under the lead on one path in histogram bank
  4 is listed in `signoff/pending` (`placed_slack`).
- The new case passes on run 5's synthesized and routed netlists (`signoff
  run --only gatesim`), and its netlist row has left the pending list.
- CI (`.ci/run`, empty environment, clean clone) on `380e816` built the flow
  in 114 minutes beside other runs, 89 of them in the ECO stage, and stopped
  at the views check: one output port's chip constraints were 4.3 ps
  pessimistic where two registers launch into it. The views script now keeps
  each port's worst slack (`d07ad2a`); on that CI build the views,
  the views check and the steps after it were run again by hand and passed. A
  whole CI run on the last commit was not made here.

Closed for release 1.4: both repairs, with the two locked bench cases passing
on the RTL and on the routed netlists and coverage and mutants judged again (no
pending row); the workload's cycle count, 27,670 (release 1.3: 27,674), at
unchanged rates; the far clock leaf of record buffer 1 mended in the ECO stage;
the interface brought true (the source's `tuser` rule, events raised by every
beat, `tready` high at all other times, the Rates list (replaced since by
bounds derived from the RTL, `f803eb8`), the flush, address, `STATUS`, `PERF_SPAN_CYCLES`,
`COEF_DATA_HI` and AXI4-Lite reset rules); the integration notes' reset pulse
of two cycles and the chains' lengths and shift count; the release 1.3 rebuild
targets and the LEF comparison with release 1.3 (outline and all pins equal).

Open or weak:

- The clock tree is the tree builder's with the SRAM clock pins hung back on it,
  as in release 1.2, mended by the ECO stage's last rounds: in release 1.4 they
  move three gates and 19 leaves one level up, size leaves and their parents,
  and then hang record buffer 1's far leaf on a net 262 um away. The plan's
  trunk from the mid-south pin to each region, balanced by construction with a
  branch of its own for the south-west, was not built; the last rounds stand in
  for it.
- The ECO stage was not cut down to the steps that still act. Rounds that
  change nothing end at once, but the stage keeps its release 1.2 steps
  (1,478 lines with release 1.4's leaf re-tap) and takes 28 minutes alone on
  the machine (40 beside a CI run). Its last rounds do not converge by
  themselves: in release 1.4 they end at 0.601 ns of skew, and the re-tap after
  them brings it to 0.548 ns; put inside the rounds, it made them worse (run
  record Release 1.4 repairs).
- Record buffer 1's late side keeps 8 ps of its window in release 1.4, under the
  20 ps hand-off goal: `mem_write_q[1]` hangs on a leaf from a branch 600 um
  away, and no net within 300 um had a load to spare at the time it needs.
- The layout tool's extractor reads the clock trunks about 18% heavier than
  sign-off's; only the ECO stage's last rounds and the clock report use
  sign-off's extractor. Hold at slow reads 21 ps better on the flow's
  extractor than on sign-off's (release 1.2).
- The bank reads are the worst paths: their slack rests on the SRAM clock
  lead, and the macros are aimed 20 ps inside their window's early side.
- In release 1.3's ECO stage the detailed placer moved a resized macro
  clock buffer (bank 7's) and a clock buffer of the window FIFO by about 58 um
  each; the clock report and sign-off passed on the result.
- Release 1.4's build is a clean checkout of `be5095b` fast-forwarded to
  `c6eda0a` before its ECO stage, after two tries of the ECO script on it; the
  stages before the ECO, whose inputs those commits do not change, were not
  built a second time from an empty folder (CI built them again from an empty
  folder on `c6eda0a` and passed). Release 1.3's build was likewise fast-forwarded
  before its ECO stage.
- The placed stage's slack is judged with the plan's SRAM lead of 0.30 ns
  (`make check-slack`); with ideal clocks and no lead it reads -0.13 ns on the
  bank reads.
- In release 1.3 the routed stage before the ECO read -0.041 ns of setup at slow on 44
  endpoints, now that it is timed at sign-off's slow capacitance; `make
  check-final` reports it as it does hold, and the ECO stage's check (`make
  check-eco`, +0.086 ns) and sign-off gate it.
- Sign-off's mutant draw for releases 1.2 to 1.4 has one survivor in its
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
  Release comparison); it needs the repository's history and is not in CI.
- The Rates bounds (`f803eb8`) are derived from the span generator and the
  window reader and checked on the rates probe's single batches, whose columns
  have one or sixteen beats; no random batch was timed against them here.
- Release 1.0's, 1.1's, 1.2's and 1.3's other open items stand (extra DRC and density
  rules not run, LEF not placed in a chip, scaled model parasitics, the
  saturation flag's bench latency and set-over-clear cases).

## Releases

| release | commit | what it is | rebuild and sign off |
|---|---|---|---|
| 1.0 | `3637342` | from synthesis | `make release-1.0` (a worktree under `build/releases/1.0`, that commit's `make signoff`) |
| 1.1 | `78d144c` | `STATUS.SATURATED` as an ECO of 51 cells on 1.0's routed database | `make release-1.1` (rebuilds 1.0 and the ECO, signs off both); `make release-1.1-views` builds its views |
| 1.2 | `a07f026` | 1.1's function from synthesis with less power, 1.1's pins and outline | `make release-1.2` (a worktree under `build/releases/1.2`); `make release-1.2-views` builds its views |
| 1.3 | `228871a` | 1.2's RTL, pins and outline at 7.40 ns (135 MHz), from synthesis | `make release-1.3` (a worktree under `build/releases/1.3`); `make release-1.3-views` builds its views |
| 1.4 | `c6eda0a` | 1.3 with two RTL repairs, 1.3's pins and outline at 7.40 ns, from synthesis | `make signoff`, then `signoff run signoff/maracas_wfr.toml --release` on the same build |

The run records of 1.0 (Sixth whole sign-off and release 1.0), 1.1
(Release 1.1 ECO), 1.2 (Release 1.2 power recovery), 1.3 (Release 1.3 speed
grade) and 1.4 (Release 1.4 repairs) stay in `runs/`; their
figures are in the before-and-after tables below and in those records.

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

The hand-off views are built from the ECO stage by

    make eco views views-check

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
beside synthesis, floorplan, grid and placement at full size, the floorplan
and scan check, the placed-slack check, the early sign-off on the placed DEF,
the clock tree, routing, the ECO stage and GDS, and the routed design's slack
and router violations; then the cell usage of the ECO's netlist, the scan
shift and four-state reset simulations of it with their failing cases, the
hand-off views with their check and the LEF comparison's failing case, and the
equivalence of the ECO's netlist with the RTL. `make` with no target builds
the placed design, `make eco` the routed design and its GDS, and `make
signoff` rebuilds everything and runs the sign-off command and the own clock,
hold-buffer, cell-usage, scan and reset checks, with the hold buffers by
endpoint class and the clock report on sign-off's own extractor
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). `signoff
run signoff/maracas_wfr.toml --only power,ir -D feed=ends` gives the IR-drop
bound.

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the
OpenROAD flow platform for it (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and
the machine's `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS is signed off. The design tools, their versions and the step each
runs are listed in [the tools note](tools/README.rst), with log excerpts beside it.

| target | what it builds |
|---|---|
| `make synth` | netlist on the yield-approved list with its clock gates merged by group, `build/synth/maracas_wfr.v` |
| `make floorplan pdn place` | placed database and DEF in `build/flow/` |
| `make cts route final eco` | clock tree, routing, the ECO stage, routed DEF, netlist, SPEF and GDS |
| `make clock-report hold-share hold-classes CHECK_STAGE=7_eco` | the own clock and hold-buffer figures of the routed design, hold buffers by class |
| `make clock-report-signoff CHECK_STAGE=7_eco` | the clock report on OpenROAD's extraction of the routed DEF with sign-off's vias and slow-corner capacitance, with the hand-off goals |
| `make timing-rc CHECK_STAGE=7_eco` | setup and hold of a routed stage on sign-off's RC corners, scan shift included, and the setup paths by class |
| `make clock-report-vias CHECK_STAGE=7_eco` | the clock report on the layout tool's extraction with the technology LEF's via resistance, nominal capacitance (reported, not gating) |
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
