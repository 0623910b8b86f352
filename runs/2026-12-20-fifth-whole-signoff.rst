Fifth whole sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 8e8133d, with the flow of the run
record Closure trials (placement repair, offsets aimed at the window's middle, hold buffers trimmed in the
ECO) and the supplies fed at the chip's TopMetal2 crossings. Synthesis to GDS took 19 minutes and reproduced
the trial's layout exactly. The sign-off command failed one check::

   FAIL  slack        28 of 30 items passed, 549 s
         fail hold/func/fast_1p32V_m40C: -0.010128 ns (at least 0), s_axis_rec_tdata[0] to u_ingest.beat_data[0]$_DFFE_PP_/D; 26 of 29399 endpoints miss, by 0.1203 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.010246 ns (at least 0), s_axis_rec_tdata[0] to u_ingest.beat_data[0]$_DFFE_PP_/D; 26 of 29399 endpoints miss, by 0.1233 ns in all
   SIGNOFF FAIL maracas_wfr (not signed off): 28 passed; failed: slack

Every other check passed, DRC and LVS included, and so did the project's own checks (clock report, hold
share 1.10%, cell usage, scan shift, reset). The 26 misses are record-stream inputs whose hold chains the
trim had cut to one buffer::

   0.8266 v input external delay          (clock arrival at the reference register)
   0.8684 v input15937/X (sg13g2_buf_1)
   0.9124 v hold26671/X (sg13g2_buf_2)
   0.9643 ^ u_ingest.beat_data[0]$_DFFE_PP_/CLK   (behind a clock gate, 0.14 ns after the reference)
  -0.0101   slack (VIOLATED)

Port budgets count from the register nearest the mean clock arrival, which sign-off measures on its own
extraction, so the ECO's view of these paths is not sign-off's. The trim now leaves chains on port paths
whole.

The ECO stage with that change, timed by ``signoff run --only slack,electrical``, passed with +0.0026 ns of
hold at the fast corner. The thinnest paths were scan shift paths into SCD whose launch and capture sit on
different branches of the tree::

   launch  u_window.fifo[88]   clock 0.797 ns (sign-off)   0.69 ns (ECO's extraction)
   capture u_window.fifo[472]  clock 1.048 ns (sign-off)   0.82 ns (ECO's extraction)
   slack                       +0.0026 ns (sign-off)       +0.116 ns (ECO's extraction)

Sign-off's fast corner read 31 scan shift endpoints under 0.03 ns, against none of the 643 SRAM inputs and
none of the 15,209 other register endpoints. The capture branch's leaf buffer alone took 0.242 ns at sign-off
and 0.14 ns on the ECO's extraction. The trim therefore keeps 0.15 ns on scan shift paths and 0.08 ns on the
others.

Figures of this run (sign-off unless named):

===================================== ============================
Figure                                Fifth whole sign-off
===================================== ============================
Setup, slow / typ / fast              +0.397 / +1.510 / +1.694 ns
Hold, slow / typ / fast               +0.119 / +0.042 / -0.010 ns
Clock insertion, every sink (own)     1.923 ns
Clock skew, every sink (own)          0.511 ns
SRAM offsets (own)                    0.328 to 0.420 ns, narrowest margin 28 ps
Hold-buffer share (own)               1.10% (2,837 buffers)
IR drop, TopMetal2 crossings          0.081% VDD, 0.109% VSS
Power, workload, typical              103.8 mW
===================================== ============================

The figures that this run wrote to runs/signoff.csv were not kept.
