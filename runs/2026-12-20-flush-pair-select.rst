Flush pair select
=================

Placement of the RTL with the finished window reader and the lane multiply over two stages (98,746 cells)
missed the clock for the first time. The floorplan, regions and settings were those of the run record
Bank channels in the timing-driven placement. Three endpoints failed, all in the flush::

   u_flush.word[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    7.05    7.59   -0.54 (VIOLATED)
   u_flush.word[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)   7.01    7.20   -0.19 (VIOLATED)
   u_flush.word[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)   6.98    7.06   -0.08 (VIOLATED)

The worst path started at the two-bit pair select register of the flush and spent 4.3 ns in its fan-out
tree before the selection gates, then 1.27 ns on the long wire into ``word``::

   0.65    0.65 v u_flush.pair_3[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.63    1.27 ^ _091254_/Y (sg13g2_nor2_1)
   ...     4.99 ^ rebuffer13070/Y (sg13g2_inv_1)       ten buffers and inverters of the select
   0.46    5.44 v _111551_/Y (sg13g2_nand2_2)
   0.77    6.21 v _134914_/X (sg13g2_and4_2)
   1.27    7.48 ^ _134915_/Y (sg13g2_inv_1)

Diagnosis
---------

The flush chose one of four bank pairs with a 4:1 selection of all 64 bits in the 120 um strip at the
array's east edge. The select drove every bit, and every data wire came from the banks' read-data flops
across the 1400 x 1290 um array, so the select's fan-out tree and the wires added up in one cycle. The
earlier placements passed with 0.4 ns to spare only because the flush strip then held the selection
closer to the west column.

Fix
---

Only the pair that a flush cycle reads holds flush data, so the selection needs no select at the strip.
Each bank carries a flag down its pipeline beside the read and gates its read-data flops with it, after
the capture flops, and the flush ORs the eight banks (even banks in the low half of the word, odd ones
in the high half). A register stage at the strip would have cost 256 capture flops and a seventh buffer
entry and would still have kept the select. The masked OR costs 18 flops.

============================= ========================= =========================
Figure                        Pair select at the strip  Masked at the banks
============================= ========================= =========================
Cells                         98,746                    98,903
Registers                     13,521                    13,539
Worst setup slack             -0.54 ns                  +0.29 ns
Total negative slack          -0.81 ns                  0
Worst ``word`` endpoint       -0.54 ns                  +1.60 ns
Global placement overflow     0.0943                    0.0945
============================= ========================= =========================

The worst endpoint is now ``u_hist.flushing`` (+0.29 ns), whose path from ``u_hist.input_kind`` crosses
about 2.1 mm, followed by the banks' DOUT paths (+0.31 ns). The bench and its mutants passed on the new
RTL. Equivalence, the clock tree and routing were not run for this record.
