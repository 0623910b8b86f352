Integration notes
=================

These notes are for the chip team that places ``maracas_wfr``. The
interface specification gives the behaviour at the ports and registers. The
figures below come from the routed design of the run that each names.

Releases
--------

Release 1.1 added ``STATUS.SATURATED`` (bit 5) to release 1.0 as an ECO of 51
cells on release 1.0's routed layout. Release 1.2 is release 1.1's function
built again from synthesis with less power (specification, Clock gating).
Release 1.3 is release 1.2's RTL at 7.40 ns (135 MHz), the chip's faster bin,
built again from synthesis (specification, Speed grade and timing
correlation). Release 1.4 is release 1.3 with two RTL repairs (the record
stream's ``tready`` while both buffers are taken, and ``PERF_DRAW_CYCLES`` with
more than three batches under way; interface specification), built again from
synthesis at 7.40 ns. Release 1.5 is release 1.4 with one RTL repair in the
register block (an AXI4-Lite write or read is taken only at an edge where its
valids are high with the readies; interface specification, Resets), made as a
patch of two gates on release 1.4's routed layout. The figures below are
release 1.5's unless they say otherwise; where a run is named for release 1.4,
release 1.5's sign-off gave the same figure. For the chip:

- Unchanged: the outline, the SRAMs' places and orientations, and every pin's
  name, layer, place, size and order. Release 1.5's LEF compared with release
  1.4's (``make lef-compare``, 1.4's built again from ``c6eda0a``) has the same
  outline and all 276 pins (346 port shapes) equal. The supply straps, the
  reset and scan sequences, the port budgets in ns, the register map, the clock
  tree and every cell of release 1.4 in its place.
- New: the netlist (two gates added in the register block, eight nets routed
  again), the parasitics, the GDS, the timing models and the chip-facing
  constraints. The budgets of the AXI4-Lite ports moved by up to 1 ps with the
  mean arrival of ``clk_lite`` (table below). Take all views of release 1.5
  together; none of them mixes with release 1.4's.
- Scan: the eight chains hold the same flops in the same order as release
  1.4's.

Clocks
------

- ``clk`` is the only clock pin, at the middle of the south edge. The block
  builds the AXI4-Lite clock from it with a clock gate, so the chip's
  divide-by-two of the core clock must not be brought in. Drive ``lite_phase``
  from a flop of the chip's divider on the core clock instead: high in the core
  cycle that ends on a rising edge of the AXI4-Lite clock. The AXI4-Lite
  master must be clocked by that divided clock.
- The tree inside the block was budgeted at 3.0 ns of insertion delay at the
  slow corner, with skew within 0.6 ns over every sink. The measured figures
  are in the table below.
- Port budgets count from the mean clock arrival at the block's port
  registers: the record and flush streams and ``lite_phase`` have 3.1 ns of
  input delay and 3.9 ns of output delay, and the AXI4-Lite ports 7.1 ns each
  way of their 14.80 ns period. The chip must launch and capture these ports
  on a clock whose arrival at the boundary equals that mean arrival, or move
  the budgets by the difference.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - value
     - run
   * - insertion delay, clock pin to the latest sink
     - 2.197 ns (release 1.3: 2.433 ns)
     - Release 1.5 repair, sign-off of release 1.5, own clock report on sign-off's extraction (release 1.4 the same)
   * - skew over every sink, SRAM clock pins included
     - 0.548 ns (release 1.3: 0.557 ns)
     - Release 1.5 repair, sign-off of release 1.5, own clock report on sign-off's extraction (release 1.4 the same)
   * - SRAM clock pins ahead of their flops
     - 0.322 to 0.442 ns, every window met by 8 ps or more (release 1.3: 0.323 to 0.423 ns, 23 ps)
     - Release 1.5 repair, sign-off of release 1.5, own clock report on sign-off's extraction (release 1.4 the same)
   * - latency and skew over the registers
     - 1.96 ns latency, 0.28 ns skew (release 1.3: 2.21 and 0.23 ns)
     - Release 1.5 repair, sign-off of release 1.5 (release 1.4 the same)
   * - mean arrival at the port registers, ``clk``
     - 2.096 ns late, 1.844 ns early (release 1.3: 2.382 and 2.106 ns)
     - Release 1.5 repair, layout run 6, chip-facing constraints (release 1.4 the same)
   * - mean arrival at the port registers, ``clk_lite``
     - 2.022 ns late, 1.781 ns early (release 1.4: 2.021 and 1.781 ns; release 1.3: 2.401 and 2.125 ns)
     - Release 1.5 repair, layout run 6, chip-facing constraints

The mean arrivals are those of the port register nearest the mean, late and
early with the 5% derates. The chip-facing constraints list them for each
corner. From release 1.3 on, the own clock report reads OpenROAD's extraction
of the routed DEF with the technology LEF's vias and the slow corner's
capacitance factor of 1.12, as sign-off extracts; on release 1.2's database it
equals the report on sign-off's own SPEF to the picosecond. Release 1.2's
figures in brackets are measured so on its database; release 1.2 stated
2.563 ns, 0.574 ns and 0.318 to 0.447 ns on nominal capacitance, and on the
slow corner's its skew is over the 0.6 ns budget and three SRAM windows are
missed by up to 28 ps (run record Release 1.3 speed grade, Correlation).

Pins
----

Signal pins are on Metal2 (north and south edges) and Metal3 (west and east
edges). Positions are along the edge from the die's lower left corner, in um,
on a die of 2777.76 x 1859.76 um.

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - layer
     - position
   * - ``s_axis_rec_*`` (68)
     - west
     - Metal3
     - y 918.54 to 1024.38
   * - ``m_axis_flush_tdata``, ``tvalid``, ``tready`` (66)
     - east
     - Metal3
     - y 1434.30 to 1595.58
   * - ``m_axis_flush_tuser``, ``tlast`` (12)
     - east
     - Metal3
     - y 468.30 to 739.62
   * - ``s_axil_*`` with ``s_axil_aresetn`` (107)
     - north
     - Metal2
     - x 1631.52 to 1733.28
   * - ``scan_en``, ``scan_in[7:0]``
     - south
     - Metal2
     - x 1176.48 to 1184.16
   * - ``scan_out[7:0]``, ``test_mode``
     - south
     - Metal2
     - x 1338.72 to 1348.32
   * - ``clk``, ``rst_n``, ``lite_phase``
     - south
     - Metal2
     - x 1389.12 to 1408.32

Supply and IR drop
------------------

The block's supply pins are its TopMetal1 straps, 3 um wide and upright:
36 ``VDD`` straps at x = 85.68 + 75.6 k um and 36 ``VSS`` straps at
x = 47.88 + 75.6 k um, each from y = 11 um to 1849 um. TopMetal2 is left to
the chip over the whole block.

We assume that the chip crosses the block with horizontal TopMetal2 straps of
each net at a 180 um pitch, ``VDD`` at y = 45 + 180 k um and ``VSS`` at
y = 135 + 180 k um, and joins them to every strap below by TopVia2 at each
crossing: 396 ``VDD`` and 360 ``VSS`` feed points. Sign-off feeds the static
IR-drop analysis at exactly those points. A grid with a coarser pitch or
another offset must be analysed again.

.. list-table::
   :header-rows: 1

   * - feed
     - worst drop, VDD
     - worst drop, VSS
     - run
   * - TopMetal2 crossings at 180 um (signed off)
     - 0.134% (1.60 mV)
     - 0.087% (1.04 mV)
     - Release 1.5 repair, release run (release 1.4 the same; release 1.3: 0.130% and 0.071%)
   * - both ends of each strap only (bound)
     - 0.43% (5.19 mV)
     - 0.36% (4.32 mV)
     - Release 1.3 speed grade, release run, ``-D feed=ends`` (release 1.2: 0.41% and 0.33%); not run for releases 1.4 and 1.5

The 3% limit per rail is shared between the chip's grid and the block's, so
the chip's own drop up to the block's straps may take the rest.

Power
-----

Release 1.5 draws 92.38 mW at the typical corner on the bench's workload run
at the 7.40 ns clock (release 1.4: 92.38 mW; release 1.3: 94.03 mW), and
18,916 nJ over that run (release 1.4 the same; release 1.3: 19,256 nJ), from
sign-off's power check (run record Release 1.5 repair, sign-off of release
1.5), without glitch power. The workload takes 27,670 cycles (release 1.3:
27,674).

Resets
------

``rst_n`` and ``s_axil_aresetn`` may be asserted and released at any time.
Each is synchronized inside the block, on assertion as well as release, so
both act within three cycles of their own clock. Hold ``rst_n`` low for at
least two core cycles and ``s_axil_aresetn`` for at least two AXI4-Lite cycles:
each synchronizer's first stage samples its reset pin at every edge, so a pulse
of one period can fall inside the setup windows of two successive edges and
reset nothing, while a pulse of two always gives one clean sample.
After ``rst_n`` rises the block refuses record beats for about 515 core cycles
while it clears the histogram.

Test
----

``test_mode`` high bypasses both reset synchronizers. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``, all on ``clk``; in releases 1.4 and
1.5 each holds 1694 or 1695 flops (``make scan-sim`` gives the lengths of a layout). A
shift sequence is:

1. Hold ``test_mode``, ``scan_en``, ``rst_n`` and ``s_axil_aresetn`` high.
2. Clock ``clk`` at up to 25 MHz for 1695 cycles per load, with the chain data
   on ``scan_in[7:0]``; ``scan_out[7:0]`` change after each rising edge.
3. Capture is ordinary clocking with ``scan_en`` low. No capture patterns
   have been generated for the block.

In functional operation tie ``test_mode`` and ``scan_en`` low. A shift
simulation through every chain of the routed netlist runs in CI.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/views`` from the release's
routed stage (``8_patch`` for release 1.5),
and ``make views-check`` reads every view back. Both run in CI.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - scope
   * - layout
     - ``maracas_wfr.gds``
     - the ECO stage's GDS, cells and SRAMs merged
   * - netlist
     - ``maracas_wfr.v``
     - the routed netlist, fill and taps included
   * - parasitics
     - ``maracas_wfr.spef``, ``_slow.spef``, ``_fast.spef``
     - nominal extraction, and copies with its capacitance scaled by 1.12 and
       0.88, as sign-off times the slow and fast corners
   * - abstract
     - ``maracas_wfr.lef``
     - outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1,
       obstructions from Metal1 to TopMetal1; TopMetal2 free
   * - timing models
     - ``maracas_wfr_func_{slow,typ,fast}.lib``,
       ``maracas_wfr_shift_{slow,typ,fast}.lib``
     - one session for each mode and corner, with only that corner's
       libraries; the mode's constraints without port drivers and loads
   * - constraints
     - ``maracas_wfr_func_{slow,typ,fast}.sdc``,
       ``maracas_wfr_shift_{slow,typ,fast}.sdc``
     - plain SDC for each mode and corner, with the port budgets as numbers
       measured on the routed design at that corner
   * - cell list
     - ``maracas_wfr_dont_use.txt``, ``maracas_wfr_cells.rpt``
     - the don't-use list and the routed netlist's count of each cell type

The chip-facing constraints come from ``scripts/chip_sdc.tcl``, which names
itself, the mode's constraints, the corner and the routed database in their
first line. Each file is read as it stands at its own corner. It holds only
comments and SDC commands with literal values and object queries, so it needs
no Tcl variable, no control flow and no file of this machine, and the check
refuses any other line. The mode's port lists that were kept in variables
are written out as their ``get_ports`` queries.

Each budget counts from the clock arrival at the port register nearest the
block's mean arrival at that corner, and output budgets include the clock
path that the launching register shares with that register. The register and
its arrival are listed in a comment above the budgets. On the routed design
the slow and fast files give every port's setup and hold slack within 0.1 ps
of the mode constraints with the sign-off helper, in both modes (``make
views-check``). The budgets are written to 0.1 ps, and the largest difference
seen is 0.05 ps. The typical files are written and checked as text, but their
slacks are not compared.

The views of another routed database are built into a folder of their own
with ``VIEWS_STAGE_DIR``, ``VIEWS_STAGE`` and ``VIEWS_DIR``; the defaults are
``build/flow``, ``8_patch`` and ``build/views``. A key in the views folder names
the database files, and every view is rebuilt when they change. Release 1.1's
views come from its own commit: ``make release-1.1-views`` builds them in a
worktree under ``build/releases/1.1``, and ``make release-1.2-views`` and
``make release-1.3-views`` build release 1.2's and 1.3's under
``build/releases``.

Not checked
-----------

- The kit's extra DRC rules and its density rules were not run.
- The LEF has not been placed in a chip.
- The IR drop rests on the assumed TopMetal2 grid above.
- The slow and fast timing models and parasitics are the nominal extraction
  with its capacitance scaled by 1.12 and 0.88, as sign-off times them. The
  nominal extraction is the layout tool's, which reads the clock trunks about
  18% heavier than sign-off's extractor (run record Release 1.3 speed grade).
