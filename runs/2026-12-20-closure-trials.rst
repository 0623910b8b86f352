Closure trials: placed slack, SRAM offsets and hold buffers
===========================================================

These trials ran from the committed floorplan and grid of the frozen RTL in scratch result folders, each
stage with the thread counts of the flow. They decided the flow of the fifth whole sign-off.

Hold buffers by class
---------------------

``make hold-classes`` on the ECO stage of the fourth whole sign-off (layout of commit 2d6b4e7), functional
mode. The shift mode gives the same rows except the ports (313 endpoints, worst +0.214 / +0.071 ns)::

   class                                         buffers   area_um2     ends   slow_ns   fast_ns
   port                                              522       4561      286     0.255      0.08
   register                                          373       2972    15065     0.382      0.12
   scan shift                                        808       6216    13532     0.305     0.088
   shared                                            244       1882        0         -         -
   sram u_coef.u_coef_ram.u_mem                      374       2769       59     0.237       0.1
   sram u_hist.gen_bank[0].u_bank.u_ram.u_mem        367       2945       54     0.287     0.134
   ...                                               (eight more SRAMs, 118 to 385 buffers each)
   sram u_ingest.u_buf1.u_mem                        118        876       76     0.197     0.086

The SRAM inputs hold 2,939 of the 4,886 buffers. Their hold requirement is about 1.0 ns at slow and 0.4 ns at
fast with sharp data edges, and the early SRAM clock covers only part of it, so each input needs about four
``sg13g2_buf_1``. The repair gave more. On bank 3's ``B_DIN[5]``, the tree stage's repair, run again from no
hold buffers on the same database, missed by 0.10 ns at fast and 0.29 ns at slow, and put in seven buffers::

   before repair   fast -0.10 ns   slow -0.29 ns   (0 buffers)
   after repair    fast +0.18 ns   slow +0.40 ns   (7 buffers, 0.04 ns each at fast, 0.10 ns at slow)

Four buffers would have met both corners with 0.05 ns in hand. On the routed design the same input kept
+0.28 ns at fast and +0.66 ns at slow, and 370 of the 604 data, address and mask inputs held more than
0.14 ns at both corners. From scratch the repair put in 2,886 buffers, and as many with ``-hold_beyond 0``
(2,886) or ``-hold_missed_only`` (2,882).

Trial 1: setup repair held back at the tree and at global route (not kept)
--------------------------------------------------------------------------

The tree stage's full setup repair resized 1,675 cells and removed 2,687 buffers on paths that met, and the
hold repair after it found 664 endpoints where the one inside the setup repair had found 24. A trial ran
setup repair at the tree and at global route only where a path failed, and then with ``-few_cells``. The
tree stage then found 862 endpoints missing hold and put in 3,164 buffers, more than before, and global
routing read -3.57 ns on a coefficient path that the full repair had buffered. The count was not caused by
the setup repair, and the change was dropped.

Trial 2: placement repair, offsets aimed at the middle, hold buffers trimmed (kept)
-----------------------------------------------------------------------------------

- Placement runs ``repair_timing -setup -few_cells`` after legalization: two cells resized, placed setup
  -0.04 ns to +0.31 ns with ideal clocks. Before legalization the same call left the path failing, and a
  full repair resized 1,525 cells.
- The tap search and the ECO's sizing count a flop as missing 35 ps inside the window (0.335 to 0.415 ns)
  and aim at 0.375 ns. The ECO also sizes the buffer that drives an outlying leaf: a leaf's own sizes moved
  its flops by at most 30 ps and not monotonically, its parent by another 45 ps.
- The ECO cuts each chain of hold buffers from its driver's end as far as the worst path through it keeps
  0.08 ns at slow and fast on its extraction, then repairs hold at 0.03 ns.

The new placement led to another tree, whose stages put in 7,804 hold buffers before the ECO. The ECO took
out 5,759 of them and put back 243, and its later rounds brought every SRAM inside the window:

========================================== ========================= =========================
Figure (router's extraction)               Fourth whole sign-off     Trial 2, ECO stage
========================================== ========================= =========================
Placed setup, ideal clocks                 -0.04 ns                  +0.31 ns
Hold buffers                               4,886                     2,836
Setup, slow                                +0.537 ns                 +0.534 ns
Hold, slow / fast                          +0.173 / +0.063 ns        +0.135 / +0.070 ns
SRAM offsets, all 11                       0.312 to 0.443 ns         0.328 to 0.420 ns
Narrowest margin inside the window         12 ps (bank 5)            28 ps (bank 4)
========================================== ========================= =========================

Bank 4 stays 2 ps short of 30 ps. Its two earliest leaves (0.328 and 0.333 ns) each drive eight flops from
a ``sg13g2_buf_2``. The next smaller size moves them 57 ps later but gives a 0.213 ns clock edge, over the
0.2 ns guard that keeps sign-off's 0.15 ns at typical, and their parent, a ``sg13g2_buf_8``, also drives six
other leaves. Two more sizing rounds changed nothing there.

Not checked here
----------------

These figures are the router's extraction. The fifth whole sign-off rebuilt the same flow from a clean
checkout and gives the sign-off figures.
