Release 1.5 repair
==================

Release 1.5 is release 1.4 with one RTL repair in the register block, built again from synthesis at 7.40 ns on
release 1.4's pins, outline and macro places. This record holds the fault, the runs of the bench on it, the
layout runs and the check of the interface's Rates figures against the rates probe.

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

The layout is not signed off; ``make signoff`` and the release run were not started on it.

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
