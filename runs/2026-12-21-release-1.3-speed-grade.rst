Release 1.3 speed grade
=======================

Release 1.3 is release 1.2's function on the same pins, outline and macro places, closed at 7.40 ns (135 MHz).
This record holds the correlation of the flow's timing with sign-off's, the timing of release 1.2 at 7.40 ns by
path class, the plan, the runs and their failures.

Correlation on release 1.2's routed design
------------------------------------------

Design: the routed database of the clean checkout of a07f026 (release 1.2), whose sign-off passed with the
lock and the record check. Sign-off extracts the layout once, from its DEF, with OpenROAD's extractor, the
kit's rules and the technology LEF's cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2
ohms), and times the slow corner on that capacitance times 1.12, the fast corner times 0.88.

Until release 1.2 the flow timed both corners on nominal capacitance, and its stages before the ECO's last
rounds took the platform's via values, a tenth of the LEF's. Release 1.2's ECO stage reported setup +0.593 ns
at slow against sign-off's +0.247 ns.

Runs, all on that one routed design (``make timing-rc`` and ``make clock-report-signoff`` with
``CHECK_STAGE=7_eco`` and release 1.2's constraints; the sign-off SPEF rows read sign-off's own files into the
same timer):

.. list-table:: Worst slack at 7.84 ns, ns
   :header-rows: 1

   * - parasitics
     - setup, slow
     - hold, slow
     - hold, fast
     - hold, shift, fast
   * - release 1.2's ECO stage (nominal capacitance)
     - +0.593
     - +0.149
     - +0.074
     - not timed
   * - flow's extractor, LEF vias, x1.12 / x0.88 (``signoff_parasitics``)
     - +0.256
     - +0.178
     - +0.063
     - +0.055
   * - sign-off's SPEF files in the flow's timer
     - +0.245
     - +0.158
     - +0.056
     - +0.041
   * - sign-off
     - +0.247
     - +0.157
     - +0.056
     - +0.033

The flow's slow-corner setup is now 9 ps from sign-off's, inside the 50 ps aim. What is left comes from the
extractor: the flow's timer on sign-off's own SPEF files reads setup within 2 ps and hold at slow and fast
within 1 ps of sign-off. Hold in scan shift reads 8 ps better in the flow's timer than in sign-off on the same
files: the flow times both modes in one session.

The two extractors differ most on the clock trunks. The layout tool's extractor gives
``clknet_5_23__f_clk`` 0.366 pF (0.244 pF to ground, 0.122 pF of coupling), OpenROAD's 0.311 pF, 18% less,
with the same result from the database and from the DEF. Over the whole design the difference is 2.1%
(1,493.6 against 1,461.5 pF). Leaf nets agree within 1%.

.. list-table:: Release 1.2's clock on the slow corner, own clock report
   :header-rows: 1

   * - parasitics
     - insertion (ns)
     - skew over every sink (ns)
     - SRAM offsets (ns)
     - narrowest window margin (ns)
   * - release 1.2's README (flow's extraction, LEF vias, nominal capacitance)
     - 2.563
     - 0.574
     - 0.318 to 0.447
     - +0.003, record buffer 1
   * - flow's extractor, LEF vias, x1.12
     - 2.692
     - 0.612
     - 0.324 to 0.483
     - -0.033, record buffer 1
   * - sign-off's extractor, x1.12 (``make clock-report-signoff``)
     - 2.662
     - 0.614
     - 0.296 to 0.478
     - -0.028, record buffer 1
   * - sign-off's own SPEF
     - 2.662
     - 0.614
     - 0.296 to 0.478
     - -0.028, record buffer 1

The report on OpenROAD's extraction equals the report on sign-off's own SPEF to the picosecond. On the
flow's extractor the insertion reads 30 ps later and single offsets move by up to 37 ps (bank 3's macro clock
2.177 against 2.076 ns, bank 6's earliest flop offset 0.333 against 0.296 ns), so the clock's own figures of
release 1.3 are read on OpenROAD's extraction.

Release 1.2 on sign-off's slow corner therefore has:

- insertion 2.662 ns (limit 3.0 ns);
- skew 0.614 ns over every sink, SRAM clock pins included, over the 0.6 ns that the clock report holds it to.
  Sign-off's clocks check, which passed, measures the registers on port paths (0.32 ns);
- three SRAM windows missed: record buffer 1 by 28 ps (9 flops at up to 0.478 ns), record buffer 0 by 16 ps
  (15 flops at up to 0.466 ns) and bank 6 by 4 ps (4 flops at 0.296 ns). Release 1.2 was signed off; the
  windows are the specification's hold and read budget for the SRAMs, and sign-off's slack checks on the same
  paths passed (setup +0.247 ns, hold +0.157 / +0.056 ns).

These correct release 1.2's figures in the README and the integration notes.

Settings that the flow now uses
-------------------------------

- Placement, tree and global route estimate with the platform's wire values, the LEF's cut resistances, and
  each scene's capacitance factor: 1.12 at slow, 0.88 at fast (``signoff_rc_estimates`` in
  ``flow/setup.tcl``). A placement session of the slow views alone takes 1.12.
- Routed stages extract with the LEF's cut resistances and read each scene its corner's file
  (``signoff_parasitics``): ``5_route``, ``6_final`` and ``7_eco`` each leave the nominal SPEF and the
  ``_slow`` and ``_fast`` files.
- The ECO stage's last clock rounds, and its last hold repair, time every scene on OpenROAD's extraction of the
  database as it stands (``scripts/signoff_rc.tcl``), about 2 minutes a round.
- The tree, global-route and routed stages add scan shift at the fast corner as a scene (``add_shift_scene``
  in ``flow/scenes.tcl``), so hold repair and the stage reports cover both modes.

Timing at 7.40 ns by path class, before any change
--------------------------------------------------

Release 1.2's routed design, its constraints at 7.40 ns, on the flow's extraction with sign-off's corners
(``scripts/timing_rc.tcl``, classes by ``scripts/path_classes.py``). The plan's estimate stands beside each.

.. list-table:: Setup at slow, 7.40 ns
   :header-rows: 1

   * - start -> end
     - endpoints under 1.2 ns
     - worst (ns)
     - plan's estimate (ns)
   * - ``u_coef.lane_coef`` -> a lane's ``filter_coefficient``
     - 1
     - -0.184
     - -0.19
   * - ``u_window.lane_phase_w`` -> ``u_coef.lane_coef``
     - 491
     - -0.036
     - +0.07
   * - ``u_window.cursor_byte`` -> a clock gate's enable
     - 11
     - +0.080
     - +0.11
   * - histogram bank ``A_DOUT`` -> ``read_data``
     - 256
     - +0.144
     - +0.14
   * - ``u_flush.decay`` -> ``u_flush.entry``
     - 334
     - +0.236
     - 
   * - record buffer 1 ``A_DOUT`` -> ``mem_dout_q``
     - 128
     - +0.299
     - +0.29
   * - window header, cursor and batch paths
     - about 60
     - +0.192 to +0.376
     - +0.28

The worst phase select path runs ``lane_phase_w[17]`` through an inverter, a NOR2 and a NAND2 into a chain of
ten ``buf_1`` and ``buf_2`` at fan-out 6 (3.5 ns from 4.9 to 8.4 ns), then five gates into ``lane_coef[450]``.
Eight of the chain's buffers are synthesis's (``_0989xx_``), two are placement's repair. The lane tap path to
lane 7 is ``lane_coef[693]`` driving 0.45 pF directly (1.39 ns of slew), then a ``buf_1`` and a ``buf_2``
under 0.45 pF and two inverters: 6.4 ns of wire and weak drivers for about 3 mm.

Plan
----

Written before the first run at 7.40 ns, from the table above:

1. Correlate first: every stage on sign-off's corners and the LEF's vias, the clock on OpenROAD's extraction.
2. Phase select: build the decoded phase lines' trees on the placement, not synthesis's chains (estimate: the
   3.5 ns chain becomes about 1 ns, the class goes from -0.04 to about +2 ns).
3. Lane taps: keep the 768 tap nets on the upper layers so that they go the short way, and let repair buffer them
   for slew on their routed length (estimate: lane 7's path from -0.18 to about +1 ns).
4. Hold in scan shift repaired and reported in every routed stage.
5. The bank read (+0.14 ns) and the record buffer read (+0.30 ns) rest on the SRAM clock lead; the ECO stage's
   window trims on sign-off's extraction keep it.

Runs
----

All runs are full flows from synthesis at 7.40 ns on 4 threads (8 for detailed routing), in a copy of the
repository with a build folder of its own. Timing is the slow corner, functional mode, on the flow's extraction
with sign-off's corners unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed (ideal clocks)
     - after the tree
     - global route
     - routed
     - outcome
   * - 0
     - the period alone, release 1.2's flow (nominal capacitance)
     - 
     - -0.10 ns (bank read)
     - -6.58 ns
     - 
     - stopped at the global-route gate: setup repair led a lane tap net (``lane_coef[394]`` to lane 4) round the
       crowded column east of the record buffers, 10.5 ns on one inverter
   * - 1
     - sign-off's corners in every stage; synthesis buffers taken out before placement; repeaters every 800 um
     - -0.94 ns
     - +0.03 ns
     - -3.90 ns
     - 
     - stopped at the gate. The wire-length repeaters were ``buf_1`` and cost up to 1 ns each on ``held_tile``;
       at global route a lane tap to lane 2 lost 2.7 ns on one of them, led round the same column. The phase
       select left the worst list (+0.44 ns after the tree).
   * - 2
     - run 1 without the wire-length repeaters; the lane tap nets kept to Metal4 and Metal5; slew and load
       repaired on the global routes
     - -0.13 ns (bank read, clock lead not yet there)
     - +0.09 ns
     - +0.10 ns
     - -0.041 ns (44 endpoints; router clean)
     - ECO stage stopped: a round that resized five repeaters on tap nets left ten Metal5 spacing faults over
       record buffer 1 that 46 router passes did not clear
   * - 3
     - run 2's routed design; the ECO stage frees the tap nets' layer range before its rounds, aims setup repair at
       0.1 ns (0.3 ns on nominal capacitance before), ends a round that changes nothing, and times its last clock
       rounds on OpenROAD's extraction
     - as run 2
     - as run 2
     - as run 2
     - ECO: setup +0.086 ns; hold +0.132 / +0.061 ns, shift +0.061 ns; no limit miss; router clean
     - the clock missed: on sign-off's extraction skew 0.639 ns over every sink, from bank 0's clock pin at
       1.869 ns to ``u_ingest.beat_user`` at 2.508 ns; insertion 2.508 ns; SRAM offsets 0.335 to 0.418 ns, every
       window met by 32 ps. The flops spread from 2.198 to 2.508 ns, 1% to 99% within 2.225 to 2.411 ns: the
       record stream's input registers behind their gate in the south-west stood 0.2 ns after the median with
       their four leaves at ``buf_16``, the largest size, so the last rounds could not move them
   * - 4
     - run 3, and in the last rounds a late gated group's gate takes its clock one level higher (once a gate); the
       macros are aimed 20 ps inside their window's early side (0.35 ns middle) rather than at 0.375 ns; five
       rounds at most
     - as run 2
     - as run 2
     - as run 2
     - ECO: setup +0.086 ns; hold +0.110 / +0.061 ns, shift +0.061 ns
     - stopped in the fourth last round at 0.620 ns of skew. Three gates moved up (the record stream's, the window
       batch's and the coefficient weights'), 0.733 to 0.609 ns in the first round; then ``u_window.arrived``
       behind an ungated ``buf_16`` leaf in the south-west came 50 ps later, since the moved gates load the
       branch above it, and the leaf and its parent had no faster size
   * - 5
     - run 4, and the parents of a late leaf up to three levels tried for size; a late leaf that drives no flop of
       an SRAM takes its clock one level higher too (a re-tapped cell first loses its ``dont_touch``: the first try
       stopped with ODB-0370)
     - as run 2
     - as run 2
     - as run 2
     - ECO: setup +0.086 ns; hold +0.110 / +0.060 ns, shift +0.060 ns; no limit miss; router clean
     - the clock met, in five last rounds: two gates and nine ungated leaves in the south-west and the window
       FIFO moved one level up; skew 0.733 -> 0.607 -> 0.590 -> 0.563 -> 0.557 ns over every sink on OpenROAD's
       extraction. Commit c0d8542; with the net rename of 228871a (Release run below) this is release 1.3

Runs 0 to 2 each took 25 to 30 minutes to global or detailed route; runs 3 to 5 reran the ECO stage alone on
run 2's routed design, 27 to 33 minutes each, about 2 minutes of a round being OpenROAD's extraction. The clean
checkout of c0d8542 rebuilt the same routed design: its finished stage read ``FINAL setup -0.041 ns at slow,
1.715 ns at fast, hold 0.049 ns at slow, 0.025 ns at fast, 0.025 ns in shift at fast``, equal to run 2's.

Timing at 7.40 ns by path class, after
--------------------------------------

Run 5's ECO stage, on the flow's extraction with sign-off's corners (``make timing-rc CHECK_STAGE=7_eco``):
setup +0.086 ns at slow and +1.715 ns at fast, hold +0.110 ns at slow, +0.060 ns at fast and +0.060 ns in
scan shift at fast.

.. list-table:: Setup at slow, 7.40 ns, before (release 1.2's routed design) and after
   :header-rows: 1

   * - start -> end
     - before (ns)
     - after (ns)
     - endpoints under 1.2 ns after
   * - ``u_coef.lane_coef`` -> a lane's ``filter_coefficient``
     - -0.184
     - over +1.2
     - 0
   * - ``u_window.lane_phase_w`` -> ``u_coef.lane_coef``
     - -0.036
     - +0.214
     - 402
   * - ``u_window.cursor_byte`` -> a clock gate's enable
     - +0.080
     - over +1.2
     - 0
   * - histogram bank ``A_DOUT`` -> ``read_data``
     - +0.144
     - +0.086
     - 256
   * - ``u_flush.decay`` / ``m_axis_flush_tready`` -> ``u_flush.entry``
     - +0.236
     - +0.502
     - 216
   * - record buffer 1 ``A_DOUT`` -> ``mem_dout_q``
     - +0.299
     - +0.306
     - 128
   * - ``u_window.win_data`` -> a lane's ``window``
     - over +1.2
     - +0.139
     - 10
   * - ``u_window.cursor_byte`` -> ``u_window.w_window``
     - +0.316
     - +0.394
     - 99

The bank read is now the worst class, as the plan expected: its slack rests on the SRAM clock lead, and the ECO
stage aims the macros 20 ps inside their window's early side to keep the skew over every sink under 0.57 ns,
which takes a little of that lead. The window data into lanes 6 and 7, the farthest from the window reader
(+0.139 and +0.144 ns), have their capture clock 0.25 to 0.26 ns ahead of their launch clock in this tree.

Release run
-----------

The first clean checkout (c0d8542, empty build folder) rebuilt run 5's design exactly: its stages and ECO log
read as run 5's, to the picosecond. Its sign-off then failed one check: ``structure``, "1 nets with drivers
that can fight: scan_out[0]". Synthesis names the tie-low net after the first port that it ties. Once placement
took out synthesis's buffers, that net kept the name ``scan_out[0]``; the scan stitch moved the port to chain 0's
last flop and left the net on the tie cell and the logic that reads the constant. In the DEF the net
``scan_out[0]`` and the pin ``scan_out[0]`` were apart, and the written netlist named the net
``net_scan_out_0_``, but sign-off's structure check reads a net that bears a port's name as that port. The ECO
stage now renames such a net (``scan_out_0_const``) before its rounds, a name change only (commit 228871a).
That run was stopped; the checkout was fast-forwarded to 228871a, whose change reaches only the ECO stage, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the ECO stage on the same routed design and signed it off.

Sign-off of that build: SIGNOFF PASS, 30 checks (goals 14 of 14, faults 2 of 2, the lock passed;
not applicable: frozen, rebuilt, levels, record), in 47 minutes, and ``runs/signoff.csv`` written. Of the own
checks, the clock report on the flow's extraction (insertion 2.505 ns, skew 0.573 ns, SRAM offsets 0.326 to
0.438 ns) and on sign-off's (insertion 2.433 ns, skew 0.557 ns, offsets 0.323 to 0.423 ns, narrowest margin
23 ps: both hand-off goals met), the hold-buffer share (3,151 buffers, 24,072 um2, 1.23%; hold +0.110 ns at slow
and +0.060 ns at fast), the hold classes, cell usage (no removed cell in 45 cell types) and the reset
simulation (no control output unknown over 2816 core cycles) passed. The scan shift simulation stopped in its
own chain reader, which refused ``assign scan_out[0] = net19630``: the port's net keeps its output buffer's
name since the rename above. The reader now reads such a net under the port's name and still refuses any other
assign (commit 9825bb7); ``make scan-sim scan-sim-test`` on the same routed netlist then passed (eight chains of
1694 or 1695 flops, 3518 shifts; the cut and the crossed chains refused).

.. list-table:: Release 1.3, sign-off against the flow's own last report
   :header-rows: 1

   * - figure
     - flow (ECO stage)
     - sign-off
   * - setup, func, slow
     - +0.086
     - +0.082
   * - hold, func, slow / fast
     - +0.110 / +0.060
     - +0.100 / +0.061
   * - hold, shift, fast
     - +0.060
     - +0.061
   * - setup, func, fast
     - +1.715
     - +1.713

The flow's setup at slow is 4 ps from sign-off's, and hold at slow 10 ps.

- Power on the workload at 7.40 ns, typical: 94.03 mW (goal at most 99.0), energy 19,256 nJ (goal at most
  20,290). By class (``make power-breakdown``): flops 36.21, SRAMs 22.13, clock buffers 21.66 (3,703), logic
  12.43, clock gates 1.30 (296), hold buffers 0.30 mW (3,151).
- Sign-off's clock figures: register latency 2.21 ns, skew 0.23 ns, port skew 0.104 ns, clock slew at typical
  113 ps.
- Static IR drop, fed at the TopMetal2 crossings: 0.130% on VDD (1.56 mV), 0.071% on VSS (0.85 mV).
- Cell area 1,950,094 um2 (utilization 69.6%), 123,595 placed cells, 99,022 synthesized, wire length 9.12 m.
- Sign-off's mutant draw keeps release 1.2's one control survivor (93, bit 5 of the PERF counters' increment).
- ``make lef-compare`` against release 1.2's LEF (built again from a07f026): outline and all 276 pins (346 port
  shapes) equal.
- IR drop fed only at both ends of each strap (``--only power,ir -D feed=ends`` on the same build): 0.43% on VDD
  (5.19 mV), 0.36% on VSS (4.32 mV), against the 3% limit.

``signoff run signoff/maracas_wfr.toml --release`` on the same build: SIGNOFF PASS, 31 checks; the record check
compared 22 of 22 figures with the ``runs/signoff.csv`` just written; 55 minutes.
