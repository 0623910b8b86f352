Second whole sign-off
=====================

After the ECO stage (run record ECO on the routed design) the sign-off command ran whole again, on the DEF and
GDS of ``make eco`` at commit 3f0f255, with the kit's extra DRC rules left out as at a release of over 10,000
cells. It took 23 minutes on 8 cores and gave::

   PASS  electrical   19 of 19 items passed, 283 s
   PASS  slack        30 of 30 items passed, 286 s
   PASS  lvs          12 of 12 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1375 s
   SIGNOFF PASS maracas_wfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the run's figures to runs/signoff.csv.

================================= ================ ========================= =========================
Figure                            Specification    First whole sign-off      Second, after the ECO
================================= ================ ========================= =========================
Setup slack, slow / typ / fast    at least 0       -0.144 / +1.445 / +1.659  +0.129 / +1.445 / +1.659
Hold slack, slow / typ / fast     at least 0       +0.110 / +0.058 / +0.018  +0.182 / +0.108 / +0.057
Hold slack, shift, fast           at least 0       not read                  +0.044
Slew and load misses              none             19 and 22 at slow         none
Clock latency, registers          at most 3.0 ns   1.98 ns                   1.98 ns
Clock skew, registers             within 0.6 ns    0.33 ns                   0.33 ns
Static IR drop                    within 3%        0.12%                     0.12% (1.4 mV)
Power, workload, typical                           104.1 mW                  104.1 mW
DRC, LVS, router, antennas        clean            clean                     clean
Cell area (um2)                                    1,945,933                 1,949,727
================================= ================ ========================= =========================

The design is still not signed off, because the project's own checks do not all pass. The clock report
over every sink, SRAM clock pins included, reads 2.113 ns of insertion and 0.652 ns of skew against 0.6, and
6 of 11 SRAMs have flops outside 0.30 to 0.45 ns ahead of their clock pin. The hold-buffer share passes at
1.63% with hold met at slow and fast. The scan shift simulation and the four-state reset simulation are not
written yet. The IR drop is fed over every TopMetal1 pin shape and is optimistic until the chip's feed points
are known. The kit's extra DRC rules and its density rules were not run.
