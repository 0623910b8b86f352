First whole sign-off
====================

The sign-off command ran once whole on the routed design of commit 7de82f4
(98,903 synthesized cells, the flush fix in, DEF and GDS from ``make final``), with the kit's extra DRC
rules left out as at a release of over 10,000 cells. It took 29 minutes on 6 cores. The verdict was
SIGNOFF FAIL: 27 checks passed, and slack and electrical failed::

   FAIL  electrical   9 of 19 items passed, 278 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst gen_lane[2].u_lane.filter_coefficient[68]$_DFFE_PP_/D
                3.256 ns (at most 2.507), rebuffer2126/A 3.009 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_coef.lane_coef[260]$_DFF_P_/Q 457.9 fF
                (at most 300), u_coef.lane_coef[263]$_DFF_P_/Q 415.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_hist.gen_bank[0].u_bank.u_ram.u_mem/A_CLK 0.4956 ns
                (at most 0.476)
   FAIL  slack        29 of 30 items passed, 287 s
           fail setup/func/slow_1p08V_125C: -0.14448 ns (at least 0), u_window.lane_phase_w[2]$_DFFE_PP_/Q to
                u_coef.lane_coef[77]$_DFF_P_/D; 3 of 29401 endpoints miss, by 0.2391 ns in all
   PASS  lvs          12 of 12 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1357 s
   SIGNOFF FAIL maracas_wfr (not signed off): 27 passed; failed: slack, electrical

An earlier run on a routing of the same flow before its last changes (about 07:40) had passed slack and
failed electrical on the same nets, and the record check, which needs runs/signoff.csv. This run wrote
that file with ``--record``.

Figures
-------

================================= ================ ===============================================
Figure                            Specification    Whole sign-off
================================= ================ ===============================================
Setup slack, slow / typ / fast    at least 0       -0.144 / +1.445 / +1.659 ns (func)
Hold slack, slow / typ / fast     at least 0       +0.110 / +0.058 / +0.018 ns (func)
Clock latency, registers          at most 3.0 ns   1.98 ns at slow
Clock skew, registers             within 0.6 ns    0.33 ns at slow
Clock slew at typical             at most 150 ps   73 ps
Static IR drop                    within 3%        0.12% (1.4 mV), fed over the TopMetal1 pin shapes
Power, workload                                    104.1 mW at typical
DRC, LVS, router, antennas        none             0, clean, 0, 0
Gate-level bench, mutants         pass             24 of 24 runs, 30 of 30 and 20 of 20 caught
Utilization                       62% at start     69.5% routed
================================= ================ ===============================================

The project's own clock report reads the routed design with the SRAM clock pins among the sinks: 2.114 ns
of insertion, 0.709 ns of skew against 0.6, and 9 of 11 SRAMs with some driving or capturing flops
outside 0.30 to 0.45 ns ahead of their clock pin. The hold-buffer share is 1.57% (3,944 buffers) with
hold met at both corners.

Diagnosis
---------

Both failures sit on the coefficient store's per-lane phase selects. Lanes 2 to 5 sit south of the lower
record buffer while the coefficient store sits in the north-west, so the select registers
``u_coef.lane_coef`` drive wires that cross the buffers, and ``u_window.lane_phase_w`` fans out to eight
16:1 selects of 96 bits. The router's extraction read +0.121 ns on the same path, the sign-off
extraction -0.144 ns. The SRAM clock-pin slew is bank 0's buffer driving 265 um of wire.

Next
----

A post-route ECO on the coefficient-select drivers and bank 0's clock buffer. If that falls short, the
RTL can copy ``lane_phase_w`` per lane and register the coefficient selects again near the lanes, which
the plan's broadcast stage already foresees for far lanes.

Not checked here: the scan shift simulation and the four-state reset simulation, which are not written
yet, and the IR drop with the chip's real feed points.
