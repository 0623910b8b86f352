ECO on the routed design
========================

On the routed design of the run record Routing and finish, sign-off found slew and load misses at every
corner and a setup miss of 0.144 ns at slow (run record First whole sign-off), and the project's clock report
found the skew and most macro offsets outside their bounds. We closed the sign-off misses on the routed
database by a stage of its own, ``make eco``, which reads 6_final and writes 7_eco (database, DEF, netlist,
SPEF and merged GDS). The stages before it are unchanged.

Cause
-----

Sign-off's own report of 6_final, slow corner, listed 19 slew and 22 load misses. Three kinds stood out::

   u_coef.lane_coef[260]$_DFF_P_/Q       300.000000  457.886383 -157.886368 (VIOLATED)
   rebuffer3723/X                        300.000000  409.017334 -109.017311 (VIOLATED)
   gen_lane[2].u_lane.filter_coefficient[68]$_DFFE_PP_/D    2.507400    3.256239   -0.748839 (VIOLATED)
   u_hist.input_flush$_DFFE_PP_/RESET_B    2.507400    2.984933   -0.477533 (VIOLATED)
   u_hist.gen_bank[0].u_bank.u_ram.u_mem/A_CLK    0.595200    0.818500   -0.223300 (VIOLATED)

- The coefficient store sits at the north edge (y 1,270 to 1,800 um) and the lanes at the south (y 100 to
  600 um). Each lane's coefficient bit is a single net of 700 um or more, driven by the store's flop (a
  sg13g2_sdfrbpq_1 or _2) or by a sg13g2_buf_1 or _2 that repair had put beside the store.
- Some reset pins that are tied inactive hang on a chain of inverters from one sg13g2_tiehi. The last
  sg13g2_inv_1 of one chain drove 0.43 pF. The router's timing sees a constant there and reports no slew,
  but sign-off does.
- Bank 0's SRAM clock buffer, a sg13g2_buf_2, stands beside its tap and drives 265 um of wire to the pins.

Sign-off extracts about 9% more load and reads slews up to 20% higher than the router's extraction, so the
router's own limit check listed only 5 slew and 9 load misses.

Fix
---

The ECO runs two rounds on the routed database. Each round locks every placed cell, so that legalization
moves only the new and resized cells, takes the wires off the nets of every changed cell, and routes those
nets again incrementally. Each round ends with a fresh extraction, on which the next one measures.

1. A sg13g2_buf_4 is put beside the clock pins of each SRAM whose edge exceeds 0.5 ns, or whose clock
   buffer is already a sg13g2_buf_1 and runs more than 30 ps early against its flops (bank 0 and bank 7).
   Then ``repair_design`` with 30% margins on slew and load buffers 105 nets.
2. On the extracted wires, each SRAM clock buffer tries every size from sg13g2_buf_1 to sg13g2_buf_16 and keeps
   the one that scores best over all eleven macros, since a buffer's input load moves the macros that share
   its tap. Setup repair aims for 0.3 ns and leaves the clock tree alone. It takes the 6 endpoints under that
   margin, the lane phase selects, with 167 buffers. Hold repair (margin 0.03 ns) adds 174 buffers at the
   inputs of the macros that became later, and a second ``repair_design`` buffers 30 more nets whose new
   wires came out longer than estimated.

The stage takes about 80 s, with detailed routing on 8 threads. Its first version had no setup repair.
Sign-off then passed electrical and clocks on it, but read the lane phase select path at -0.114 ns (from
-0.144 ns), while the router's extraction read +0.149 ns.

Clock tree
----------

Sizing the SRAM clock buffers on extracted wires brought five macros inside the window, against two before.
The other six cannot fit by moving the macro alone: their own flops spread over 0.15 to 0.18 ns, against a
window of 0.15 ns. Sizing the leaf buffers of those flops as well was tried and taken back. Judged for one
macro at a time it brought bank 2 inside and pushed bank 5 out, and judged for all the macros together it
changed nothing.

The skew is set by the earliest SRAM and the latest flop. Bank 5, now the earliest sink at 1.461 ns, is
clocked through a sg13g2_buf_1, the smallest size, and its own flops start at 1.75 ns. The latest flop
(u_span.point_store[7][42], behind a clock gate with sg13g2_buf_1 leaves) arrives at 2.11 ns. With bank 5
0.30 ns ahead of its flops, the skew cannot come under 0.66 ns. Closing it needs the 1,100 flops later than
2.05 ns brought forward by about 50 ps, which is a new register tree rather than an ECO.

Result
------

Sign-off ran ``--only electrical,slack,clocks`` on 7_eco, and the project's clock and hold-buffer reports read
its SPEF. The before column is the whole sign-off of 6_final and the clock report of the run record Routing and
finish. Timing is the functional mode.

======================================= ======================== ========================
Figure                                  6_final                  7_eco
======================================= ======================== ========================
Slew misses, slow / typ / fast          19 / 2 / 0               0 / 0 / 0
Load misses, slow / typ / fast          22 / 9 / 3               0 / 0 / 0
Worst slew at an SRAM clock pin, slow   0.819 ns (bank 0)        0.505 ns (bank 5)
Worst load, slow                        458 fF                   291 fF (max_cap27251)
Setup slack, slow / typ / fast          -0.144 / +1.445 / +1.659 +0.129 / +1.445 / +1.659 ns
Hold slack, slow / typ / fast           +0.110 / +0.058 / +0.018 +0.182 / +0.108 / +0.057 ns
Hold slack in shift, fast               not read                 +0.044 ns
Sign-off clocks                         pass                     pass
Router violations, antennas             0, 0                     0, 0
Clock insertion                         2.114 ns                 2.113 ns
Skew over every sink                    0.709 ns                 0.652 ns
SRAMs with every flop 0.30 to 0.45 ns   2 of 11                  5 of 11
Macro offsets, every flop               0.277 to 0.536 ns        0.285 to 0.515 ns
Hold buffers, share of cell area        3,944, 1.57%             4,118, 1.63%
Cell area, fillers aside                1,945,933 um2            1,949,727 um2
======================================= ======================== ========================

The router's own extraction reads setup +0.455 ns at slow and hold +0.169 / +0.063 ns after the ECO.
Electrical and slack now fail only on their pending rows, which no longer cover a miss.

Not checked
-----------

- The worst load, 291 fF against 300 fF, is on a buffer that the second repair placed by estimate, and
  sign-off read it 36% above the router's extraction. A third round would leave more margin there.
- Skew and six macro offsets still miss, for the reasons above.
- Some tie-high chains of inverters still feed reset pins. The router's timing sees no slew on them, so
  only sign-off can judge them.
- The ECO stage was not put through DRC, LVS, antenna or equivalence checks of sign-off, nor through the
  strict antenna deck. The router reports no violation and no antenna fault, and two Metal1 rings of wire
  that ``finish_route`` leaves.
