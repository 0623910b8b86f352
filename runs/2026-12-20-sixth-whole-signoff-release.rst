Sixth whole sign-off and release 1.0
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 3637342 into an empty build
folder. Synthesis to the ECO's GDS took 17 minutes, the sign-off command 40 minutes on 8 cores, and the
project's own checks followed on the same routed design; 58 minutes in all, beside a CI run of the same
commit::

   PASS  slack        30 of 30 items passed, 631 s
   PASS  ir           2 of 2 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  faults       1 of 1 items passed, 30 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maracas_wfr: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff run signoff/maracas_wfr.toml --release``, 46 minutes, same build::

   PASS  slack        30 of 30 items passed, 493 s
   PASS  drc          3 of 3 items passed, 2683 s
   PASS  faults       1 of 1 items passed, 62 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maracas_wfr: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks after the whole run::

   PASS share: 3856 buffers, 29168 um2 of 1952302 um2 of cells, 1.49%, limit 2.0%
   PASS skew: 0.511 ns over 13559 sinks, u_coef.u_coef_ram.u_mem/A_CLK to u_window.fifo[307]$_DFFE_PP_/CLK, limit 0.60 ns
   PASS: no removed cell in 44 cell types
   PASS scan shift: 8 chains, 3514 shifts
   PASS reset: no control output unknown over 2816 core cycles after release
   signoff: the sign-off command and the own checks passed

``signoff/pending`` was empty. ``signoff run signoff/maracas_wfr.toml --only power,ir -D feed=ends`` on the same
build fed each TopMetal1 strap at its two ends only, as the bound::

   PASS  ir           2 of 2 items passed
         drop/VDD: 0.405 % (at most 3), 4.86 mV at _103123_ (1204.17, 1126.72)
         drop/VSS: 0.38242 % (at most 3), 4.59 mV at _098336_ (822.685, 737.312)

At the chip's crossings the same workload gave 0.081% (0.97 mV) on VDD and 0.109% (1.30 mV) on VSS. The layout is the one of the run record Fifth whole sign-off with the ECO's
trim of the last commit (port chains whole, 0.15 ns kept on scan shift paths).

``make views`` on the same build wrote the hand-off views, and the chip-facing constraints give the mean clock
arrivals of the integration notes. CI ran ``make views views-check views-check-test`` on its own build of the
same commit and passed.

Before and after
----------------

=================================== ================ ============================ ============================
Figure                              Specification    Fourth whole sign-off        This run
=================================== ================ ============================ ============================
Placed setup, ideal clocks          0 in CI          -0.04 ns (pending)           +0.31 ns
Setup slack, slow / typ / fast      at least 0       +0.481 / +1.523 / +1.702     +0.396 / +1.510 / +1.694
Hold slack, slow / typ / fast       at least 0       +0.155 / +0.074 / +0.029     +0.172 / +0.112 / +0.045
Hold slack, shift, slow / fast      at least 0       +0.155 / +0.029              +0.172 / +0.045
Clock insertion, every sink         at most 3.0 ns   1.969 ns                     1.923 ns
Clock skew, every sink              within 0.6 ns    0.562 ns                     0.511 ns
SRAM offsets, all 11                0.30 to 0.45 ns  0.312 to 0.443 ns            0.329 to 0.420 ns
Narrowest SRAM margin (routed)      30 ps aimed at   12 ps (bank 5)               29 ps (bank 4)
Clock latency, registers (sign-off)                  1.86 ns                      1.86 ns
Clock skew, registers (sign-off)                     0.32 ns                      0.37 ns
Hold buffers, share                 under 2%         4,886, 1.93%                 3,856, 1.49%
Static IR drop, worst rail          within 3%        0.10% (all TopMetal1 pins)   0.109% (TopMetal2 crossings)
Static IR drop, strap ends only                                                   0.405% (bound)
Power, workload, typical                             103.4 mW                     103.8 mW
Cell area (um2)                                      1,967,996                    1,952,302
DRC, LVS, router, antennas          clean            clean                        clean
=================================== ================ ============================ ============================

SRAM offsets
------------

Margins inside the 0.30 to 0.45 ns window, low side and high side, in ns. The tree stage measured them on the
extraction-rule estimates of the placement, before its own repair; the ECO stage's clock report on the
router's extraction.

=================================== ===================== =====================
Macro                               Tree stage            Routed, ECO stage
=================================== ===================== =====================
u_coef.u_coef_ram                   0.090 / 0.043         0.056 / 0.046
u_hist.gen_bank[0]                  0.061 / 0.040         0.035 / 0.030
u_hist.gen_bank[1]                  0.032 / 0.044         0.042 / 0.052
u_hist.gen_bank[2]                  0.076 / 0.029         0.078 / 0.032
u_hist.gen_bank[3]                  0.031 / 0.033         0.054 / 0.047
u_hist.gen_bank[4]                  0.070 / 0.043         0.029 / 0.037
u_hist.gen_bank[5]                  0.018 / 0.078         0.050 / 0.033
u_hist.gen_bank[6]                  0.045 / 0.037         0.032 / 0.038
u_hist.gen_bank[7]                  0.028 / 0.063         0.034 / 0.030
u_ingest.u_buf0                     0.059 / 0.046         0.031 / 0.037
u_ingest.u_buf1                     0.050 / 0.050         0.057 / 0.037
=================================== ===================== =====================

Bank 4 ends 29 ps inside the window on its low side, 1 ps short of the 30 ps aimed at, for the reason given
in the run record Closure trials: its two earliest leaves cannot take the next smaller buffer within the
clock-edge guard.

Hold buffers by class
---------------------

``make hold-classes`` on this run's ECO stage, functional mode, with each class's worst hold slack on the
router's extraction. The shift mode gives the same rows except the ports (235 endpoints, +0.205 / +0.063 ns)::

   class                                         buffers   area_um2     ends   slow_ns   fast_ns
   port                                              748       5701      246     0.191     0.039
   register                                           40        292    15105     0.324     0.114
   scan shift                                        505       3794    13532     0.308     0.097
   shared                                            190       1475        0         -         -
   sram u_coef.u_coef_ram.u_mem                      328       2489       59     0.200     0.079
   sram u_hist.gen_bank[0].u_bank.u_ram.u_mem        209       1577       54     0.167     0.083
   sram u_hist.gen_bank[1].u_bank.u_ram.u_mem        215       1597       54     0.210     0.084
   sram u_hist.gen_bank[2].u_bank.u_ram.u_mem        184       1388       54     0.177     0.071
   sram u_hist.gen_bank[3].u_bank.u_ram.u_mem        238       1816       54     0.212     0.092
   sram u_hist.gen_bank[4].u_bank.u_ram.u_mem        221       1635       54     0.163     0.078
   sram u_hist.gen_bank[5].u_bank.u_ram.u_mem        196       1459       54     0.203     0.070
   sram u_hist.gen_bank[6].u_bank.u_ram.u_mem        275       2146       54     0.178     0.091
   sram u_hist.gen_bank[7].u_bank.u_ram.u_mem        293       2226       54     0.198     0.092
   sram u_ingest.u_buf0.u_mem                        121        885       76     0.133     0.100
   sram u_ingest.u_buf1.u_mem                         93        688       76     0.189     0.090

The SRAM inputs hold 2,373 buffers against 2,939 in the fourth whole sign-off, although this tree's stages
put in 7,804 before the ECO. The ports now hold the second class (748), since their chains are left whole.

Worst paths
-----------

Sign-off's five worst setup paths of ``clk`` at the slow corner, functional mode, all from the window
reader's lane phase to the coefficient store's per-lane phase select (launch clock 1.98 ns, capture 9.63 ns)::

   u_window.lane_phase_w[6]  -> u_coef.lane_coef[149]/D   arrival 8.660  required 9.056  slack +0.396
   u_window.lane_phase_w[6]  -> u_coef.lane_coef[148]/D   arrival 8.612  required 9.075  slack +0.463
   u_window.lane_phase_w[15] -> u_coef.lane_coef[316]/D   arrival 8.603  required 9.078  slack +0.476
   u_window.lane_phase_w[6]  -> u_coef.lane_coef[150]/D   arrival 8.604  required 9.086  slack +0.482
   u_window.lane_phase_w[15] -> u_coef.lane_coef[314]/D   arrival 8.604  required 9.093  slack +0.489

About 6.7 ns of data path: the 16:1 select of each lane's 12-bit coefficients out of the 1536-flop active set,
driven by a phase that fans out to all 96 coefficient bits of a lane across the coefficient store. ``clk_lite``'s
worst is +3.66 ns (``s_axil_araddr[8]`` to the read data register), and scan shift has +24.9 ns.

Sign-off's five worst hold paths at the fast corner; the shift mode lists the same five with the same slacks::

   u_window.fifo[92]          -> u_window.fifo[220]/SCD        +0.0446  launch clock 0.802, capture 1.063
   u_window.batch[21]         -> u_window.batch_words[1]/SCD   +0.0477  launch clock 0.801, capture 1.053
   u_window.fifo[88]          -> u_window.fifo[472]/SCD        +0.0478  launch clock 0.797, capture 1.048
   u_window.w_offset[17]      -> u_window.lane_offset[17]/D    +0.0488  launch clock 0.813, capture 0.957
   gen_bank[5].write_address[1] -> bank 5 SRAM B_ADDR[1]       +0.0506  SRAM hold 0.308 ns, SRAM clock 0.768

The first four are limited by clock skew between branches of the tree (0.14 to 0.26 ns at fast) against one
flop's clock-to-output and a hold buffer or two; three of them are scan shift paths, which the ECO keeps at
0.15 ns on its own extraction. The fifth is an SRAM address whose library hold time (0.31 ns at fast) the
early SRAM clock covers only in part. ``clk_lite``'s worst hold is +0.127 ns.

Not checked
-----------

- The kit's extra DRC rules and its density rules were not run.
- The SRAM offsets and the skew over every sink are the router's extraction; sign-off does not measure them.
- The IR drop rests on the assumed TopMetal2 grid of the integration notes.
