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

The sign-off command gives SIGNOFF PASS on the routed design after the ECO
stage (run record Second whole sign-off, commit `3f0f255`). The design is
not yet signed off, because two of the project's own checks fail (clock skew
over every sink and the SRAM clock offsets) and two are not written yet (the
scan shift simulation and the four-state reset simulation). `signoff/pending`
lists them with their figures. Figures come from that run unless a row names
another.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow / typ / fast | met | +0.129 / +1.445 / +1.659 ns | whole sign-off |
| hold, slow / typ / fast | met | +0.182 / +0.108 / +0.057 ns (shift +0.044) | whole sign-off |
| placed setup, slow | within 5% of 7.84 ns | +0.29 ns (ideal clocks) | CI run of `9fe2c78` |
| clock insertion | at most 3.0 ns | 2.113 ns over every sink | own clock report |
| clock skew | within 0.6 ns | 0.652 ns with SRAM pins (open), 0.33 ns registers only | own clock report, sign-off |
| SRAM clock pins ahead of their flops | 0.3 to 0.45 ns | 0.285 to 0.515 ns, 5 of 11 inside (open) | own clock report |
| hold buffers | under 2% of cell area | 1.63% | own hold share |
| static IR drop | within 3% per rail | 0.12% (fed over the TopMetal1 pins) | whole sign-off |
| slew, capacitance, fanout | Liberty limits | met | whole sign-off |
| DRC, LVS, router, antennas | clean | clean (kit's extra rules not run) | whole sign-off |
| removed cells in the netlist | none | none in the synthesized, placed and routed netlists | `make cell-usage` |
| die area | at most 7 mm2 | 5.17 mm2 (2777.76 x 1859.76 um) | whole sign-off |
| die width over height | 1.45 to 1.55 | 1.494 | whole sign-off |
| starting utilization | 62% | 62.0% synthesized, 69.6% routed | whole sign-off |
| cells | about 105,000 (limit 210,000) | 98,892 synthesized, LANES = 8 (59,346 at LANES = 4) | whole sign-off |
| points per lane cycle | at least 0.98 | 0.9974 | bench run `workload` |
| beats per cycle | at least 0.98 | 1.0000 | bench run `workload` |
| drawing rate against prediction | at least 0.98 | 0.9932 | bench run `workload` |
| power, workload | | 104.1 mW at typical | whole sign-off |

Closed: the specification and the review table, the RTL at full size, the
self-checking testbench with coverage and mutants, synthesis on the restricted
list, the floorplan, power grid, scan insertion, placement, clock tree with
early SRAM clocks, routing, the post-route ECO and GDS, equivalence of the
routed netlist to the RTL, and a whole sign-off run that passes.

Open: the clock skew over every sink and the SRAM clock offsets, the scan
shift simulation, the four-state reset simulation, RTL freeze, and the
hand-off views (LEF, Liberty per corner). The IR drop is fed over every
TopMetal1 pin shape, which is optimistic until the chip's feed points are
known.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the own checks' failing cases, synthesis, floorplan, grid and
placement at full size, the floorplan and scan check, the placed-slack check,
the early sign-off on the placed DEF, the clock tree, routing, the ECO stage
and GDS, the routed design's slack and router violations, and the cell usage
and equivalence of the ECO's netlist with the RTL. `make` with no target builds
the placed design, `make eco` the routed design and its GDS, and `make signoff`
runs the sign-off command and the own clock and hold checks on it.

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
| `make clock-report hold-share CHECK_STAGE=6_final` | the own clock and hold-buffer figures of the routed design |
| `make check-floorplan` | floorplan, pin, macro, scan and density checks |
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
