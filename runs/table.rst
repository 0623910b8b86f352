Runs
====

Every run of the flow that decided something, in order. Timing is the slow corner with the functional
constraints, scan flops, clock gates, the 5% derate and 0.24 ns of setup uncertainty; before the clock tree
the clocks are ideal. Overflow is global-route overflow over the real capacity, with the clock net left
out before the tree; DRC is the router's count. Area is standard-cell area after repair, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS, slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 97,283 cells, LANES 8
     - synthesis
     - +0.33 (estimate)
     - 
     - 
     - 
     - 
     - 1,485,928
     - First synthesis
   * - stand-in regions
     - 97,283 cells
     - global placement, stopped (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement regions from the real netlist
   * - regions from cell area
     - 99,515 cells
     - placement
     - +0.36
     - 0
     - -0.67 (no tree)
     - 0
     - not run
     - 1,871,655
     - Placement regions from the real netlist
   * - bank channels held
     - 99,515 cells
     - placement
     - +0.29
     - 0
     - -0.69 (no tree)
     - 0
     - not run
     - 1,872,101
     - Bank channels in the timing-driven placement
   * - window reader finished, lane multiply split
     - 98,746 cells
     - placement
     - -0.54
     - -0.81
     - not read
     - 0
     - not run
     - 1,853,099
     - Flush pair select
   * - flush masked at the banks
     - 98,903 cells
     - placement
     - +0.29
     - 0
     - not read
     - 0
     - not run
     - 1,855,171
     - Flush pair select
   * - macros balanced on the tree
     - 99,515 cells
     - clock tree
     - +0.14
     - 0
     - +0.146 / +0.041
     - 
     - 
     - 1,965,320
     - Clock tree and early macro clocks
   * - SRAM clock pins early
     - 99,515 cells
     - clock tree
     - +0.48
     - 0
     - +0.108 / +0.018
     - 
     - 
     - 1,946,819
     - Clock tree and early macro clocks
   * - routed, double-width trunk
     - 99,515 cells
     - routed
     - +0.474
     - 0
     - +0.077 / +0.023
     - 0
     - 0
     - 1,954,844
     - Routing and finish
   * - routed, no trunk rule
     - 99,515 cells
     - routed
     - +0.507
     - 0
     - +0.123 / +0.029
     - 0
     - 0
     - 1,989,979
     - Routing and finish
   * - routed, trunk rule without the layer bound
     - 99,515 cells
     - routed
     - +0.490
     - 0
     - +0.014 / +0.006
     - 0
     - 0
     - 1,983,676
     - Routing and finish
   * - clock tree repaired after global route
     - 99,515 cells
     - routed
     - +0.379
     - 0
     - +0.045 / +0.017
     - 0
     - 0
     - 1,939,249
     - Routing and finish
   * - buffer distance 160 um
     - 99,515 cells
     - clock tree
     - +0.41
     - 0
     - +0.05
     - 
     - 
     - not read (insertion 3.75 ns)
     - Clock tree and early macro clocks
   * - flow on the flush-fix netlist
     - 98,903 cells
     - routed and streamed
     - +0.121 (sign-off: -0.144)
     - 0
     - +0.080 / +0.030
     - 0
     - 0
     - 1,945,933
     - Routing and finish; First whole sign-off
   * - ECO on the routed design: slew, load, SRAM clocks, lane phase selects
     - 98,903 cells
     - ECO, routed and streamed
     - +0.455 (sign-off: +0.129)
     - 0
     - +0.169 / +0.063
     - 0
     - 0
     - 1,949,727
     - ECO on the routed design; Second whole sign-off
   * - extraction rules at the clock tree
     - 98,615 cells, RTL freeze
     - global route, stopped at the gate
     - -4.850
     - -4.85
     - +0.052 (the worse of the two)
     - 0
     - 
     - 
     - Clock tree on extraction estimates
   * - extraction rules, setup repaired again after hold
     - 98,615 cells
     - ECO, routed and streamed
     - +0.484
     - 0
     - +0.164 / +0.065
     - 0
     - 0
     - 1,949,085
     - Clock tree on extraction estimates
   * - clusters of 150 um
     - 98,615 cells
     - ECO, routed and streamed
     - +0.543
     - 0
     - +0.158 / +0.063
     - 0
     - 0
     - 1,967,749
     - Clock tree on extraction estimates
   * - clusters of 150 um, tree skew 0.10 ns
     - 98,615 cells
     - ECO, routed and streamed
     - +0.506
     - 0
     - +0.163 / +0.070
     - 0
     - 0
     - 1,990,293
     - Clock tree on extraction estimates
   * - ECO with leaf sizing, limits at sign-off's load and clock edge guard
     - 98,615 cells
     - ECO, routed and streamed
     - +0.537 (sign-off: +0.481)
     - 0
     - +0.173 / +0.063 (sign-off: +0.155 / +0.029)
     - 0
     - 0
     - 1,967,996
     - Third whole sign-off; Fourth whole sign-off
   * - setup repaired at placement (not kept)
     - 98,615 cells
     - ECO, routed and streamed
     - +0.31 placed, +0.518 after the ECO
     - 0
     - +0.175 / +0.072
     - 0
     - 0
     - 1,988,693
     - Setup repair at placement
   * - setup repair held back at the tree and global route (not kept)
     - 98,615 cells
     - global route, stopped
     - -3.57 at global route
     - 
     - 
     - 0
     - 
     - 
     - Closure trials
   * - placement repair, offsets aimed at the middle, hold trim
     - 98,615 cells
     - ECO, routed
     - +0.534
     - 0
     - +0.135 / +0.070
     - 0
     - 0
     - 1,944,552
     - Closure trials
   * - fifth whole sign-off
     - 98,615 cells
     - ECO, routed and streamed
     - +0.534 (sign-off: +0.397)
     - 0
     - +0.135 / +0.070 (sign-off: +0.119 / -0.010)
     - 0
     - 0
     - 1,944,552
     - Fifth whole sign-off
   * - sixth whole sign-off, release 1.0
     - 98,615 cells
     - ECO, routed and streamed
     - +0.534 (sign-off: +0.396)
     - 0
     - +0.133 / +0.070 (sign-off: +0.172 / +0.045)
     - 0
     - 0
     - 1,952,302
     - Sixth whole sign-off and release 1.0
   * - release 1.1 ECO
     - release 1.0's layout and 51 cells
     - ECO on the routed database, routed and streamed
     - +0.535 (sign-off: +0.396)
     - 0
     - +0.133 / +0.039 (sign-off: +0.173 / +0.045)
     - 0
     - 0
     - 1,953,528
     - Release 1.1 ECO
   * - release 1.2 power recovery, runs 1 to 8
     - release 1.2's RTL, 98,677 cells, 295 clock gates
     - ECO, routed and streamed
     - run 5: sign-off +0.162
     - 
     - run 5: sign-off +0.029 at fast
     - 0
     - 0
     - 
     - Release 1.2 power recovery
   * - release 1.2 power recovery, run 9 (bce4ca9)
     - the same
     - ECO, routed and streamed
     - +0.595 (sign-off: +0.248)
     - 0
     - +0.161 / +0.077 (sign-off: +0.173 / +0.033)
     - 0
     - 0
     - 1,902,262
     - Release 1.2 power recovery, Via resistance
   * - release 1.2 (a07f026)
     - the same
     - ECO with its last rounds on the LEF's vias, routed and streamed
     - +0.593 (sign-off: +0.247)
     - 0
     - +0.149 / +0.074 (sign-off: +0.157 / +0.033)
     - 0
     - 0
     - 1,904,093
     - Release 1.2 power recovery, Release run
   * - release 1.3, run 0, 7.40 ns
     - 1.2's RTL, synthesized at 7.40 ns
     - global route, stopped at the gate
     - -6.584
     - 
     - 
     - 
     - 
     - 
     - Release 1.3 speed grade, Runs
   * - release 1.3, run 1
     - the same
     - global route, stopped at the gate
     - -3.897
     - 
     - 
     - 
     - 
     - 
     - Release 1.3 speed grade, Runs
   * - release 1.3, run 2
     - the same
     - routed and finished (sign-off's corners from here on)
     - -0.041
     - 
     - +0.049 / +0.025 (shift +0.025)
     - 0
     - 0
     - 
     - Release 1.3 speed grade, Runs
   * - release 1.3, runs 3 and 4
     - the same
     - ECO on run 2's routed design; clock skew 0.639 and 0.620 ns
     - +0.086
     - 
     - +0.132 / +0.061 and +0.110 / +0.061
     - 0
     - 0
     - 
     - Release 1.3 speed grade, Runs
   * - release 1.3, run 5 (c0d8542)
     - the same
     - ECO, routed and streamed; clock skew 0.557 ns
     - +0.086 (sign-off: +0.082)
     - 
     - +0.110 / +0.060 (sign-off: +0.100 / +0.061)
     - 0
     - 0
     - 1,950,094
     - Release 1.3 speed grade, Release run
   * - release 1.5, runs 1 to 4 (d1c4c12 to 626b34f)
     - 98,680 cells, the repaired RTL
     - ECO stage, stopped: clock skew 1.26 to 1.96 ns, or (run 2) global route stopped at the gate at -0.115
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.5 repair, Layout runs
   * - release 1.5, run 5 (380e816)
     - the same
     - ECO, routed and streamed; clock skew 0.666 ns on sign-off's extraction, over the limit
     - +0.099
     - 
     - +0.184 / +0.072 (shift +0.072)
     - 
     - 0
     - 
     - Release 1.5 repair, Layout runs
   * - release 1.5, run 6 (e70d8bf)
     - release 1.4's routed netlist and two gates
     - patch on release 1.4's routed design, 8 nets routed again; clock skew 0.548 ns
     - +0.017 (sign-off: +0.070)
     - 
     - +0.187 / +0.076 (sign-off: +0.172 / +0.074)
     - 
     - 0
     - 1,936,714
     - Release 1.5 repair, Sign-off of release 1.5
   * - release 1.5 from an empty build folder (ef124a8)
     - release 1.4's routed netlist and two gates
     - release 1.4 rebuilt, patch, sign-off: every recorded figure equal
     - +0.017 (sign-off: +0.070)
     - 
     - +0.187 / +0.076 (sign-off: +0.172 / +0.074)
     - 
     - 0
     - 1,936,714
     - Release 1.5 repair, Build from an empty folder
   * - release 1.5, make signoff with 4 jobs under a 23 GiB cap (40ddddb)
     - release 1.4's routed netlist and two gates
     - release 1.4 rebuilt, patch, sign-off: every recorded figure equal; at most 17.6 GiB
     - +0.017 (sign-off: +0.070)
     - 
     - +0.187 / +0.076 (sign-off: +0.172 / +0.074)
     - 
     - 0
     - 1,936,714
     - Release 1.5 repair, Memory of make signoff
