Release 1.2 power recovery
==========================

Release 1.2 is release 1.1's function on the same pins and outline, built again from synthesis with less power.
This record holds the analysis of release 1.1's power, the plan with its estimates, the runs and their failures.

Release 1.1's power
-------------------

Source: the sign-off run of release 1.1 on a clean checkout of 78d144c (``signoff/maracas_wfr_eco.toml``),
its ``power/instances.tsv`` (workload run ``test=workload,seed=1`` at typical, 22.63 to 239.59 us) and the
activity it was computed with (``activity/activity.tcl``). Classes and clock levels come from its database by
``scripts/power_classes.tcl``; ``make power-breakdown POWER_RUN=<sign-off folder>`` writes all tables below.
Total 103.92 mW over 249,740 instances.

.. list-table:: Power by class
   :header-rows: 1

   * - class
     - instances
     - mW
     - share
   * - flops
     - 13,553
     - 41.35
     - 39.8%
   * - clock buffers
     - 4,785
     - 24.42
     - 23.5%
   * - SRAM macros
     - 11
     - 21.38
     - 20.6%
   * - logic and data buffers
     - 94,761
     - 10.79
     - 10.4%
   * - clock gates
     - 1,690
     - 5.66
     - 5.5%
   * - hold buffers
     - 3,856
     - 0.32
     - 0.3%

Flops: 9,821 core-clock flops behind a gate take 21.72 mW (2.21 uW each), 3,519 core-clock flops with no gate
19.12 mW (5.43 uW each); on ``clk_lite`` 32 flops have a gate of their own behind the AXI4-Lite gate (0.01 mW)
and 181 have none (0.50 mW).

.. list-table:: Flops by unit (mW; ungated = no gate of its own)
   :header-rows: 1

   * - unit
     - flops
     - ungated
     - mW
     - ungated mW
   * - lanes
     - 5,800
     - 40
     - 18.42
     - 0.19
   * - ``u_hist``
     - 1,646
     - 1,608
     - 8.89
     - 8.78
   * - ``u_coef``
     - 2,524
     - 980
     - 5.49
     - 5.45
   * - ``u_window``
     - 1,146
     - 309
     - 2.70
     - 1.64
   * - ``u_ingest``
     - 501
     - 231
     - 1.92
     - 1.21
   * - ``u_span``
     - 1,026
     - 47
     - 1.71
     - 0.26
   * - ``u_regs``
     - 388
     - 356
     - 1.43
     - 1.42
   * - ``u_flush``
     - 518
     - 125
     - 0.77
     - 0.66

Clock network: 1,303 buffers ahead of any gate (levels 1 to 12 of the core clock) take 17.0 mW and 56 on
``clk_lite`` 0.25 mW; 3,426 buffers behind the 1,689 inferred gates take 6.8 mW. The tree builder put a buffer
behind nearly every gate: 3,214 leaf buffers behind gates (2,607 ``buf_1``, 407 ``buf_16`` at 2.06 mW), against
507 leaf buffers of the ungated domain (309 ``buf_4`` at 3.43 mW).

Gate groups: 1,438 of the 1,689 inferred gates drive six flops, 222 five, 28 four, 1 three; they come from 140
distinct enables, so synthesis splits each enable group over gates of at most eight flops. Enable duty (pulses
passed over clock cycles, from each gate's output activity): 576 gates with 3,314 flops under 0.1 (the active
coefficient set, the span FIFOs), 1,083 gates with 6,383 flops between 0.4 and 0.6 (lanes, window: the drawing
share of the workload), none above 0.8.

Ungated registers that load in few workload cycles (share of cycles in which a bit changes): ``u_coef.lane_coef``
768 bits, 4.34 mW, 0.030; ``u_regs.perf_count`` 160 bits, 0.83 mW, 0.016; ``u_window.win_data`` 120 bits, 0.66 mW,
0.058; ``u_ingest.mem_dout_q`` 128 bits, 0.58 mW, 0.010; ``u_ingest.mem_data_q`` 64 bits, 0.44 mW, 0.106;
``u_coef.weight`` 80 bits, 0.43 mW, 0.008; ``u_flush.word`` 64 bits, 0.34 mW, 0.003; ``u_coef.memory_data`` 48
bits, 0.27 mW, 0.000; ``u_coef.read_word`` 48 bits, 0.22 mW, 0.001; each histogram bank's ``write_data``,
``history1_data``, ``history2_data`` and ``read_data``, 32 bits and about 0.18 mW each, 0.010 to 0.018. In all,
236 ungated registers (3,001 bits, 15.66 mW) change in under 5% of cycles.

SRAM accesses (enable duty at the macro pins): each histogram bank reads on port A and writes on port B in 50.5%
of cycles, one read and one write per beat that holds a row of the bank (2.58 mW each); the record buffers are
enabled in 9.2% of cycles with writes in 4.6% (0.37 mW each); the coefficient memory in 0.5%. Every bank access
serves a beat or a flush: the bank reads only when its two mask bits or the flush ask, so the SRAM enables already
follow plan item 6 and are left as they are.

Plan and estimates
------------------

Written from the figures above while the first layout of the plan was placing, before any of its results were
read. A gated flop costs about 0.27 uW plus 5.16 uW times its enable duty (release 1.1: 0.27 uW at duty 0,
3.17 uW at 0.48), against 5.43 uW ungated, so a bit saves about 5.16 uW times the share of cycles it stops.

.. list-table:: Changes and estimates
   :header-rows: 1

   * - change
     - bits or cells
     - duty
     - estimated saving
   * - histogram banks: read address, addresses 2 and 3, read word, write and history words and addresses load
       only with a read or a write behind them
     - 1,456 bits
     - 0.5
     - 3.8 mW
   * - lane taps (``lane_coef``) and weights load only when the lane takes a point
     - 848 bits
     - 0.48
     - 2.3 mW
   * - window stage W+1 group registers load only with a group
     - about 210 bits
     - 0.5
     - 0.5 mW
   * - record buffer port: read words only after a read, write word only on a write, addresses only for an access
     - 210 bits
     - 0.05 to 0.09
     - 1.0 mW
   * - coefficient port: write word on a write issue (P3), read word, address and indexes only for an access
     - 114 bits
     - 0.0
     - 0.6 mW
   * - PERF counters count only when they count (either reset and ``PERF_CLEAR`` in the enable, P5); flush word
       only with read data
     - 224 bits
     - 0.4; 0.07
     - 0.8 mW
   * - one gate per enable group: 1,690 gates to about 210, each with a buffered subtree
     - about 1,480 gates fewer
     - 
     - 5.0 mW of gates, and about 3 mW of the buffers behind them (clusters of eight flops, not six)
   * - the ungated tree: about 830 sinks (gates, ungated flops, macros) in place of 5,219
     - 
     - 
     - 8 to 12 mW of its 17.0 mW
   * - clk_lite registers lose their own gates (P4)
     - 32 bits, 6 gates
     - 
     - none; 0.5 ns of insertion on those flops
   * - scan chains through one gate's flops before the next (P1)
     - 
     - 
     - none; hold buffers

The sum, 22 to 26 mW, is well beyond the 10.4 mW asked; the tree figures are the least sure, because the ungated
tree must still reach about 210 gates spread over the core. Hold: the gated subtrees part high in the tree, so
links between two gates' flops lose about 0.13 ns of hold at slow (design review P1); with scan taken gate by gate,
the estimate is 500 to 1,500 more hold buffers, against room for about 1,500 under the 2% cap. Cells: about 2,900
fewer gates and merged-gate buffers, 2 new flops (``u_ingest.read_arrive``), and the synthesis' enable logic of
the new groups.

Left as they are, and why: the histogram, buffer and coefficient SRAM enables (every access is used); the flush
address and pair registers and the flush tile and channel copies (11 and 10 bits that load every clock, below
the eight-bit group floor or copies that the interface's stream needs each clock); the pipeline valid flags
(every clock, one bit each); the lane datapath, which synthesis already gates by its stage valids at duty 0.48.

Runs
----

Each layout ran from synthesis to the routed ECO stage (``make eco``, 4 threads, routing on 8), and its power was
read with ``signoff run --only power`` on a configuration of its own pointed at that build (``make
power-breakdown`` for the tables).

Synthesis splits every enable group over gates of at most eight flops whatever its clock gating settings (tools
note, Synthesis). A wider group bound gave 1,230 gates for 9,664 bits (groups of five to eight), and letting
the gates' trees free changed nothing (1,230 and 1,235). The 1,656 gates of release 1.2's RTL come from 206 enables, so a script merges
the gates of each enable after synthesis (``scripts/clock_gate_merge.py``); the merged netlist is proved against
the RTL with the synthesis hints (``make equiv``, exit 0). The first version of the merge, in Tcl, rewrote the
40 MB netlist once per merged gate and had not ended after 20 minutes; the Python one takes 3 s.

.. list-table:: Layouts (7_eco stage, router's extraction; power from sign-off's power check)
   :header-rows: 1

   * - run
     - gates
     - power
     - energy
     - skew
     - SRAM offsets
     - hold buffers
     - what it showed
   * - 1: one gate per enable group
     - 207
     - 81.58 mW
     - 
     - 0.688 ns (fail)
     - bank buffer 0 at -15 ps
     - 2,881, 1.15%
     - groups of over 64 flops get two buffer levels behind the gate: ``u_coef.weight`` of one lane at 2.166 ns
       against SRAM clocks from 1.478 ns; 132 flops later than 2.05 ns
   * - 2: at most 64 flops a gate
     - 295
     - 84.80 mW
     - 18,399 nJ
     - 0.564 ns
     - all inside, narrowest 1 ps (bank 7)
     - 3,022, 1.21%
     - one leaf drove nine pins: two SRAM clock buffers went back to the same best tap
   * - 3: the best tap only where it has room
     - 295
     - 
     - 
     - 0.806 ns (fail)
     - banks 5 and 7 out (-0.39, -0.36 ns)
     - 
     - bank 7 could not go back to its best tap and stayed on the last one tried (-0.53 ns at the tree)
   * - 4: the best tried tap that has room
     - 295
     - 
     - 
     - 0.580 ns
     - bank 2 at -2 ps (three ``read_address`` flops)
     - 
     - the ECO stage sized only buffer leaves, and the gated subtrees are built with inverters (1,531 ``inv_4``
       leaves in run 2), so the flops of those leaves could not be moved
   * - 5: leaves of either kind sized for the SRAM window (ECO stage only)
     - 295
     - 84.73 mW
     - 
     - 0.580 ns
     - all inside, narrowest 22 ps (bank 2)
     - 
     - a whole sign-off gave SIGNOFF PASS (30 checks; setup +0.162 ns, hold +0.029 ns), but its LEF moved 236 of
       274 pins against release 1.1's
   * - 6: release 1.1's pins (``flow/pins.tcl``)
     - 295
     - 
     - 
     - 
     - 
     - 
     - sign-off's electrical check failed on two lane tap pins at slow: 2.73 and 2.55 ns of slew against 2.507 ns,
       on a 2.5 mm detoured net that the router's extraction read at 1.50 ns; the ECO stage now buffers every net
       over 1.2 ns at sign-off's load (548 nets). Record buffer 1 then stood 44 ps out of its SRAM window: its
       address group sat behind a gate 0.1 ns later than its other flops, and the clock score, which counted every
       flop outside the inner bounds, kept the SRAM where it was; with flops outside the real window weighted a
       hundredfold it moved, to 17 ps out (span 0.155 ns, over the window's 0.15 ns)
   * - 7: the record buffers' address registers without a gate of their own
     - 293
     - 
     - 
     - 
     - 
     - 
     - a small netlist change, and a chaotic global route: a lane tap net from the coefficient store detoured,
       and setup at global route went from -1.80 to -6.95 ns over three repair rounds; the change was taken back
   * - 8: run 6's netlist; a macro still outside its window after the limit repairs is mended last
     - 295
     - 
     - 
     - 0.585 ns
     - all inside, narrowest 20 ps (record buffer 1)
     - 
     - the limit repairs had moved buffer 1's address group from 0.428 to 0.467 ns; its gate now takes the clock
       one level higher (one net routed again) and buffer 1 stands 0.320 to 0.404 ns. A clean checkout of 4e019cf
       then failed sign-off's electrical check on one pin (613 fF on a coefficient register against 600 fF), and
       with loads over 0.45 pF split too (8a9d92d, the checkout moved forward before its ECO stage; the commits
       differ only in ``flow/eco.tcl``) on four: 3.27 ns of slew at slow on the input of a buffer that the split
       had put halfway along a detoured lane tap net, and 632 fF on the same register. Every other check that
       had run passed (slack at every corner, clocks, power, gatesim, sdc, macros).
   * - 9: limits judged on an extraction with the technology LEF's via resistance (ECO stage only, on run 8's
       routed design)
     - 295
     - 
     - 
     - 0.575 ns
     - all inside, narrowest 21 ps (record buffer 1)
     - 
     - the ECO stage found 9 nets and then 1 over a limit with 5% margin and sized their buffers (11 cells, 22
       nets routed again, no split, against 872 buffers before); setup +0.595 ns and hold +0.161 and +0.077 ns at
       slow and fast on its extraction. A clean checkout of ed231bb repeated it exactly (SIGNOFF PASS, 31 checks
       with the record check).
   * - 10: the ECO stage's last rounds on the LEF's vias (ECO stage only, on run 9's routed design)
     - 295
     - 86.26 mW
     - 18,716 nJ
     - 0.574 ns on the LEF's vias
     - all inside on the LEF's vias, narrowest 3 ps (record buffer 1)
     - 2,751, 1.09%
     - the skew and window repair below; sign-off's timing, power and antenna checks passed (setup +0.247 ns,
       hold +0.033 ns, register skew 0.32 ns). This is the flow of the release run.


Via resistance
--------------

Run 8's electrical misses came from the extraction, not from the nets. Sign-off extracts with the kit's rules file,
the same one the flow uses, but first gives every cut layer the technology LEF's resistance (20 ohms on Via1 to
Via4, 4 and 2.2 ohms on the top vias). The platform's wire values, which every stage sources, set those vias at 2
ohms, a tenth of that, and extraction takes them from the database. On four nets of run 8 the total resistance
read 1,418 to 3,171 ohms in the flow's SPEF against 3,887 to 4,994 in sign-off's, at equal capacitance:

.. list-table:: One net of run 8 at slow (``eco_limit_735_net27660``, 3.6 mm, driven by ``sg13g2_buf_8``)
   :header-rows: 1

   * - extraction
     - resistance
     - capacitance
     - slew at its load
   * - flow, platform vias, capacitance times 1.12
     - 1,954 ohms
     - 0.532 pF
     - 1.07 ns
   * - flow, LEF vias, capacitance times 1.12
     - 4,438 ohms
     - 0.532 pF
     - 2.05 ns
   * - sign-off, slow corner
     - 4,470 ohms
     - 0.534 pF
     - 2.07 ns

With the LEF's vias, sign-off's slow slew over the flow's is 0.95 to 1.04 over the 2,427 pins that pass 1.0 ns
in both (median 1.00); with the platform's it reached 1.94. The splitting of every net over 1.2 ns (run 6) was a
blind margin for this, and made things worse: its two rounds put in 872 buffers and routed 1,166 and then 602 nets again, many through the crowded channel
east of the record buffers, and the incremental route led one of them, whose pins span 0.9 mm, over 6.8 mm of
wire out to the die's east edge.
The ECO stage now judges slew and load on an extraction with the LEF's vias (``use_lef_via_resistance`` in
``flow/setup.tcl``) read at sign-off's 1.12 on capacitance and 5% more on both, sizes or splits only what misses,
and places a split buffer on the routed wire rather than on the straight line.

The flow's timing and clock work still use the platform's values, as in releases 1.0 and 1.1, because the clock
tree is balanced on them. The same layouts read worse on the LEF's vias (``make clock-report-vias``, which
extracts with them):

.. list-table:: Own clock report, slow corner, router's extraction against the LEF's vias
   :header-rows: 1

   * - layout
     - skew, platform vias
     - skew, LEF vias
     - SRAM offsets, platform vias
     - SRAM offsets, LEF vias
   * - release 1.1 (clean checkout of 78d144c, 8_saturated)
     - 0.510 ns
     - 0.597 ns
     - 0.328 to 0.423 ns
     - 0.344 to 0.502 ns (record buffers 0 and 1 out by 52 and 32 ps)
   * - release 1.2, run 9
     - 0.575 ns
     - 0.633 ns (over 0.6)
     - 0.321 to 0.429 ns
     - 0.302 to 0.473 ns (record buffers 0 and 1 out by 19 and 23 ps)

So the clock figures of releases 1.0 and 1.1 hold only on the flow's extraction. A first try of the whole flow
on the LEF's vias (every stage) routed with setup -0.04 ns before the ECO stage, closed setup and limits there,
and ended with 0.726 ns of skew and record buffer 0 out by 61 ps: lanes 2 and 3 and the record buffer port
registers, in the south-west under the record buffers, stood 0.25 ns later than the other lanes.

Clocks on the LEF's vias
------------------------

On run 9's design the skew over every sink ran from bank 2's SRAM clock (1.988 ns) to ``u_coef.weight[24]``
(2.622 ns). That flop hangs alone on a ``sg13g2_buf_4`` leaf 155 um away, three buffer levels behind its gate,
and only 11 sinks stood later than 2.58 ns, all behind that gate (``u_coef.weight`` and ``u_coef.lane_coef``
bits). Record buffer 0's SRAM clock came 19 ps
too early for its latest flops, and record buffer 1 spread its flops over 0.144 ns of the 0.15 ns window.

The tree and the earlier ECO rounds stay as they were, since their margins were set on the flow's extraction. The
ECO stage now ends with up to three rounds on the LEF's vias (``flow/eco.tcl``, clocks on sign-off's via
resistance): the macro clock buffers and the leaves at their flops are sized again by the same window score, a
macro buffer may not bring its SRAM ahead of the earliest sink, and the leaf of each sink later than the earliest
sink plus 0.56 ns tries every size, then its parent does, keeping the size with the earliest latest sink below it
that moves no sink ahead of the earliest and leaves every window's score as it was. Hold is repaired on the same
extraction, and every later extraction, the written SPEF too, takes the LEF's vias.

.. code-block:: text

   ECO on LEF vias, round 1, skew 0.633 ns over 13574 sinks, u_hist.gen_bank[2].u_bank.u_ram.u_mem/A_CLK at 1.988 ns to u_coef.weight[24]$_DFFE_PP_/CLK at 2.622 ns
   ECO skew clkbuf_leaf_8__001751_ from sg13g2_buf_4 to sg13g2_buf_16, latest sink below at 2.516 ns
   ECO after skew 0.574 ns over 13574 sinks, u_hist.gen_bank[2].u_bank.u_ram.u_mem/A_CLK at 1.988 ns to u_coef.lane_coef[193]$_DFFE_PP_/CLK at 2.563 ns
   ECO after u_ingest.u_buf1.u_mem                    clock 2.107 ns, edge 0.041 ns, offsets 0.318 to 0.447 ns, margins 0.018 and 0.003 ns, driven by eco_macro_u_ingest_u_buf1_u_mem26347

The three rounds took six minutes and 190 hold buffers. The latest sink is now ``u_coef.lane_coef[193]``, in the
same gated group as ``u_coef.weight[24]``: its leaf went from ``sg13g2_buf_1`` to ``sg13g2_buf_8``, the size that
gave it the earliest arrival, and the buffers above it up to the gate are ``sg13g2_buf_16``. What is left is the
group's three buffer levels behind its gate, so the skew stays at 0.574 ns, 14 ps short of the goal and 26 ps
inside the limit. Record buffer 1's window is met by 3 ps on this
extraction, the narrowest of the eleven.

Other failures on the way
-------------------------

- ``make -n signoff`` ran the sign-off command: make runs recipe lines that hold ``$(MAKE)`` even under ``-n``,
  and the sign-off recipe does. It was stopped.
- Merging the gates in Tcl rewrote the netlist once per merged gate (20 minutes, unfinished); the Python merge
  rewrites it in one pass (3 s).
- The ECO stage's clock sizing handled only buffer leaves; the gated subtrees are built with inverters as often
  (run 4). Leaves right behind a gate could not hand a step to the gate's own clock buffer (run 6).
- The own check of the LEF found 236 of 274 pins moved (run 5): the pin placer follows the netlist. The floorplan
  now places every signal pin from release 1.1's abstract.

Release run
-----------

A clean checkout of ed231bb (run 9's flow) into an empty build folder repeated the recorded figures of bce4ca9
(``make signoff``, SIGNOFF PASS with the record check, 31 checks); its release run was stopped for run 10. A clean
checkout of a07f026 (run 10's flow) then ran ``make signoff SIGNOFF_FLAGS=--record`` in 69 minutes: synthesis to
the ECO stage's GDS, sign-off and the own checks. Its routed design equals run 10's (equal DEF).

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS maracas_wfr: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS share: 2751 buffers, 20786 um2 of 1904093 um2 of cells, 1.09%, limit 2.0%
   PASS skew: 0.574 ns over 13574 sinks, u_hist.gen_bank[2].u_bank.u_ram.u_mem/A_CLK to u_coef.lane_coef[193]$_DFFE_PP_/CLK, limit 0.60 ns
   PASS scan chains: 13555 scan flops of 118463 cells on 8 chains, lengths 1694 1694 1695 1694 1694 1695 1694 1695
   signoff: the sign-off command and the own checks passed

``signoff run signoff/maracas_wfr.toml --release`` on the same build then passed in 46 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maracas_wfr: 31 passed; not applicable: frozen, rebuilt, levels

``make power-breakdown`` on its sign-off folder gives the classes below. The views built from it (``make views
views-check``) pass, and ``make lef-compare`` against release 1.1's LEF, built again from 78d144c (``make
release-1.1-views``), reports ``outline and pins equal`` (276 pins, 346 port shapes, outline 2777.76 by 1859.76
um; the antenna lines, 1,605 against 1,482, and the obstructions are not compared). With the grid fed only at both
ends of each strap (``--only power,ir -D feed=ends`` on the same build) the drop is 0.41% on VDD and 0.33% on VSS.

.. list-table:: Release 1.1 against release 1.2 (sign-off, slow / typical / fast where three are given)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power, workload at typical
     - 103.92 mW
     - 86.26 mW (-17.0%)
   * - flops / SRAMs / clock buffers / logic / clock gates / hold buffers
     - 41.35 / 21.38 / 24.42 / 10.79 / 5.66 / 0.32 mW
     - 34.27 / 20.89 / 18.69 / 11.00 / 1.20 / 0.22 mW
   * - workload energy
     - 22,546 nJ
     - 18,716 nJ
   * - clock gates beside the AXI4-Lite gate, flops a gate, flops behind a gate of their own
     - 1,689, 5.8, 72.7%
     - 295, 42.9, 93.3% (12,642 of 13,555)
   * - clock buffers
     - 4,785
     - 3,267
   * - insertion, skew over every sink, own report
     - 1.923, 0.510 ns (platform's vias); 2.088, 0.597 ns (LEF's vias)
     - 2.563, 0.574 ns (LEF's vias)
   * - SRAM clock offsets, own report
     - 0.328 to 0.423 ns (platform's vias); 0.344 to 0.502 ns (LEF's vias)
     - 0.318 to 0.447 ns (LEF's vias)
   * - hold buffers
     - 3,856, 1.49%
     - 2,751, 1.09%
   * - setup
     - +0.396 / +1.510 / +1.694 ns
     - +0.247 / +1.606 / +1.748 ns
   * - hold
     - +0.173 / +0.111 / +0.045 ns
     - +0.157 / +0.114 / +0.056 ns (shift at fast +0.033 ns)
   * - static IR drop, VDD / VSS
     - 0.081% / 0.109%
     - 0.135% / 0.069%
   * - cell area
     - 1,953,528 um2
     - 1,904,093 um2
   * - synthesized cells
     - 99,193
     - 98,677
   * - wire length
     - 8.03 m
     - 8.66 m
   * - bench cycles and rates
     - 27,674; 0.9974, 1.0, 0.9932
     - 27,674; 0.9974, 1.0, 0.9932

Setup at slow is 0.15 ns below release 1.1's, on a lane tap (``u_coef.lane_coef[693]`` to lane 7's
``filter_coefficient``, 3 mm round the record buffers). The ECO stage read +0.59 ns on its extraction, which
has no corner factor; sign-off's slow corner takes 1.12 times every wire's capacitance, and the long lane tap nets
lose most of the difference there (not traced path by path). Hold at fast in
shift mode rests on an AXI4-Lite input (``s_axil_rready`` to ``s_axil_rvalid``).

Weaknesses
----------

- The clock tree and the ECO stage's rounds before the last are balanced on the platform's via values; only the
  last rounds and the written SPEF use the LEF's. Record buffer 1 meets its window by 3 ps on the LEF's vias, and
  the skew over every sink (0.574 ns) misses the stage's own 0.56 ns aim, because one gated group keeps three
  buffer levels behind its gate.
- Legalization in the last rounds moved one resized clock leaf (``clkbuf_leaf_2__001357_``) 74 um from its
  place, since no site was free nearer; the clock report and sign-off passed on the result, but the stage does
  not stop such a move.
- Sign-off's own clock check passes (register latency 2.40 ns, register skew 0.32 ns), but it does not judge the
  SRAM window or the skew over the SRAM pins; those rest on the own clock report.
- The rescue's new clock tap assumes that the gate's clock buffer is a buffer; behind an inverter it would invert
  the gate's clock. It was used once, on a buffer; the routed netlist's equivalence with the RTL and sign-off's
  ``equiv`` and ``gatesim`` would refuse an inverted clock.
- Leaf sizes behind the gates are the tree builder's, apart from those the ECO stage sized for windows and skew;
  the smallest size per leaf was not applied (design review P2).
- Power is estimated here from each run's own sign-off power check; no estimate was made at placement or at the
  clock tree, so each idea cost a routed layout (about 20 minutes) and a power run (about 12 minutes).

Where it stands
---------------

Release 1.2 is signed off on release 1.1's pins and outline at 86.3 mW, 17% under release 1.1 and 7.2 mW under
the goal, with energy 17% lower, hold buffers down by 29% and the bench's cycles and rates unchanged. Its clock
budgets hold on sign-off's via resistance: skew over every sink 0.574 ns and every SRAM window met, the narrowest
by 3 ps.
