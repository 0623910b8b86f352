Clock tree on extraction estimates
==================================

The second whole sign-off passed, but the project's clock report missed on the routed design: skew over
every sink 0.652 ns against 0.6 ns, and 6 of 11 SRAMs with flops outside 0.30 to 0.45 ns. We rebuilt the
register tree and extended the ECO's clock sizing. Every run below starts from the same placement of the
frozen RTL (98,615 cells), and every figure is the project's clock report on the ECO stage at slow, with the
router's extraction.

Cause
-----

Tracing one late and one early flop through the tree, stage by stage, in the clock tree stage and in the
routed design showed where the spread came from::

   gen_lane[0].u_lane.high_part[22]   clock tree stage 2.002 ns   routed 1.742 ns
   u_span.point_store[7][42]          clock tree stage 2.109 ns   routed 2.113 ns
   clknet_3_2_0_clk (trunk, 1015 um)  wire 0.080 ns estimated    0.023 ns extracted

- The tree builder prices wires by the flow's wire values, which know neither the trunk's Metal4 and Metal5
  nor its double width. Long trunk branches (lanes 0 and 1 in the north, banks 5 and 7) read up to 0.29 ns
  slower than extraction, so the builder made the short branches late to match. Once routed, the registers
  spread from 1.74 to 2.11 ns. With the extraction rules read first, the estimate of the same flops came
  within 0.02 to 0.1 ns of the routed figure.
- The builder grouped the DOUT capture flops along an SRAM's pin row into leaf nets of 1.6 mm. The far
  flops of such a leaf came 0.25 ns after the near ones, wider than the 0.15 ns window.
- The ECO sized only the macros' own clock buffers. A macro whose flops spread by 0.13 to 0.18 ns cannot
  be moved into the window as a whole.

Fix
---

- The clock tree stage reads the extraction rules before the tree is built and the macros are hung, and goes
  back to the flow's estimates for repair.
- Leaf clusters span 150 um at most.
- The ECO also sizes the leaf buffers of flops outside their window (or the leaf's driver where the leaf is
  at the end of the size range), kept only where every register below stays inside the tree's spread. The
  score counts every flop outside the window, and sizing repeats on each new extraction, three rounds at most.
- The first run with the new estimates stopped at the global-route gate (-4.85 ns): after hold repair, the
  incremental global route led a coefficient net from the store to lane 2 round the record buffers, about
  4 mm of wire. The routing stage now repairs setup again on the new routes, up to three times. That took
  two rounds here (-4.85, then -6.55 on another net, then +0.262 ns).

Results
-------

============================================ ========= =========== =========== ============ =============
Run                                          Skew (ns) Insertion   SRAMs in    Setup slow   Hold slow /
                                                       (ns)        window      (router, ns) fast (ns)
============================================ ========= =========== =========== ============ =============
before (second whole sign-off's flow)        0.652     2.113       5 of 11     +0.455       +0.169 / +0.063
extraction rules at the tree                 0.591     2.029       6 of 11     +0.484       +0.164 / +0.065
  and the ECO's leaf sizing                                        9 of 11     +0.507       +0.167 / +0.064
rules, clusters of 150 um                    0.574     1.981       10 of 11    +0.543       +0.158 / +0.063
rules, clusters of 150 um, tree skew 0.10    0.619     2.148       8 of 11     +0.506       +0.163 / +0.070
rules, clusters of 150 um, ECO with parent   0.574     1.981       11 of 11    +0.543       +0.158 / +0.063
buffers and repeated sizing
============================================ ========= =========== =========== ============ =============

The last row is the flow now committed. Its SRAM offsets run from 0.300 to 0.442 ns. The cell area after
the ECO is 1,967,747 um2 against 1,949,085 um2 with the rules alone, for 7,276 clock nets against 5,432.
A tighter tree bound (0.10 ns) made the tree deeper and later and was not kept.

Not checked
-----------

- Bank 7's earliest flop sits at 0.300 ns, on the window's edge, so another router or extractor could read
  it outside. Sign-off does not measure the offsets.
- Each change was run once, at 4 and 8 threads, from one placement. No other placement was tried.
