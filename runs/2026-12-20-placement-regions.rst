Placement regions from the real netlist
=======================================

The first placement of the real netlist (97,283 cells, 1.49 mm2 of cells before scan) stopped in the
first global placement, which holds each unit in its region::

   [INFO GPL-0014] Region name: ingest.
   [INFO GPL-0018] Movable instances area:     210145.632 um^2
   [INFO GPL-0019] Utilization:                   122.555 %
   [ERROR GPL-0301] Utilization 122.555 % exceeds 100% in region ingest.

The regions had been laid out for the stand-in netlist, and each was only shrunk to its unit's need,
never grown. Three units broke that plan:

- Ingest and the window reader need 210,000 um2 of cells after the scan swap. The channel between the
  record buffers offers 171,000 um2 of rows.
- The span generator needs 98,000 um2 and its box at the array's mouth held 103,000 um2, so the placer
  raised its density to 0.96 (GPL-0302).
- The coefficient store and the registers had no region at all. Together with the clocks and resets
  they took 406,000 um2, which the placer spread over whatever the other regions left. The coefficient
  store alone is 365,000 um2, four times the plan's estimate, because each lane selects its 96
  coefficient bits from the 16 phases of the active set in flops.

Fix
---

Every unit now gets a region sized from its own cell area, counted after the scan swap. A region holds
its unit at 65%, so that port buffers and repair (about 5% of the area) and the clock tree with hold
buffers (about 5%) leave it near 72%. Where the plan area is too small, the region grows along the data
flow.

- Ingest and window reader: the channel between the buffers, then a column east of the buffers towards
  the lanes and the span generator, grown from the lower buffer's halo upwards until the room
  suffices. It ends 18 um above the upper buffer.
- Span generator: its box at the array's west mouth, reaching 100 um into the mouths of both bank
  channels, and then widened west towards the lanes that feed it (189 um in place of 150 um).
- Coefficient store: a region of its own under the macro's pins, over the upper record buffer and the
  ingest column, as deep as its room needs (524 um from the core's top edge).
- With the coefficient store in the north-west, lanes 2 to 7 share the area south of the lower record
  buffer and the band under the array, west to east, in proportion to their cell area. The band over
  the array holds the registers under the AXI4-Lite pins, then lanes 1 and 0.

The regions are still removed before the timing-driven placement. Their boxes are kept in the database
as lists of boxes, and the floorplan check reads them that way.

Result
------

The RTL changed between the failed run and this one (the lane multiply split over two stages and some
port outputs moved onto flops), so the second run placed 99,515 cells with 13,695 flops. Timing is the
slow corner with the functional constraints, ideal clocks, scan flops, clock gates, the 5% derate and
0.24 ns of uncertainty, on placement estimates.

=============================== ========================== ================================
Figure                          Regions of the stand-in    Regions from real cell area
=============================== ========================== ================================
Netlist                         97,283 cells               99,515 cells
Ingest region                   122.6% (stopped)           65% planned, 62.5% placed
Span generator region           96% planned                65% planned, 60.3% placed
Coefficient store region        none                       65% planned, 63.3% placed
Densest lane region, placed     not reached                66.8% (lane 1)
West / east of the array        not reached                0.611 / 0.586
Worst setup slack               not reached                +0.36 ns, TNS 0
Worst hold slack (no tree)      not reached                -0.67 ns
Global route, clock left out    not reached                no overflow; 1593 gcell edges over
                                                           the 30% derated capacity by 3439
                                                           tracks
=============================== ========================== ================================

The worst setup paths are the histogram read data, from each bank's DOUT into the flops at its pins
(+0.36 ns, the macro's clock-to-output), then the core reset synchronizer's bound from ``rst_n``
(+0.49 ns). The lane products, after the split, have +1.4 ns. Hold is missed on the macro inputs only,
which the early macro clock after the tree is to answer.

Not checked
-----------

- The plan's drawing puts lanes 1 to 3 above the window's path. The coefficient store's real size moved
  lane 1 into the band over the array and lanes 2 to 5 south of the lower buffer, and the specification's
  floorplan section does not show this yet.
- Clock tree, hold repair and detailed routing were not run.
