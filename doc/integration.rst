Integration notes
=================

These notes are for the chip team that places ``maracas_wfr``. The
interface specification gives the behaviour at the ports and registers.

Clocks
------

- ``clk`` is the only clock pin, at the middle of the south edge. The block
  builds the AXI4-Lite clock from it with a clock gate, so the chip's
  divide-by-two of the core clock must not be brought in. Drive ``lite_phase``
  from a flop of the chip's divider on the core clock instead: high in the core
  cycle that ends on a rising edge of the AXI4-Lite clock. The AXI4-Lite
  master must be clocked by that divided clock.
- The core clock tree inside the block is budgeted at 3.0 ns of insertion
  delay at the slow corner, with skew within 0.6 ns over every sink, so that
  the acquisition and display memory blocks can balance to it. The measured
  figures come with the routed design and are not yet available.
- Port budgets count from the mean clock arrival at the block's port
  registers: the record and flush streams and ``lite_phase`` have 3.1 ns of
  input delay and 3.9 ns of output delay, and the AXI4-Lite ports 7.1 ns each
  way of their 15.68 ns period.

Resets
------

``rst_n`` and ``s_axil_aresetn`` may be asserted and released at any time.
Each is synchronized inside the block, on assertion as well as release, so
both act within three cycles of their own clock. Hold ``rst_n`` low for at
least one core cycle and ``s_axil_aresetn`` for at least one AXI4-Lite cycle.
After ``rst_n`` rises the block refuses record beats for about 515 core cycles
while it clears the histogram.

Test
----

``test_mode`` high bypasses both reset synchronizers. For scan shift, hold
``test_mode`` and ``scan_en`` high and both resets high, and clock ``clk`` at
up to 25 MHz. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and
their pins sit on the south edge beside the clock. In functional operation tie
``test_mode`` and ``scan_en`` low.

Floorplan and power
-------------------

- The record stream enters on the west edge, the flush stream leaves on the
  east edge, and the AXI4-Lite pins are on the north edge.
- Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
  straps (``VDD``, ``VSS``), which the chip joins from TopMetal2. TopMetal2 is
  left to the chip over the whole block.
- The static IR-drop limit of 3% per rail is shared between the chip's grid
  and the block's. The block's own share is reported with the routed design.

Hand-off views
--------------

GDS, the routed netlist, extracted parasitics, Liberty timing models per
corner, LEF, the mode SDCs, the list script and its cell-usage report are the
hand-off. ``make eco`` writes the GDS, netlist and parasitics of the routed
design, and ``make views`` writes the rest into ``build/views``:

- The LEF gives the outline, the pins on Metal2 and Metal3, the supply pins on
  TopMetal1, and obstructions from Metal1 to TopMetal1. TopMetal2 is free.
- Each corner's timing model (slow, typical, fast) is written in a session of
  its own with only that corner's libraries, so the fast model never carries
  slow clock-to-output times. The models come from the functional constraints
  without the port drivers and loads, which the chip supplies. They model the
  functional mode only, and the slow and fast parasitics are the nominal
  extraction with its capacitance scaled by 1.12 and 0.88.
- The constraints of both modes are copied as they are. They source the
  sign-off command's SDC helper, which the chip's sign-off needs too.

``make views-check`` reads the views back against the routed netlist and the
DEF. The LEF has not yet been placed in a chip.
