Release 1.5 repair
==================

Release 1.5 is release 1.4 with one RTL repair in the register block. Its layout is release 1.4's routed layout
with the repair added as two gates (layout run 6); five runs from synthesis before it did not meet the clock
skew. This record holds the fault, the runs of the bench on it, the layout runs, the sign-off of release 1.5 and
the check of the interface's Rates figures against the rates probe.

The fault
---------

Found by the locked bench's case "AXI4-Lite reset at a write's accepting edge, VALIDs low" at the end of the
``lite_reset`` run. ``write_ready`` (``awready`` and ``wready``) is a flop raised one cycle after both valids
are seen, and at the next edge the write, its commit request and its B response acted on ``write_ready``
alone. An AXI4-Lite reset that falls between those edges, with the master's valids low as AXI requires during
reset, reaches the register block through its synchronizer up to three cycles later, so the block performed a
write of whatever the bus held. The read channel had the same form (``rvalid``, ``rresp`` and ``rdata`` acted
on ``arready`` alone).

On release 1.4's RTL (``abffc2c``, sign-off's bench with ``--only bench``) the ``lite_reset`` run stops at
"a flush followed an AXI4-Lite reset that met a write with its VALIDs low" (cycle 53,089); the other 14 runs
pass.

Repair (commit ``d1c4c12``): ``write_taken`` is ``write_ready`` with ``awvalid`` and ``wvalid``, and
``write_done``, the commit request and the B response act on it; ``read_taken`` is ``arready`` with
``arvalid``, and ``rvalid``, ``rresp`` and ``rdata`` act on it. A transfer whose valids are low at the
accepting edge is neither performed nor answered.

Bench on the repaired RTL (``signoff run --only lock,design,bench,coverage,mutants -j 8``): the 16 bench items
pass, coverage and mutants pass (survivor 93 as before); the only failures were the pending rows that no longer
failed, which the same commit removed. The workload takes 27,670 cycles at 0.9974 points a lane cycle, 1.0
beats a cycle and 0.9932 of the predicted drawing rate, as in release 1.4. ``make bench-checks`` passes its 12
runs, ``make bench-checks-test`` refuses its 8 faults.

Layout runs
-----------

All at 7.40 ns, THREADS 4 and ROUTE_THREADS 8, in a clean clone into an empty build folder.

Run 1, ``d1c4c12`` (the repaired RTL on release 1.4's flow), ``make eco``: synthesis to routing in 15 minutes.
The ECO stage's last rounds started at 0.679 ns of skew over every sink (sign-off's extraction) and went to
1.964 ns in their first round; setup read -0.497 ns at slow after the second and -0.727 ns after the third,
where the run was stopped. Cause, from the stage's log: under the span unit's point FIFO gate (net
``_001030_``) six leaves were each sized from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` for their own sinks, and
two leaves were then re-tapped onto the gate's own output net, so the gate drove every sink below it up to
3.78 ns, 1.3 ns late. A CI run on the same RTL (``57f91d9``) stopped at ``check-slack``: the placed stage read
-0.02 ns under the plan's SRAM lead on ``u_hist.gen_bank[4].u_bank.write_data[31]``, from a
``history1_address`` flop driving 0.22 pF; placement's setup repair ran with ideal clocks alone, where the bank
reads that the lead covers are the worst paths (-0.132 ns).

Run 2, ``b81bc97``: placement's setup repair sees the SRAM lead of 0.30 ns, as ``check-slack`` judges the
stage; a clock repeater under a gate is sized by every sink below that gate; no gate or leaf is re-tapped onto
a net that a clock gate drives. The same clone, fast-forwarded: synthesis, whose inputs did not change, was
kept, and every stage from placement on ran again. ``make check-slack`` on its placed stage: +0.17 ns under the
lead (-0.132 ns without it). The route stage stopped at its gate before detailed routing: setup -0.115 ns at
global route, on histogram bank 0's reads. The tree hung that SRAM from ``clkbuf_leaf_70_clk``, a leaf fed
363 um away by ``clkbuf_leaf_36_clk``; its delay was 0.23 ns on placement estimates, where the tree stage put the
SRAM 0.326 to 0.388 ns ahead of its flops, and 0.42 ns on the global routes, which put it 0.10 ns after its
read registers. Setup repair at global route cannot move a clock, and the three repair rounds stayed at
-0.115 ns.

Run 3, ``8b67774``: placement as in release 1.4 (run 1's), with the ECO stage's rules of run 2. The placed
stage's -0.02 ns under the lead is listed in ``signoff/pending`` under the project's ``placed_slack`` row,
which ``check-slack`` honours for the placed stage only. Global route read +0.008 ns of setup, as in run 1. The
ECO stage's last rounds again went from 0.679 ns to 1.268 ns of skew in their first round (``u_span.read_pointer``
at 3.087 ns): the point FIFO gate's leaves hang from buffers below the gate, so the gate rule did not reach them,
and each was again sized up for its own sinks while their common driver slowed. Stopped in its second round.

Run 4, ``626b34f``: a clock repeater is sized by every sink below its driver (gate or repeater, up to 1,000
sinks), and a round whose sizes leave the skew more than 5 ps worse than at its start undoes them, last first.
The same clone, fast-forwarded: only the ECO stage ran again. No size was undone, but the round's re-taps took
the skew from 0.679 to 1.260 ns (``u_span.current_group`` at 3.079 ns): five leaves moved onto one trunk net
(``clknet_6_7_0_clk``) and three gates of the point FIFO onto one leaf net (``clknet_leaf_14_clk``) slowed
those nets' drivers. Stopped in its second round.

Run 5, ``380e816``: each re-tap of a late gate or leaf is timed over every sink as it is made, and undone where
the latest sink or the skew gets worse. Only the ECO stage ran again, in 89 minutes (5,338 s; beside a CI run
for most of it). The last rounds kept the clock in hand but did not converge: skew 0.679, 0.661, 0.664, 0.673,
0.662 ns at the starts of rounds 1 to 5 (the LEF's vias), each round about 17 minutes, since each size is timed
over every sink below its driver; 23 re-taps were undone in round 1 and 39 kept. Setup +0.099 ns at slow, hold
+0.184 / +0.072 ns, shift +0.072 ns, no router or antenna violation (one wiring fault reported by the stage,
none in release 1.4); ``make check-eco`` passes.

- Own clock report on the flow's extraction (``make clock-report``): skew 0.616 ns, over the 0.6 ns limit;
  histogram bank 7 and both record buffers outside their windows by 5 to 16 ps.
- On sign-off's extraction (``make clock-report-signoff``): insertion 2.481 ns, every SRAM window met
  (offsets 0.305 to 0.444 ns, narrowest margin 5 ps, record buffer 0's early side), skew 0.666 ns over every
  sink, from bank 3's SRAM clock pin at 1.816 ns to ``u_window.batch[1]`` at 2.481 ns: over the limit.
- ``signoff run --only gatesim`` on this build: 24 of 25 items pass, the new case on the synthesized and routed
  netlists included; the one failure is the pending row, which no longer fails and leaves the list.

That layout was not signed off; ``make signoff`` and the release run were not started on it.

Run 6, ``e70d8bf``: the repair as an ECO on release 1.4's routed database (``flow/patch.tcl``, stage
``8_patch``). The change is two gates: ``write_taken`` = ``write_ready`` and ``awvalid`` and ``wvalid``
(``sg13g2_and3_2``), ``read_taken`` = ``arready`` and ``arvalid`` (``sg13g2_and2_1``). Every load of the two
ready registers except the ports and the scan chain's next flop moves onto them: three gates of
``write_ready`` (``_088515_``, ``_160904_``, ``_160909_``) and the root buffer of ``arready``'s tree
(``fanout22996``); the ``s_axil_arready`` port's buffer, which hung at the end of that tree, is fed from the
register. The registers' next states read the new nets without a change of function, since the valids are in
them (``write_ready`` is set from ``!write_ready & !bvalid & !coef_req & awvalid & wvalid``, ``arready`` from
``!arready & !rvalid & arvalid``). Placed cells are locked during legalization; the eight nets whose pins
changed are routed again.

- Start: release 1.4's ECO stage, built from ``c6eda0a`` by its own flow in the worktree ``build/releases/1.4``
  of a clean clone of ``2f15631`` (``make patch-base``; 7_eco stage 2,045 s). Its DEF equals that of the
  build that release 1.4 was signed off on (``cmp`` with the header comments left out). Synthesis of the
  repaired RTL in the same clone; the clone was then fast-forwarded to ``e70d8bf``, whose commits add the
  patch stage and change no input of the start or of synthesis.
- The patch stage (47 s): the two gates legal at (1632.96, 1818.18) and (1631.04, 1825.74) um, beside the
  register block; the router ended with no violation after its second pass; router, antenna and wiring 0;
  setup +0.017 ns at slow, hold +0.187 / +0.076 ns, shift hold at fast +0.060 ns (release 1.4 +0.076 ns, the
  ARREADY port's path now without the buffer tree), no slew or load violation. A first try with
  ``sg13g2_and3_1`` was refused by the views' cell usage, since the cell list leaves that cell out; the stage
  now stops on a gate off the list (seen on a copy with ``sg13g2_and3_1``).
- Equivalence (``make equiv`` with release 1.4's synthesis hints): the patched netlist against the repaired
  RTL, EQUIVALENT (exit 0); release 1.4's routed netlist against the same RTL, NOT-EQUIVALENT (exit 1).

Sign-off of release 1.5
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` in that clone: SIGNOFF PASS, 31 checks passed, not applicable
``rebuilt``, ``levels`` and ``record`` (goals 14 of 14, faults 2 of 2). Excerpt of its log::

   PASS  equiv        6 of 6 items passed, 460 s
   PASS  slack        30 of 30 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 1058 s
   PASS  frozen       8 of 8 items passed, 1136 s
   PASS  rtl          7 of 7 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 2305 s
   PASS  lvs          12 of 12 items passed, 2332 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 76 s
   SIGNOFF PASS maracas_wfr: 31 passed; not applicable: rebuilt, levels, record

The ``frozen`` check compares the layout with release 1.4's DEF: 2 cells added, none removed, resized or
moved, 8 nets routed again; ports, clock tree, placement, pins, pin order, outline and the top metals unchanged.
The own checks passed:

- Clock report on the flow's extraction: insertion 2.212 ns, skew 0.551 ns, every SRAM window met (offsets
  0.329 to 0.439 ns, narrowest margin 11 ps).
- On sign-off's extraction (``clock-report-signoff``): insertion 2.197 ns, skew 0.548 ns (goal 0.57 met), offsets
  0.322 to 0.442 ns, narrowest margin 8 ps (record buffer 1's late side; goal 20 ps missed), as release 1.4.
- Hold buffers 3,576, 27,200 um2 of 1,936,714 um2, 1.40%; worst hold +0.187 ns at slow, +0.076 ns at fast on
  the flow's extraction.
- Cell usage: 45 cell types, none removed from the list.
- Scan shift: 8 chains of 1694 or 1695 flops (13,557 scan flops), 3518 shifts.
- Reset: no control output unknown over 2,816 core cycles after release.

Sign-off's figures: setup, func, +0.070 / +1.244 / +1.538 ns at slow / typ / fast; hold, func, +0.172 / +0.121
/ +0.074 ns; hold, shift, +0.172 / +0.121 / +0.074 ns; setup, shift, +25.447 / +27.134 / +28.084 ns; register
latency 1.96 ns and skew 0.28 ns; power on the workload at typical 92.38 mW, energy 18,916 nJ; 27,670 cycles at
0.9974 / 1.0 / 0.9932; cell area 1,936,714 um2; placed cells 122,891, synthesized cells 98,680 (release 1.4's
synthesis 98,633); wire 9.01 m; IR drop 0.134%; no DRC or router violation. The timing and clock figures equal
release 1.4's; power differs by 0.4 uW, cell area by +22 um2 (the two gates), wire length by +0.17 mm.

Release run
-----------

``signoff run signoff/maracas_wfr.toml --release`` on the same build, after ``make signoff``: SIGNOFF PASS, 32
checks passed, not applicable ``rebuilt`` and ``levels``, in 40 minutes (beside CI). Excerpt::

   PASS  frozen       8 of 8 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 49 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS maracas_wfr: 32 passed; not applicable: rebuilt, levels

IR drop 0.134% on VDD (1.60 mV) and 0.087% on VSS (1.04 mV), as release 1.4. The ``rtl`` check notes that
2,145 of 44,072 compare points (lane ``high_part`` bits) rest on 20,000 random cycles, not a proof; ``equiv``
against the synthesized netlist and the project's own ``make equiv`` against the RTL are full proofs.

Views: ``make views views-check`` on the patch of the same start (another clone's build of release 1.4's
layout, whose DEF is the same) passed, every port's slack under the chip constraints within 0.1 ps of the
mode constraints'; ``make lef-compare`` against release 1.4's LEF: outline and all 276 pins (346 port shapes)
equal. Against release 1.4's views the chip constraints differ only in the budgets of the AXI4-Lite ports,
by up to 1 ps, from the mean ``clk_lite`` arrival (2.0216 against 2.0214 ns late at slow).

Rates check
-----------

``make rates-probe`` on ``d1c4c12`` (unchanged probe, 81 single batches for each of 8 and 4 lanes) was read
against the interface's Rates figures of ``f803eb8``: a column at most ``max(ceil(S * L / LANES), B) + 1``
clocks, a segment up to two clocks more, a batch at most ``16 + ceil(S * L / LANES)`` clocks of pipeline time,
and at L = 1 with 8 lanes a segment no shorter than its buffer reads. Every batch is within them; the closest are
the one-column batches with a 16-beat column, 3 clocks inside. The derivation from the span generator and the
window reader is in that commit's message.

CI
--

``.ci/run`` with an empty environment on a clean clone of ``57f91d9`` stopped at ``check-slack`` after 8 minutes
(the placed stage's -0.02 ns, before its row). On a clean clone of ``380e816`` it ran 114 minutes beside layout
run 5 (89 of them in the ECO stage) and stopped at ``views-check``: ``s_axis_rec_tready`` read 4.317 ps less
setup slack under the chip constraints than under the mode's, since ``u_ingest.ready`` and the core reset
synchronizer both launch into it and the credit of the worst path alone was kept. With ``views_budgets.tcl``
keeping the port's worst slack (``d07ad2a``), ``make views views-check``,
``views-check-test``, ``lef-compare-test`` and ``make equiv`` on the ECO netlist were run by hand on that CI
build and passed: every port within 0.034 ps; the views' six faults refused; the routed netlist equivalent to
the RTL. Everything before ``views-check`` in that run had passed (bench, coverage, mutants, bench checks and
their faults, flow checks, cell usage, scan and reset simulations with their faults). A whole CI run on the last
commit was not made in this session.

On a clean clone of ``e70d8bf`` (release 1.5's build: release 1.4's layout rebuilt in the worktree, then the patch
stage), ``.ci/run`` with an empty environment passed in 67 minutes beside the sign-off run: release 1.4's stage
checks and their tests, the patch stage's slack and router check, cell usage, the scan and reset simulations
with their faults, the views, their check and faults, the LEF test and the patched netlist's equivalence with
the RTL. Release 1.4's ECO stage took 2,294 s of it and the patch stage 75 s.
On a clean clone of ``39b9028`` (documents and the default make target changed since ``e70d8bf``) it passed again
in 56 minutes alone on the machine; release 1.4's ECO stage took 1,719 s and the patch stage 59 s.

Build from an empty folder
--------------------------

At ``e70d8bf`` to ``7fb3b35``, ``make signoff`` and ``make patch`` from a clean checkout into an empty build
folder stop in the patch stage: ``flow/patch.tcl`` reads the don't-use list ``build/celllist/dont_use.txt``,
which no prerequisite of the stage made, so the stage ends at that file (make exits with 2). The sign-off
configuration also reads this commit's synthesized netlist, which ``make signoff`` did not build. The release
builds above did not show it: their build folders held the list and the netlist from runs before them, and CI
made the list first. Release 1.4's own cell list in the worktree also needed ``PDK_ROOT`` in the environment.

Since ``5a192f7`` and ``ef124a8``: the patch stage's key takes the don't-use list as a prerequisite and hashes its
content; ``make signoff-inputs`` builds the patch stage, then synthesis, and ``make signoff`` starts with it; the
Makefile passes its kit defaults (``PDK_ROOT``, ``FLOW_HOME``) to the scripts and the makes below it. CI builds
``signoff-inputs`` into a build folder without a cell list (the list's own tests now run after the flow).

Check of the CI order on a bad input: on the CI build of ``3ec3193``, with the patch stage's key rule put back as
it was before ``5a192f7`` and the cell list, the patch stage and synthesis removed, ``make signoff-inputs``
stopped in the patch stage on the missing list (exit 2), as ``make signoff`` on a clean checkout of ``7fb3b35`` does.

Sign-off from an empty build folder: a clean clone of ``ef124a8`` into an empty build folder, ``make signoff``
with an empty environment (no ``PDK_ROOT`` or ``FLOW_HOME``, a new HOME), 49 minutes in all: release 1.4's
layout rebuilt in the worktree (its ECO stage 1,087 s), the cell list, the patch stage (31 s) and synthesis,
then SIGNOFF PASS (32 checks passed: goals 14 of 14, faults 2 of 2, record 22 of 22; rebuilt and levels not
applicable), and the own checks (clock reports on the flow's and sign-off's extraction, hold-buffer share and
classes, cell usage, scan shift through 8 chains of 1694 or 1695 flops in 3518 shifts, reset simulation) all
passed. Every figure of ``runs/signoff.csv`` came out equal to the recorded value (setup +0.07036 ns, hold
+0.073605 ns, power 92.3808 mW, cell area 1,936,714 um2, wire 9,010,973 um, 98,680 synthesized cells,
27,670 bench cycles).

``runs/signoff.csv`` now holds only ``maracas_wfr``'s rows: release 1.1's ``maracas_wfr_eco`` rows belong to
the configuration in that release's commit (``78d144c``), whose own copy of the file keeps them.

CI on a clean clone of ``3ec3193`` with an empty environment, beside that sign-off run: passed in 34 minutes
(release 1.4's ECO stage 1,108 s, the patch stage 32 s). On a clean clone of ``c47e134`` (documents changed
since) alone on the machine: passed in 28 minutes.

Memory of make signoff
----------------------

With 8 jobs (``-j 8``, the count ``make signoff`` gave the sign-off command up to ``00bf561``) the command and
the tools it starts outgrew a machine of 8 cores and 23 GiB without swap: the kernel's out-of-memory killer ended
the command after its ``rtl`` check. From ``40ddddb`` on, ``SIGNOFF_JOBS`` sets the count, 4 by default, in
``make signoff``, ``make signoff-early`` and the earlier releases' sign-off (``make release-1.0`` to
``make release-1.4`` hand it to that commit's ``make signoff``, whose own ``-j 8`` comes first).

Memory was measured with ``scripts/memory_run.sh``: the command runs in a cgroup (v1 memory controller) of its
own, with a memory cap and a CPU set, and its anonymous memory (rss and shmem of every process in the group) is
sampled every 5 s, so a peak shorter than that can be missed. Page cache is not counted; under the cap the kernel
reclaims it first. On a bad input the script was seen to fail: a 3 GiB allocation under a 1 GiB cap was ended
(exit 137, one out-of-memory kill reported).

- 8 jobs, no cap, CPUs 8 to 14: ``signoff run signoff/maracas_wfr.toml -j 8`` on the signed-off build of
  ``ef124a8`` (the inputs of ``40ddddb``'s build are the same): SIGNOFF PASS (32 checks, record 22 of 22) in
  24 minutes, at most 23,527 MiB (23.0 GiB) of anonymous memory, 26.1 GiB with page cache.
- 4 jobs, capped at 23 GiB, CPUs 0 to 7: a clean clone of ``40ddddb`` into an empty build folder, ``make
  signoff`` with an empty environment (no ``PDK_ROOT`` or ``FLOW_HOME``, a new HOME), 67 minutes in all:
  release 1.4's layout rebuilt in the worktree (its ECO stage 1,170 s), the cell list, the patch stage (35 s) and
  synthesis in 29 minutes, at most 4.2 GiB; the sign-off command in 36 minutes, SIGNOFF PASS (32 checks passed:
  goals 14 of 14, faults 2 of 2, record 22 of 22; rebuilt and levels not applicable), at most 18,008 MiB
  (17.6 GiB); the own checks (clock reports on the flow's and sign-off's extraction, skew 0.551 and 0.548 ns;
  hold-buffer share 1.40% and classes; cell usage; scan shift through 8 chains of 1694 or 1695 flops in 3518
  shifts; reset simulation) all passed, at most 9.2 GiB. The group met its cap while page cache filled it
  (168,440 times) and no process was killed. Every figure of ``runs/signoff.csv`` came out equal to its recorded
  value.

CI on a clean clone of ``40ddddb`` with an empty environment, on CPUs 8 to 14 beside that ``make signoff`` run:
passed in 37 minutes (release 1.4's ECO stage 1,143 s, the patch stage 38 s).
On a clean clone of ``850942d`` (documents changed since ``40ddddb``) alone on the machine: passed in 38
minutes (release 1.4's ECO stage 1,246 s; 943 s in the 28-minute run on ``c47e134``).
