Clock tree and early macro clocks
=================================

The clock tree stage starts from the placed design of the run record Bank channels in the timing-driven
placement (99,515 cells, 13,695 scan flops, 1,733 clock gates, 11 SRAMs). Two things were decided on it: how the
tree builder spaces its buffers, and how the SRAM clock pins are hung on the tree so that each macro is clocked
0.3 to 0.45 ns ahead of its own flops. Every figure is the slow corner on placement estimates, late arrivals,
with 5% derate.

Buffer distance
---------------

The first tree, built with a buffer distance of 160 um, missed the 3.0 ns insertion limit by 0.75 ns. Every path
from the pin to a register ran through 42 to 46 cells, in pairs of inverters about 0.07 ns apart::

   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
   [INFO CTS-0102]  Path depth 42 - 46
   [INFO CTS-0901]  Latency 3614.3 - 3750.9 ps, skew 136.6 ps, largest slew at a register 86.9 ps

The builder inserts a level of cells at each distance step along every branch, so the distance sets the depth.
Buffers in place of inverters did not help: each stage costs as much as two inverters. Each run below built the
tree from the same placement with 8 sinks a cluster and a skew bound of 0.15 ns.

=============================== ============ ========== ================== =========== ============
Cells                           Distance     Depth      Latency (ns)       Tree skew   Tree cells
=============================== ============ ========== ================== =========== ============
buffers and inverters           160 um       42 to 46   3.61 to 3.75       0.137       5,647
buffers only                    160 um       37 to 40   5.02 to 5.15       0.130       4,400
buffers only                    300 um       26 to 29   3.57 to 3.69       0.114       3,706
buffers and inverters           600 um       12 to 15   2.09 to 2.22       0.136       3,831
buffers and inverters           none given   9 to 11    1.73 to 1.85       0.127       3,889
=============================== ============ ========== ================== =========== ============

The flow gives the root a buf_16 and no distance, and leaves the spacing to the builder. That leaves 1.0 ns of
the 3.0 ns limit for routing and for the early macro clocks.

Macro clock pins
----------------

The macro clock pins come off the clock net before the tree is built. Afterwards each macro gets a buffer of its
own, fed from a tree net (a tap) with a load to spare. A first version placed the buffer beside the macro and took
the tap whose estimated arrival came nearest the goal. It landed every macro's mean offset in the window, but five
macros kept some flops outside it::

   FAIL offset: u_hist.gen_bank[4].u_bank.u_ram.u_mem at 1.486 ns, 84 flops, offset 0.341 to 0.559 ns, mean 0.408 ns, 8 outside
   FAIL offset: u_hist.gen_bank[6].u_bank.u_ram.u_mem at 1.522 ns, 84 flops, offset 0.322 to 0.526 ns, mean 0.364 ns, 7 outside

Bank 4's tap was a sg13g2_buf_1 with one load, on the branch that also clocks eight of bank 4's own write-data
flops. The new buffer and its wire made that branch 0.15 ns later, so the macro's flops spread over 0.22 ns, more
than the 0.15 ns window. Moving the buffer beside the tap's driver cured those two banks but made three other macros
late, because a sg13g2_buf_2 then drove up to 400 um of wire. The stage now tries both places for each tap,
measures the macro and all of its flops after each trial, corrects the next estimate by the errors seen, and stops
once every flop lies within 0.31 to 0.44 ns. All 11 macros landed there within 31 rounds, in 20 s.

Result
------

The same tree with the macros left on the clock net, balanced with the flops, is the reference. Both runs then
went through setup and hold repair at both corners and detailed placement.

====================================== ========================= =========================
Figure                                 Macros balanced           Macros 0.3 to 0.45 early
====================================== ========================= =========================
Insertion delay                        2.041 ns                  1.965 ns
Skew over all 13,714 sinks             0.191 ns                  0.453 ns
Macro offsets, every flop              -0.098 to 0.137 ns        0.303 to 0.438 ns
Hold buffers                           4,160                     1,998
Hold-buffer area, share of cells       33,719 um2, 1.72%         15,368 um2, 0.79%
Worst hold slack, slow / fast          +0.146 / +0.041 ns        +0.108 / +0.018 ns
Worst setup slack after repair         +0.14 ns                  +0.48 ns
Cell area                              1,965,320 um2             1,946,819 um2
====================================== ========================= =========================

The early macro clocks halve the hold buffering, as the plan expected, and the read paths gain the offset, so
setup improves by 0.34 ns. The skew rises to 0.45 ns because the macros are now the earliest sinks. Every clock
net drives at most 8 pins.

Netlist of the flush fix
------------------------

The same stage on the netlist of the flush fix (98,903 cells, 13,539 scan flops) gives a tree of 10 to 13 levels
and 1.88 to 2.02 ns. The tap search left six macros outside the inner bounds, and a last step now tries each size
of a missing macro's buffer, one macro at a time, since neighbouring macros share taps. The sizes step the
arrival by up to 0.15 ns, which is coarse against a window of 0.15 ns less the flops' own spread of 0.05 to
0.13 ns, so four macros still miss::

   FAIL offset: u_hist.gen_bank[5].u_bank.u_ram.u_mem at 1.756 ns, 84 flops, offset 0.258 to 0.367 ns, mean 0.322 ns, 24 outside
   FAIL offset: u_hist.gen_bank[0].u_bank.u_ram.u_mem at 1.667 ns, 84 flops, offset 0.335 to 0.464 ns, mean 0.401 ns, 12 outside

============================================= ==========================
Figure, clock tree stage, placement estimates Netlist of the flush fix
============================================= ==========================
Insertion delay                               2.144 ns
Skew over all 13,558 sinks                    0.477 ns
Macros with every flop 0.30 to 0.45 ns late   7 of 11
Macro offsets, every flop                     0.258 to 0.464 ns
Hold buffers, share of cells                  2,991, 1.21%
Worst hold slack, slow / fast                 +0.114 / -0.003 ns
Worst setup slack after repair                +0.34 ns
============================================= ==========================

A buffer beside its tap drives up to 400 um of wire to the macro. Where sizing chose a sg13g2_buf_1 there, the
routed clock edge at the SRAM reached 0.73 ns (bank 0), over the pin's 0.595 ns limit. A try that set a
sg13g2_buf_8 beside every tap and judged the slew too was taken back: the stage itself ran, but its placement gave
one lane input a 0.8 mm wire behind a sg13g2_buf_1, and global routing then read -1.75 ns of setup slack, so the
routing stage stopped at its gate.

Not checked
-----------

- The figures rest on placement estimates. The same scripts read the routed design with its extracted
  parasitics (run record Routing and finish), where the offsets and the skew miss.
- The 0.15 ns skew bound and the 10 ps margin inside the offset window were not varied.
