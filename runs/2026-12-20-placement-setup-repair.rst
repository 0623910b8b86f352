Setup repair at placement
=========================

Placement of the frozen RTL reads -0.04 ns of setup with ideal clocks on one endpoint, which CI's placed-slack
gate of 0 refuses, so it stands in signoff/pending. The path runs from u_hist.held_tile[2] through the tile
compare to the histogram's flush request, whose sg13g2_nor2_1 drives the request's many loads (2.12 ns)::

   2.12    6.63 ^ _142504_/Y (sg13g2_nor2_1)
   0.65    7.28 ^ _157755_/X (sg13g2_mux2_2)
   0.00    7.28 ^ u_hist.holds_data$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
          -0.04   slack (VIOLATED)

The placement stage runs repair_design only; setup is first repaired after the clock tree. One run added
repair_timing -setup at the end of placement and went on to the ECO stage from there, with every later stage
unchanged.

================================== ======================== ========================
Figure                             Flow as committed        Setup repaired at placement
================================== ======================== ========================
Placed setup, ideal clocks         -0.04 ns                 +0.31 ns
Setup after the ECO (router)       +0.537 ns                +0.518 ns
Hold after the ECO, slow / fast    +0.173 / +0.063 ns       +0.175 / +0.072 ns
Clock insertion, every sink        1.969 ns                 2.197 ns
Clock skew, every sink             0.562 ns                 0.579 ns
SRAMs 0.30 to 0.45 ns early        11 of 11                 10 of 11
Hold-buffer share                  1.93%                    1.95%
================================== ======================== ========================

The new placement led to another tree, in which bank 5's flops spread over 0.17 ns (0.265 to 0.436 ns from
its clock pin), more than the window, and the ECO's sizing left 5 of them early. A second ECO on the same
routed design, which also offered the driver of every such leaf for sizing, brought bank 5 to 0.287 ns but
left one net over its limit at sign-off's load after both limit rounds. The change was not kept: the
routed design meets timing at every corner either way, and the flow as committed passes every check of
sign-off and of the project's own. The placed-slack row stays open.
