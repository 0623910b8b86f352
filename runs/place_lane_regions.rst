Lane regions in placement
=========================

The floorplan gives each lane, the ingest and window logic, the span generator, each bank pipeline and
the flush logic a region of its own. We placed the block three ways to decide how long the regions
hold their cells. The RTL was not complete yet, so the runs used a synthesized stand-in netlist with
the block's ports, the unit names of the hierarchy and the 11 SRAMs: 112,390 cells, 1.65 mm2 of cells
and 12,615 flops. The stand-in is not kept. The outline came out at 2813.76 x 1886.22 um from 62%
starting utilization. Timing is the slow corner with ideal clocks and the functional constraints.

Cause
-----

The placer keeps a group's cells inside its region and closes the region to every other cell,
whatever the region type. Held through the timing-driven placement, the regions packed lanes 1 to 6
into the west at 66 to 73% and left the logic without a region, the coefficient selects among it, to
the rows between them. The worst path then crossed the block from the window position register to
the coefficient taps:

::

   0.00    0.00 ^ u_window.position[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.49    4.37 v rebuffer15194/Y (sg13g2_inv_1)
   1.14    9.67 v _155717_/Y (sg13g2_nand2_1)
   0.16    9.83 v u_coef.taps[188]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -2.90   slack (VIOLATED)

The global route of that placement, clock left out, found 15% of the die with more demand than the
tracks can carry, up to five times the capacity at the mouth of the ingest channel.

Fix
---

The regions now hold their units for a first placement by wire length only. They are then removed, and
the timing-driven placement goes on incrementally from that start. Their boxes stay in the database, so
that the floorplan check reports the density in each.

============================== ========== ========== ===================================== ============= ==============
Regions                        Worst      TNS (ns)   Global route, clock left out          West / east   Lane registers
                               slack (ns)                                                  density       in own box
============================== ========== ========== ===================================== ============= ==============
none                           +0.05      0          113 gcell edges over the 30% derated  0.603 / 0.577 0 to 75%
                                                     capacity, all with free tracks
held through timing placement  -2.90      -538.4     15% of the die over capacity          0.674 / 0.494 100%
first placement only (kept)    +0.17      0          1844 gcell edges over the derated     0.632 / 0.537 76 to 95%
                                                     capacity, all with free tracks
============================== ========== ========== ===================================== ============= ==============

Without regions five of the eight lanes had under a tenth of their registers in their own box, so the
placer does not follow the plan by itself. Lane registers are matched by name and counted within 20 um
of their box.

Open
----

- The stand-in lacks the register stages that the plan puts on the window and span broadcasts, so its
  slack says little about the real paths. The ranking of the three runs is what we keep.
- At 65% the west plan areas are short for lanes 1 to 6: each needs about 243,000 um2 and gets 221,600 to
  237,900 um2. The real lanes are estimated at the same size.
- Clock tree, hold repair and detailed routing were not run.
