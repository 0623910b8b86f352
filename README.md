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

The picture is the routed design after the ECO (cell density with fill, macros outlined).

## Status

The RTL is frozen (see below). `make signoff` rebuilt the design from the
frozen RTL to the ECO's GDS and ran the sign-off command whole on it (run
record Fourth whole sign-off, layout of commit `2d6b4e7`; later commits change
no input of the layout). It gave SIGNOFF PASS, and the project's own clock,
hold-buffer, scan shift and reset checks passed on the same routed design, so
the design is signed off by that run. Figures come from it unless a row names
another.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow / typ / fast | met | +0.481 / +1.523 / +1.702 ns | whole sign-off |
| hold, slow / typ / fast | met | +0.155 / +0.074 / +0.029 ns (shift fast +0.029) | whole sign-off |
| placed setup, slow | within 5% of 7.84 ns | -0.04 ns (ideal clocks), listed in `signoff/pending` | placement at RTL freeze |
| clock insertion | at most 3.0 ns | 1.969 ns over every sink | own clock report |
| clock skew | within 0.6 ns | 0.562 ns over every sink, SRAM pins included | own clock report |
| SRAM clock pins ahead of their flops | 0.3 to 0.45 ns | 0.312 to 0.443 ns, all 11 | own clock report |
| hold buffers | under 2% of cell area | 1.93% (hold met at slow and fast) | own hold share |
| scan shift through every chain | every chain | 8 chains of 1692 or 1693 flops pass | `make scan-sim` |
| control outputs after reset, four states | none unknown | none over 2816 cycles (netlist and RTL) | `make reset-sim` |
| static IR drop | within 3% per rail | 0.10% (fed over the TopMetal1 pins) | whole sign-off |
| slew, capacitance, fanout | Liberty limits | met | whole sign-off |
| DRC, LVS, router, antennas | clean | clean (kit's extra rules not run) | whole sign-off |
| removed cells in the netlist | none | none in the synthesized, placed and routed netlists | `make cell-usage` |
| die area | at most 7 mm2 | 5.17 mm2 (2777.76 x 1859.76 um) | whole sign-off |
| die width over height | 1.45 to 1.55 | 1.494 | whole sign-off |
| starting utilization | 62% | 62.0% synthesized, 70.0% routed | whole sign-off |
| cells | about 105,000 (limit 210,000) | 98,615 synthesized, LANES = 8 (59,346 at LANES = 4) | RTL freeze |
| points per lane cycle | at least 0.98 | 0.9974 | bench run `workload` |
| beats per cycle | at least 0.98 | 1.0000 | bench run `workload` |
| drawing rate against prediction | at least 0.98 | 0.9932 | bench run `workload` |
| power, workload | | 103.4 mW at typical | whole sign-off |

Closed: the specification and the review table, the RTL at full size and its
freeze, the self-checking testbench with coverage and mutants, synthesis on the
restricted list, the frozen floorplan, power grid, scan insertion, placement,
clock tree with early SRAM clocks, routing, the post-route ECO and GDS,
equivalence of the routed netlist to the RTL, the scan shift and four-state
reset simulations of the routed netlist, the hand-off views, and the whole
sign-off run with the project's own checks.

Open: `signoff/pending` holds one row of the project's own: placement at RTL
freeze gives -0.04 ns of setup with ideal clocks on one endpoint, inside the
plan's 5% of the period, against the CI gate of 0 at that stage; the routed
design meets every corner. The IR drop is fed over every TopMetal1 pin shape,
which is optimistic until the chip's feed points are known. The kit's extra
DRC rules and its density rules were not run. The timing models' slow and fast
parasitics are the nominal extraction with its capacitance scaled by 1.12 and
0.88, and only the functional mode has a model. The clock report reads the
router's extraction, and sign-off does not measure the SRAM offsets; the
narrowest margin is 12 ps (bank 5 at 0.312 ns).

CI (`.ci/run`, which runs `make ci`) passed on a clean clone at commit
`38f7455` in 27 minutes, beside a whole sign-off run on the same machine.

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
of the ECO's netlist with the RTL. `make` with no target builds the placed
design, `make eco` the routed design and its GDS, and `make signoff` rebuilds
everything and runs the sign-off command and the own clock, hold-buffer, scan
and reset checks on it (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`).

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
| `make clock-report hold-share CHECK_STAGE=7_eco` | the own clock and hold-buffer figures of the routed design |
| `make check-floorplan` | floorplan, pin, macro, scan and density checks |
| `make scan-sim reset-sim` | scan shift through every chain and the four-state reset simulation of the routed netlist |
| `make views views-check` | LEF, a timing model per corner, netlist and constraints in `build/views/`, and their check |
| `make equiv` | equivalence of a netlist with the RTL |
| `make picture` | `doc/layout.png` |

Each stage rebuilds only when the content of its inputs changes. `build/` may
be a link to a cache folder.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking and floorplan.
- [Interface](doc/interface.rst): ports, record format, drawing arithmetic, registers and resets.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Integration notes](doc/integration.rst): clocks, resets, test and power for the chip.
- [Runs](runs/table.rst): the runs table, with a record of each run that decided something beside it.
