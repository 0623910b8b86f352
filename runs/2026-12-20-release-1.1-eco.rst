Release 1.1 ECO
===============

Release 1.1 adds ``STATUS.SATURATED`` as an ECO on release 1.0's routed database (``build/flow/7_eco``, commit
3637342's layout, which make rebuilds unchanged). ``flow/eco_saturated.tcl`` writes ``build/eco/flow/8_saturated``
and takes about a minute; the patched RTL is synthesized beside it for the equivalence checks.

Plan
----

Written before the first sign-off run of the ECO's configuration, and bounding its goals (twice each count):

- Per bank: a NOR2B per count on the row bit and the count's compare (one new pin on the compare), an OR2 of
  the two, and the bank's event register. 32 cells.
- Two OR4 stages of four banks with their registers, one OR2 with its register on the way north. 6 cells.
- Bit 6 of the pending register (an A21O and the flop), bit 6 of the sticky register (AND2 of the strobe and
  data bit, NAND2 with the shared STATUS write, A21O, NOR2B for the AXI4-Lite reset, and the flop). 7 cells.
- One A21O ahead of read-data bit 5. 1 cell.
- 46 cells, 13 of them registers, and 137 nets routed again (the script's own count of nets that gain or lose a
  pin). Goals: ``cells_added`` at most 92, ``nets_rerouted`` at most 274, nothing moved, resized or removed.

Failures on the way
-------------------

- The first edit list took the event from the NAND2 of the add enable itself, through an A21O and an AND2. On
  the router's extraction the loop's setup at slow fell from 1.439 to 1.386 ns (-53 ps): the NAND2_1 of bank 6's
  high count drove 3 fF more (0.006 to 0.009 pF), 23 ps there and 12 ps in the next gate's slope. The event now
  loads the compare (an OR4_2) with one NOR2B pin: 1.439 to 1.426 ns (-13 ps).
- ``set_dont_touch`` on every net ahead of the edits stopped the first connection (ODB-0373); the start's cells
  and nets are now held only around repair.
- The first sign-off subset (logic, timing, layout) failed ``equiv`` and ``rtl`` on one register,
  ``u_regs.s_axil_rdata[5]``, and the equivalence check showed the same point. Bit 5 had been added through the read decode
  that the other sticky bits' read gates share, which is not the decode of address 0x008 alone. The ECO now
  decodes 0x008 from the AXI4-Lite address ports (two OR4, an OR3, a NOR3 and an AND2), 51 cells in all, and
  both checks pass.
- The same run failed ``clocks``: 205.94 ps of clock slew at typical (limit 150 ps) on the 16 sinks of one leaf,
  ``u_hist.saturated$_DFF_P_`` among them. Its neighbour had been the nearest register with a free leaf pin,
  0.4 mm away. Each new register is now placed beside its neighbour, and a leaf is taken only where its clock
  edge is within 0.16 ns at slow.
- A hand mutant of the sticky bit in which the clear wins over a set in the same cycle survived the first bench
  patch. The ``hazard`` run now clears the bit while every AXI4-Lite edge takes an event and reads STATUS at the
  edge of the clear and the three after it; the mutant fails there. A set delayed by 6 to 16 cycles still
  survives, because the bench times its read from a ``PERF_BEATS`` response and not from the beat's commit.

Result
------

``make signoff-eco SIGNOFF_FLAGS=--record`` on the working build of commit afe5004 (release 1.0's database as
make had built it) was the configuration's first whole run, 54 minutes on 8 cores with its own checks::

   PASS  equiv        6 of 6 items passed, 683 s
   PASS  slack        30 of 30 items passed, 829 s
   PASS  frozen       7 of 7 items passed, 1473 s
   PASS  gatesim      24 of 24 items passed, 1742 s
   PASS  rtl          7 of 7 items passed, 2213 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maracas_wfr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` printed no change in ports, pins, pin order, outline and placement, and none in the clock tree but
the 13 excepted registers. The goals read 51 cells added (at most 92), 0 moved, resized and removed, and 177 nets
routed again (at most 274; the script counts 153 that gained or lost a pin, and sign-off also counts nets whose
wires the router moved). Its rows of ``runs/signoff.csv`` were committed before the release run. The bench patch
then gained the clear test above, and the configuration its fault, which ``--only faults`` caught in 72 s::

   pass saturated_stale_compare: caught by bench:run/test=hazard,seed=3: ... step hit right behind the one
   that reaches 65,535: word B: STATUS sticky bits 00000000, expected 00000020

The own checks on the ECO's routed design::

   PASS insertion: 1.923 ns at u_window.fifo[307]$_DFFE_PP_/CLK, limit 3.00 ns
   PASS skew: 0.510 ns over 13572 sinks, u_coef.u_coef_ram.u_mem/A_CLK to u_window.fifo[307]$_DFFE_PP_/CLK, limit 0.60 ns
   PASS offset: u_hist.gen_bank[0].u_bank.u_ram.u_mem at 1.416 ns, 84 flops, offset 0.337 to 0.423 ns, ...
   PASS share: 3856 buffers, 29168 um2 of 1953528 um2 of cells, 1.49%, limit 2.0%
   PASS: no removed cell in 45 cell types
   PASS scan chains: 13553 scan flops of 121283 cells on 8 chains, lengths 1692 1693 1692 1693 1692 1700 1697 1694
   PASS scan shift: 8 chains, 3528 shifts
   PASS reset: no control output unknown over 2816 core cycles after release
   PASS loop setup slow: 1.030 ns before, 1.021 ns after (-0.009), at u_hist.gen_bank[6].u_bank.write_data[31]$_DFF_P_/D
   PASS loop setup fast: 4.962 ns before, 4.958 ns after (-0.004), at u_hist.gen_bank[6].u_bank.write_data[31]$_DFF_P_/D
   PASS loop hold slow: 0.614 ns before, 0.614 ns after (+0.000), at u_hist.gen_bank[1].u_bank.write_data[2]$_DFF_P_/D
   PASS loop hold fast: 0.192 ns before, 0.193 ns after (+0.001), at u_hist.gen_bank[4].u_bank.write_data[4]$_DFF_P_/D

The loop figures are release 1.0's and 1.1's routed databases timed on each sign-off run's own parasitics with
the 5% derate (``make loop-slack``); the router's extraction read 1.439 and 1.426 ns at slow. Bank 0's clock
offsets moved by up to 3 ps, as the new registers loaded their leaves: the narrowest margin is now 27 ps (bank 0,
high side), against 29 ps (bank 4) in release 1.0.

New paths
---------

Worst slack of each new register on the ECO's own extraction, slow / fast, in ns (``ECO new`` lines of
``build/eco/flow/logs/8_saturated.log``; sign-off found no path of either mode below the design's worst)::

   register                          into D setup    into D hold    into SCD hold   from Q setup
   bank 0 to 7 event                 2.414 / 5.476   0.974 / 0.381  0.508 / 0.179   5.514 / 6.760
   half 0, half 1                    5.514 / 6.760   0.824 / 0.307  0.603 / 0.213   5.433 / 6.709
   tree (u_hist.saturated)           5.433 / 6.709   0.767 / 0.286  0.529 / 0.186   5.660 / 6.819
   pending bit 6                     1.891 / 3.440   0.872 / 0.328  0.627 / 0.222   6.021 / 6.985
   sticky bit 6 (AXI4-Lite clock)    4.353 / 6.710   0.892 / 0.323  0.977 / 0.344   13.566 / 14.705

The bank rows give the worst of the eight banks in each column. Pending bit 6's worst input is ``lite_phase``
with its 3.1 ns budget, as for the other bits.

Before and after
----------------

=================================== ================ ============================ ============================
Figure                              Specification    Release 1.0                  Release 1.1
=================================== ================ ============================ ============================
Cells added / moved / resized       plan x 2 / 0 / 0                              51 / 0 / 0
Nets routed again                   plan x 2                                      177
Setup slack, slow / typ / fast      at least 0       +0.396 / +1.510 / +1.694     +0.396 / +1.510 / +1.694
Hold slack, slow / typ / fast       at least 0       +0.172 / +0.112 / +0.045     +0.173 / +0.111 / +0.045
Loop setup, slow / fast             1.0's - 20 ps    +1.030 / +4.962              +1.021 / +4.958
Hold buffers                        under 2%         1.49%, 3,856                 1.49%, 3,856
Clock insertion, every sink         at most 3.0 ns   1.923 ns                     1.923 ns
Clock skew, every sink              within 0.6 ns    0.511 ns                     0.510 ns
SRAM offsets, all 11                0.30 to 0.45 ns  0.329 to 0.420 ns            0.328 to 0.423 ns
Static IR drop, VDD / VSS           within 3%        0.081% / 0.109%              0.081% / 0.109%
Power, workload at typical                           103.8 mW                     103.9 mW
Cell area                                            1,952,302 um2                1,953,528 um2
=================================== ================ ============================ ============================

The 1.0 documents had given the IR drop at the crossings as 0.109% on VDD and 0.081% on VSS; the sign-off report
gives them the other way round, as above, in both releases.

Not checked
-----------

- The set latency is tested against a read 16 cycles after the ``PERF_BEATS`` response that shows the hit, not
  against the interface's eight cycles after the commit; a set up to 16 cycles late passes.
- A set winning over a clear in the same cycle is tested on one phase of one event stream.
- The clear pass over saturated counts with the bit clear is not tested.
- The SRAM offsets and skew are measured on the router's extraction only, as in release 1.0.

Release run
-----------

``make signoff`` from a clean checkout of commit 78d144c into an empty build folder rebuilt release 1.0 from
synthesis to its ECO's GDS, signed it off, and then built and signed off release 1.1; 117 minutes on 8 cores,
beside a CI run of the same commit that passed in 32 minutes::

   SIGNOFF PASS maracas_wfr: 31 passed; not applicable: frozen, rebuilt, levels
   signoff-release: the sign-off command and the own checks passed on release 1.0
   PASS  frozen       7 of 7 items passed, 1208 s
   PASS  faults       1 of 1 items passed, 73 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maracas_wfr_eco: 32 passed; not applicable: rebuilt, levels
   signoff-eco: the sign-off command and the own checks passed on release 1.1
   signoff: both configurations and the own checks passed

Every figure above came out the same. ``signoff run signoff/maracas_wfr_eco.toml --release`` on the same build::

   PASS  frozen       7 of 7 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 62 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maracas_wfr_eco: 32 passed; not applicable: rebuilt, levels
