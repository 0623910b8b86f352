Routing and finish
==================

The routing stage takes the clock tree stage's database through global routing, antenna repair, repair at global
route, detailed routing on 8 threads and extraction. The finish stage adds filler cells, checks the wiring, writes
the final DEF, netlist and SPEF, and KLayout merges the cells' and SRAMs' GDS into the routed DEF. From the placed
database the whole run takes under five minutes:

============================ ================
Stage                        Wall time
============================ ================
clock tree and repair        54 s
routing                      184 s
finish                       12 s
GDS merge                    22 s
============================ ================

Global route
------------

The capacity is cut by 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5 and 0.3 on Metal1. The router
runs without ``-allow_congestion``, so any overflow stops the stage. None was left: 7,577 gcell edges
exceed the adjusted capacity by 12,102 tracks, and all of them have free tracks.

Repair at global route needed 843 more hold buffers, at the SRAM inputs above all, where the macros' clock
arrives later on routed clock wires than the placement estimate said. Detailed routing started at a worst setup
slack of +0.11 ns and finished with no violation (41,594 after the first pass, then 1, then 0).

Clock trunk rule
----------------

The clock tree stage gives the trunk nets, which feed only tree buffers, double width and spacing and keeps them
on Metal4 and Metal5. Two runs on the earlier netlist (99,515 cells) routed the same tree without that rule:

======================================== ================== ================== ==================
Figure, routed and extracted             Rule and layers    Rule only          Neither
======================================== ================== ================== ==================
Hold buffers added at global route       1,078              4,856              5,334
Hold-buffer share of cell area           1.20%              2.63%              2.88%
Clock skew over all sinks                0.575 ns           0.597 ns           0.648 ns
Worst setup slack, slow                  +0.474 ns          +0.490 ns          +0.507 ns
======================================== ================== ================== ==================

Without the layer bound the global router took trunk segments to Metal2 and Metal3, and the macro and flop
arrivals moved apart by up to 0.2 ns, which hold repair then paid for at the macro inputs. The rule stays.

Three further tries were taken back. ``repair_design`` on global routes, meant for the slew and load misses
listed below, made the detailed placement that follows move a sg13g2_buf_1 in the coefficient selects to the west
edge, 0.8 mm from its lane-2 load, and global routing then read -1.72 ns, so the stage stopped at its gate. ``repair_clock_tree`` after global routing evened the register tree but moved
the macros with it (skew 0.600 ns, offsets down to 0.17 ns, setup +0.38 ns). Sizing each macro's clock buffer again
on global-route parasitics made eight macros miss the window, because global routes foretell the routed clock
poorly: bank 1's offsets read 0.29 to 0.36 ns on placement estimates, 0.47 to 0.53 ns on global routes and 0.32 to
0.40 ns extracted.

Result
------

Netlist of the flush fix, 98,903 cells before layout, 13,539 scan flops. Placement has ideal clocks. The clock tree
and global route columns are estimates, and the routed column reads the extracted SPEF at each corner, all with
the functional constraints and ``scan_en`` left free. The global-route hold figure is the worse of the two
corners, and its cell area is that of the routed design, since detailed routing adds no cell.

======================================= ============ ============= ============ ===============
Figure                                  Placed       Clock tree    Global route Routed
======================================= ============ ============= ============ ===============
Worst setup slack, slow                 +0.29        +0.34         +0.11        +0.121
Total negative slack                    0            0             0            0
Worst hold slack, slow / fast           not read     +0.114/-0.003 +0.057       +0.080 / +0.030
Global-route overflow                   0            -             0            0
Router violations                       -            -             -            0
Cell area, fillers aside (um2)          1,855,171    1,938,066     1,945,933    1,945,933
======================================= ============ ============= ============ ===============

The clock report and the hold-buffer report read the routed design with its SPEF:

- insertion 2.114 ns against 3.0 ns,
- skew 0.709 ns over all 13,558 sinks against 0.6 ns (fails),
- macro offsets 0.277 to 0.536 ns, and nine of the 11 macros have some flops outside 0.3 to 0.45 ns (fails),
- 3,944 hold buffers, 30,518 um2 or 1.57% of the cell area, against 2%,
- every clock net drives at most 8 pins, antenna check clean, 128,357 filler cells, no decap cells.

Open
----

- The clock figures pass on placement estimates in the clock tree stage and miss once routed: the register tree
  spreads from 0.14 ns to about 0.33 ns on extracted wires, and the macros move against their flops by up to
  0.1 ns. A post-route step that measures on the extracted design is the next work.
- The routed design breaks 14 slew and load limits: the clock pins of bank 0 (0.73 ns against 0.595 ns, behind
  a sg13g2_buf_2 beside its tap that drives 265 um of wire), two coefficient-select nets into lane 2 (2.73 ns against
  2.51 ns) and eight drivers of those selects (up to 0.42 pF against 0.30 pF). Banks 1, 5 and 7 see 0.40 to
  0.47 ns at their clock pins, within the pin's limit but far from a sharp clock.
- ``check_wiring`` finds four rings of Metal1 wire on signal nets, which ``finish_route`` leaves.
- The sign-off configuration names no DEF or GDS yet, so sign-off's own routing, timing, DRC and LVS checks were
  not run on this layout.
