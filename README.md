# Maracas-WFR

Maracas-WFR is the interpolating waveform rasterizer of a digital-phosphor
oscilloscope ASIC. It takes 8-bit records from a 64-bit AXI4-Stream into two
ping-pong SRAM buffers, interpolates them 1x to 16x in eight polyphase
sin(x)/x lanes, reduces each screen column to a vertical span, and counts the
spans into a 32 x 256 tile of 16-bit saturating counts held in eight two-port
SRAM banks. A flush streams the decayed tile to the display memory block.
AXI4-Lite registers set it up. The block is one level, `maracas_wfr`, in IHP
SG13G2 at 127.5 MHz on the fab's yield-approved cell list, with 11 SRAM
macros.

![Routed layout](doc/layout.png)

The picture is release 1.0's routed design after its ECO (cell density with fill, macros
outlined). Release 1.1 adds 51 cells to it and moves none.

## Status

The design is signed off and released as 1.0 and 1.1 (see below). Release 1.1
adds `STATUS.SATURATED` as an ECO of 51 cells on release 1.0's routed layout.
`make signoff` rebuilds both from a clean checkout: release 1.0 from synthesis
to its ECO's GDS, and release 1.1 from that routed database, and runs the
sign-off command whole with each release's configuration, followed by the
project's own clock, hold-buffer, cell-usage, scan shift and reset checks on
each routed design and the loop-slack check of release 1.1. The figures below
are release 1.0's (run record Sixth whole sign-off and release 1.0) unless a
row names another; release 1.1's are in its section.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow / typ / fast | met | +0.396 / +1.510 / +1.694 ns | whole sign-off |
| hold, slow / typ / fast | met | +0.172 / +0.112 / +0.045 ns (shift the same) | whole sign-off |
| placed setup, slow | within 5% of 7.84 ns, 0 in CI | +0.31 ns (ideal clocks) | placement |
| clock insertion | at most 3.0 ns | 1.923 ns over every sink | own clock report |
| clock skew | within 0.6 ns | 0.511 ns over every sink, SRAM pins included | own clock report |
| SRAM clock pins ahead of their flops | 0.3 to 0.45 ns | 0.329 to 0.420 ns, all 11, narrowest margin 29 ps (bank 4) | own clock report |
| hold buffers | under 2% of cell area | 1.49%, 3,856 buffers (hold met at slow and fast) | own hold share |
| scan shift through every chain | every chain | 8 chains of 1692 or 1693 flops pass | `make scan-sim` |
| control outputs after reset, four states | none unknown | none over 2816 cycles (netlist and RTL) | `make reset-sim` |
| static IR drop | within 3% per rail | 0.081% VDD, 0.109% VSS, fed at the chip's TopMetal2 crossings | whole sign-off |
| slew, capacitance, fanout | Liberty limits | met | whole sign-off |
| DRC, LVS, router, antennas | clean | clean (kit's extra rules not run) | whole sign-off |
| removed cells in the netlist | none | none in the synthesized, placed and routed netlists | `make cell-usage` |
| die area | 5.16 to 5.17 mm2 (frozen outline) | 5.17 mm2 (2777.76 x 1859.76 um) | whole sign-off |
| die width over height | 1.45 to 1.55 | 1.494 | whole sign-off |
| starting utilization | 62% | 62.0% synthesized, 69.7% routed | whole sign-off |
| cells | about 105,000 (limit 210,000) | 98,615 synthesized, LANES = 8 (59,346 at LANES = 4) | RTL freeze |
| points per lane cycle | at least 0.98 | 0.9974 | bench run `workload` |
| beats per cycle | at least 0.98 | 1.0000 | bench run `workload` |
| drawing rate against prediction | at least 0.98 | 0.9932 | bench run `workload` |
| power, workload | | 103.8 mW at typical | whole sign-off |

Closed: the specification and the review table, the RTL at full size and its
freeze, the self-checking testbench with coverage, mutants and the histogram's
commit race, synthesis on the restricted list, the frozen floorplan, power
grid, scan insertion, placement, clock tree with early SRAM clocks, routing, the
post-route ECO and GDS, equivalence of the routed netlist to the RTL, the scan
shift and four-state reset simulations of the routed netlist, the hand-off
views with stand-alone constraints, the IR drop on the chip's stated feed, and
the whole sign-off and release runs with the project's own checks. For release
1.1: the RTL, bench and model patches, the ECO script on the routed database,
its sign-off configuration with a frozen layout, equivalence of its netlist to
the patched RTL and to its synthesis, the loop-slack budget, its views, and its
whole sign-off and release runs.

Open or weak:

- The kit's extra DRC rules and its density rules were not run, and the LEF
  has not been placed in a chip.
- The IR drop rests on the TopMetal2 grid assumed in the integration notes.
  Fed only at both ends of each strap, as a bound, it is 0.405% VDD (4.86 mV), 0.382% VSS (4.59 mV).
- The SRAM offsets and the skew over every sink are measured on the router's
  extraction, which sign-off does not measure. Bank 4 stands 29 ps inside the
  window, 1 ps short of the 30 ps aimed at (run record Closure trials).
- Sign-off's fast corner reads clock skew between tree branches up to 0.11 ns
  worse than the router's extraction, so the ECO keeps 0.15 ns of hold in hand
  on scan shift paths and leaves port paths untrimmed.
- The timing models' slow and fast parasitics are the nominal extraction with
  its capacitance scaled by 1.12 and 0.88. The chip-facing constraints were
  compared with the mode constraints at the slow and fast corners only.
- The histogram's commit bound is checked by a forced race on one word in
  every run, at the ports. A check on every accepted beat would need
  references inside the design, which the sign-off rules keep out of the bench.
- Release 1.1: the bench checks that `SATURATED` is set when a STATUS read
  starts 16 cycles after the `PERF_BEATS` response that shows the hit, not the
  interface's bound of eight cycles after the commit, which the ports do not
  show; a set 6 to 16 cycles late would pass. Whether a set wins over a clear in
  the same cycle is tested on one phase of one event stream. The clear pass over
  saturated counts with the bit clear is not tested. Release 1.1's
  configuration plants its own fault (the event judged on the stale read
  word) in place of release 1.0's extra bank stage, whose patch does not apply
  over the ECO's.
- Release 1.1's SRAM offsets are 0.328 to 0.423 ns, narrowest margin 27 ps
  (bank 0, high side), against 29 ps in release 1.0: the new registers moved
  their leaves by a few picoseconds.

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of release 1.1's
commit `78d144c` in 32 minutes, beside the whole sign-off run, and at release
1.0's commit `3637342` in 35 minutes. Later commits change only documents and
run records.

## Release 1.0

Release 1.0 is commit `3637342`. From a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--record` and then `signoff run signoff/maracas_wfr.toml
--release` on the same build both gave SIGNOFF PASS (run record Sixth whole
sign-off and release 1.0). Later commits leave its RTL, bench, model,
constraints and flow scripts as they were: they add release 1.1 beside it,
write the chip-facing constraints as plain SDC for each mode and corner, and
change documents and run records. `make signoff` still rebuilds release 1.0's
routed database and signs it off with `signoff/maracas_wfr.toml`.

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
in `eco/`, `flow/eco_saturated.tcl` edits the routed database, and
`signoff/maracas_wfr_eco.toml` signs it off with a frozen layout (run record
Release 1.1 ECO).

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
checks, the own checks' failing cases, synthesis, floorplan, grid and
placement at full size, the floorplan and scan check, the placed-slack check,
the early sign-off on the placed DEF, the clock tree, routing, the ECO stage
and GDS, the routed design's slack and router violations, the cell usage of
the ECO's netlist, the scan shift and four-state reset simulations of it with
their failing cases, the hand-off views and their check, and the equivalence
of the ECO's netlist with the RTL. For release 1.1 it runs the patched bench
with its mutants beside release 1.0's flow, and then, beside release 1.0's
checks, the ECO stage, its slack and router violations, the loop check's
failing case, the cell usage, scan shift and reset simulations of its netlist,
its views and check, and its equivalence with the patched RTL. `make` with no
target builds the placed design, `make eco` the routed design and its GDS,
`make eco-layout` release 1.1's, and `make signoff` rebuilds everything and
runs the sign-off command and the own clock, hold-buffer, cell-usage, scan and
reset checks on both releases, with the hold buffers by endpoint class and
release 1.1's loop slack (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`;
`make signoff-release` and `make signoff-eco` run one release each). `signoff run
signoff/maracas_wfr.toml --only power,ir -D feed=ends` gives the IR-drop bound.

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the
OpenROAD flow platform for it (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and
the machine's `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS is signed off. The design tools, their versions and the step each
runs are listed in [the tools note](tools/README.rst), with log excerpts beside it.

| target | what it builds |
|---|---|
| `make synth` | netlist on the yield-approved list, `build/synth/maracas_wfr.v` |
| `make floorplan pdn place` | placed database and DEF in `build/flow/` |
| `make cts route final` | clock tree, routing, routed DEF, netlist, SPEF and GDS |
| `make clock-report hold-share hold-classes CHECK_STAGE=7_eco` | the own clock and hold-buffer figures of the routed design, hold buffers by class |
| `make check-floorplan` | floorplan, pin, macro, scan and density checks |
| `make scan-sim reset-sim` | scan shift through every chain and the four-state reset simulation of the routed netlist |
| `make views views-check` | the hand-off views of release 1.0 in `build/views/`, and their check |
| `make equiv` | equivalence of a netlist with the RTL |
| `make picture` | `doc/layout.png` |
| `make eco-src eco-synth` | release 1.1's patched sources and their synthesis in `build/eco/` |
| `make eco-layout` | release 1.1's ECO on the routed database, `build/eco/flow/8_saturated.*` |
| `make eco-equiv eco-views loop-slack` | release 1.1's equivalence, views in `build/eco/views/`, and loop slack against release 1.0 |

Each stage rebuilds only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking and floorplan.
- [Interface](doc/interface.rst): ports, record format, drawing arithmetic, registers and resets.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Integration notes](doc/integration.rst): clock and supply figures, pins, resets, test and the hand-off views.
- [Runs](runs/table.rst): the runs table, with a record of each run that decided something beside it.
