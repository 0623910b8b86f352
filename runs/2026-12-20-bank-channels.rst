Bank channels in the timing-driven placement
============================================

With every unit in a region of its own size, the placement met timing, and its global route, clock left
out, had no overflow. It still found 1593 gcell edges over the 30% derated capacity, by 3439 tracks.
Most of that demand stood in the 40 um gap between the two bank columns, the only way across the array
on Metal2 and Metal4::

   gap between the bank columns (x 1900 to 2000 um), edges over the derated capacity by net:
     gen_lane[].u_lane.window[]                1643
     u_hist.gen_bank[].u_bank.read_data[]      1333
     gen_lane[].u_lane.window_valid              62

The regions are removed before the timing-driven placement, which then placed the input registers of
the lanes in the bands over and under the array on the straight line to their sources. Lane 0's and
lane 1's window and offset registers stood in the upper bank channel (down to y = 1300 um, 320 um below
their band), and lane 6's and lane 7's coefficient registers in the lower channel. Their wires then
crossed the array through the gap.

A run with the placer's register spreading turned off gave the same placement to the last cell, so the
registers were drawn there by their wire length alone.

Fix
---

The banks and the span generator keep their regions through the timing-driven placement. Each bank's
region is widened to the whole half of its channel, from the span generator's mouth to the gap between
the columns and on to the flush strip, so the channels hold the bank pipelines and the span generator
only. All other regions are removed as before, and the kept ones after the timing-driven placement.

Result
------

Both runs placed the same 99,515-cell netlist from the same floorplan. Timing as in the run record
Placement regions from the real netlist.

=================================== ========================= =========================
Figure                              Channels open             Channels held
=================================== ========================= =========================
Worst setup slack                   +0.36 ns                  +0.29 ns
Total negative slack                0                         0
Worst hold slack (no tree)          -0.67 ns                  -0.69 ns
Global route overflow               0                         0
Edges over the derated capacity     1593, by 3439 tracks      717, by 1045 tracks
Highest excess on one edge          10 tracks                 10 tracks
West / east of the array density    0.611 / 0.586             0.646 / 0.539
Densest region, placed              0.668 (lane 1)            0.667 (span, lane 3)
Cell area with repair               1,871,655 um2             1,872,101 um2
=================================== ========================= =========================

The gap between the columns no longer carries demand over the derated capacity. What remains stands at
the record pins on the west edge and at the array's west mouth, where the coefficient selects of lanes
2 to 5 run from the coefficient store in the north-west past the record buffers (``u_coef.lane_coef``).

Setup lost 0.06 ns. The worst path is now the window reader's segment header decode (+0.29 ns, 4.0 ns of
logic), and the read data of the west column's banks follows at +0.31 ns, since their capture flops may
no longer stand in the span generator's mouth, in front of the macro's west end. Every unit meets the
clock with the derate and uncertainty in:

==================== ========= =============================================== =================
Unit                 Slack     Worst path                                      Bound by
==================== ========= =============================================== =================
window reader        +0.29 ns  ``header_addr`` to ``header_samples``           logic
histogram banks      +0.31 ns  SRAM DOUT to ``read_data``                      macro read
clocks and resets    +0.39 ns  ``rst_n`` to the core synchronizer, 1.5 mm      wire
flush                +0.40 ns  ``m_axis_flush_tready`` to ``entry`` enables    fan-out
ingest               +0.50 ns  SRAM DOUT to ``mem_dout_q``                     macro read
coefficient store    +0.51 ns  ``lane_phase_w`` to ``lane_coef`` selects       fan-out
registers            +0.72 ns  ``perf_count`` increment                        logic
span generator       +0.84 ns  ``input_tile`` to ``spare_valid``               logic and wire
lanes                +1.11 ns  ``tap_offset`` to ``tap_coefficient``           fan-out
==================== ========= =============================================== =================

The lane products, split over two stages, are no longer among the worst paths.

Not checked
-----------

- The congestion figures come from a global route at placement, with a flat 30% layer adjustment and no
  clock net. Detailed routing was not run.
- The core synchronizer's first stage sits 1.5 mm from ``rst_n``, drawn towards its loads. Its 2.0 ns
  bound holds by 0.39 ns at placement only.
