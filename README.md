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

![Placed layout](doc/layout.png)

The picture is the placed design (cell density, macros outlined), not a routed one.

## Status

Figures come from the CI run of commit `9fe2c78` on a clean checkout, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner | 7.84 ns | placed WNS +0.29 ns, TNS 0 (ideal clocks, 5% derate) | `make place` |
| die area | at most 7 mm2 | 5.17 mm2 (2777.76 x 1859.76 um) | `make check-floorplan` |
| die width over height | 1.45 to 1.55 | 1.494 | `make check-floorplan` |
| starting utilization | 62% | 62.0% synthesized; 67.7% placed with scan and repair | `make check-floorplan` |
| cells | about 105,000 (limit 210,000) | 98,903 synthesized, LANES = 8 (59,346 at LANES = 4, first synthesis) | `make synth` |
| points per lane cycle | at least 0.98 | 0.9974 | bench run `workload` |
| beats per cycle | at least 0.98 | 1.0000 | bench run `workload` |
| drawing rate against prediction | at least 0.98 | 0.9932 | bench run `workload` |
| removed cells in the netlist | none | none in the synthesized and placed netlists | `make cell-usage` |
| clock insertion, skew | at most 3.0 ns, 0.6 ns | not measured: no clock tree yet | |
| hold buffers | under 2% of cell area | not measured: no hold repair yet | |
| static IR drop | within 3% per rail | not measured | |

Closed: the specification and the review table, the RTL at full size, the
self-checking testbench with its mutants, synthesis on the restricted list,
the floorplan, power grid, scan insertion and placement, with equivalence of
the placed netlist to the RTL.

Open: the clock tree, hold repair, routing, GDS, and a whole sign-off run.
The design is not signed off. `signoff/pending` lists what stands open.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
cell-usage report's own tests, synthesis, floorplan, grid and placement at full
size, the floorplan and scan check, the placed-slack check, the early sign-off
on the placed DEF, and equivalence of the placed netlist with the RTL.

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the
OpenROAD flow platform for it (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and
the machine's `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS is signed off. The design tools, their versions and the step each
runs are listed in [the tools note](tools/README.rst), with log excerpts beside it.

| target | what it builds |
|---|---|
| `make synth` | netlist on the yield-approved list, `build/synth/maracas_wfr.v` |
| `make floorplan pdn place` | placed database and DEF in `build/flow/` |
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
