Fourth whole sign-off
=====================

After the fixes of the run record Third whole sign-off, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the
ECO stage at commit 2d6b4e7 (the stages before it were unchanged) and ran the sign-off command whole in 41
minutes on 8 cores, with the kit's extra DRC rules left out as at a release of over 10,000 cells::

   PASS  electrical   19 of 19 items passed, 660 s
   PASS  slack        30 of 30 items passed, 671 s
   PASS  clocks       13 of 13 items passed, 1122 s
   PASS  lvs          12 of 12 items passed, 2335 s
   PASS  drc          3 of 3 items passed, 2476 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maracas_wfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same ECO stage and passed::

   PASS skew: 0.562 ns over 13559 sinks, u_coef.u_coef_ram.u_mem/A_CLK to u_coef.weight[64]$_DFF_P_/CLK, limit 0.60 ns
   PASS share: 4886 buffers, 37968 um2 of 1967996 um2 of cells, 1.93%, limit 2.0%
   PASS scan shift: 8 chains, 3514 shifts
   PASS reset: no control output unknown over 2816 core cycles after release
   signoff: the sign-off command and the own checks passed

The commits after 2d6b4e7 up to the one that records this run change only the placed-slack check and its
pending row, documents and records, none of which enters the layout.

=================================== ================ ========================= =========================
Figure                              Specification    Second whole sign-off     Fourth whole sign-off
=================================== ================ ========================= =========================
Setup slack, slow / typ / fast      at least 0       +0.129 / +1.445 / +1.659  +0.481 / +1.523 / +1.702
Hold slack, slow / typ / fast       at least 0       +0.182 / +0.108 / +0.057  +0.155 / +0.074 / +0.029
Hold slack, shift, fast             at least 0       +0.044                    +0.029
Clock insertion, every sink         at most 3.0 ns   2.113 ns                  1.969 ns
Clock skew, every sink              within 0.6 ns    0.652 ns                  0.562 ns
SRAMs 0.30 to 0.45 ns early         all 11           5 of 11                   11 (0.312 to 0.443 ns)
Clock latency, registers (sign-off)                  1.98 ns                   1.86 ns
Clock skew, registers (sign-off)                     0.33 ns                   0.32 ns
Hold-buffer share                   under 2%         1.63%                     1.93%
Static IR drop                      within 3%        0.12%                     0.10% (1.2 mV)
Power, workload, typical                             104.1 mW                  103.4 mW
DRC, LVS, router, antennas          clean            clean                     clean
Cell area (um2)                                      1,949,727                 1,967,996
=================================== ================ ========================= =========================

The sign-off figures are in runs/signoff.csv, which this run wrote. The next run without ``--record`` compares
against them.

Not checked
-----------

- The kit's extra DRC rules and its density rules were not run.
- The IR drop is fed over every TopMetal1 pin shape, which is optimistic until the chip's feed points are
  known.
- The SRAM offsets and the skew over every sink are read on the router's extraction; sign-off does not
  measure them. The narrowest offset margin is 12 ps.
- The hold-buffer share rose from 1.63% to 1.93% with the new tree, close to the 2% limit.
