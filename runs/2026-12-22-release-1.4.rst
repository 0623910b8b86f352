Release 1.4 repairs
===================

Release 1.4 is release 1.3 with two RTL repairs, built again from synthesis at 7.40 ns on release 1.3's pins,
outline and macro places. This record holds the two faults, the runs of the bench on them, the rates probe
behind the interface's Rates list, and the layout runs.

The two faults
--------------

Both were found by two cases of the locked bench, "header behind two held batches" at the end of the
``malformed`` run and "batches under way behind a flush" at the end of the ``flush`` run.

- Ingest took the beat after a ``tlast`` that filled the second buffer, since its ``tready`` flop was computed
  from the state before that ``tlast`` was decoded. A header taken so waited in the input register until a
  buffer was released, and its events (``SHORT`` for a header-only batch) were raised only then. On release
  1.3's ingest (with the new histogram count) the ``malformed`` run stops at "a header-only batch taken behind
  two held batches shows no SHORT 16 cycles after its header was taken".
- The histogram's count of batches drawn whose end is not yet taken was two bits. Batches drawn behind a
  running flush wait in the FIFOs, more than three at a time, and the count wrapped, so ``PERF_DRAW_CYCLES``
  stopped while their beats were counted. On release 1.3's histogram (with the new ingest) the ``flush`` run
  stops at "PERF_DRAW_CYCLES 60 below PERF_BEATS 97".

Repairs (commit ``15890f6``):

- ``tready`` stays a flop and now also reads the beat taken at the port in its cycle: where that beat is a
  ``tlast`` that ends a batch while the other buffer stays taken, ``tready`` is low from the next cycle. No beat
  is then taken while both buffers are taken, so a header always finds its buffer free and the input
  register's hold state is gone.
- The count is four bits. Besides the window's batch and the open one, each batch under way holds its start
  and end markers in the 17 places from the window's output register to the histogram's input register, so
  at most nine are under way. The other counts of things in flight are bounded by their stores: the point
  FIFO's used and filled counts (four bits, eight entries, held by its room flag), the flush unit's
  outstanding reads (three bits, below six) and the window's prefetch addresses (ten bits, 512 words).

Bench on the repaired RTL (sign-off's bench, coverage and mutant checks, ``--only``): the 15 items pass,
coverage passes, and the workload takes 27,670 cycles in place of 27,674, at the same rates (0.9974 points
a lane cycle, 1.0 beats a cycle, 0.9932 of the predicted drawing rate). ``tready`` now drops in seven places
of the workload where it stayed high before (a count of the new condition in a scratch copy of the RTL).

Rates probe
-----------

``make rates-probe`` on ``d01186a`` (the repaired RTL): the locked bench with the test of
``tests/probes/rates_probe.patch``, on the 8-lane RTL and a 4-lane copy. Each batch is drawn alone, between
quiet points, and its ``PERF_DRAW_CYCLES`` is set against the model's bound, per segment the largest of its
columns' ``max(S * L / LANES, B)``, its groups and its reads. A full column holds 0 and 255 on two samples
inside it (16 beats at L = 1); every other sample is 128.

.. list-table:: Clocks beside the bound, one segment drawn alone, last column flat / full
   :header-rows: 1

   * - S, L
     - 8 lanes, COUNT 1 / 4 / 32
     - 4 lanes, COUNT 1 / 4 / 32
   * - 1, 1
     - 12 / 15, 17 / 17, 17 / 17
     - 12 / 15, 17 / 17, 17 / 17
   * - 8, 1
     - 15 / 17, 15 / 17, 15 / 17
     - 16 / 18, 17 / 18, 17 / 18
   * - 16, 1
     - 15 / 18, 15 / 18, 15 / 18
     - 17 / 20, 17 / 20, 17 / 20
   * - 32, 1
     - 15 / 20, 15 / 20, 15 / 20
     - 17 / 24, 17 / 24, 17 / 24
   * - 64, 1
     - 15 / 24, 15 / 24, 15 / 24
     - 17 / 32, 17 / 32, 17 / 32
   * - 4, 8
     - 14 / 20, 17 / 20, 17 / 20
     - 14 / 24, 17 / 24, 17 / 24
   * - 2, 16
     - 14 / 20, 17 / 20, 17 / 20
     - 14 / 24, 17 / 24, 17 / 24
   * - 16, 4
     - 14 / 24, 17 / 24, 17 / 24
     - 14 / 32, 17 / 32, 17 / 32
   * - 64, 16
     - 17 / 32, 17 / 32, 17 / 32
     - 17 / 32, 17 / 32, 17 / 32

A batch adds 12 to 17 clocks with a flat last column. A full last column adds up to ``S * L / LANES`` more,
and never more than 15 (64, 16: 256 lane clocks a column at 4 lanes, still 32 in all), so the interface
states ``min(S * L / LANES, B - 1)`` more and 32 at most.

Changes between lane-bound and beat-bound columns, 8-column segments at L = 1, every 2nd, 4th or 8th column
full: from one segment to eight, the clocks beside the bound grow by 0 or 1 for each full column followed by a
flat one, in both builds (for example S 32, every 4th: 21 with one change, 35 with 15, at 8 lanes). They grow
only where the flat columns after a full one are lane-bound (S of 16 and up at 8 lanes, 8 and up at 4), that
is where the full column's 16 beats fill the point FIFO and stop the window reader. The interface states one
clock for such a lane-bound column. The probe did not try columns of 2 to 15 beats, nor S and L where a
column's lanes and beats are nearly equal.

Layout runs
-----------

All at 7.40 ns, THREADS 4 and ROUTE_THREADS 8, from synthesis, in a clean clone into an empty build folder.

Run 1, ``d01186a`` (the repaired RTL on release 1.3's flow), ``make signoff SIGNOFF_FLAGS=--record``:
synthesis to routing as in release 1.3 (placed slack -0.13 ns with ideal clocks and no SRAM lead, +0.09 ns
past the tree's estimate). The sign-off command passed every check (the bench, coverage, mutants, gatesim,
equiv, rtl, slack, corners, electrical, power, ir, drc, lvs, goals 14 of 14, faults 2 of 2). The own clock
report on sign-off's extraction failed three items:

- skew 0.601 ns over every sink, from record buffer 0's clock pin (1.648 ns) to
  ``u_ingest.mem_read_q[1]`` (2.250 ns), over the 0.6 ns budget;
- record buffer 1 at 1.744 ns with its flops 0.322 to 0.506 ns after it: ``mem_read_q[1]`` and
  ``mem_enable_q[1]`` outside the 0.30 to 0.45 ns window;
- the coefficient store with four flops at 0.450 ns.

Cause, read on the routed database: one leaf, ``clkbuf_leaf_169_clk`` at (367, 1002) um, drives those two flops
and two window registers, and takes its clock from ``clknet_9_7__f_clk``, whose driver stands at (892, 1421):
the leaf's input sees the clock at 2.045 ns against its driver's 1.942 ns, and its flops at 2.249 ns. The
same branch drives the leaves of the coefficient store's write registers (``clkbuf_leaf_170`` to ``173``),
whose flops stood 0.12 ns after the store's other write registers. No flop-by-flop move served: every leaf
of the store's registers within 300 um had eight loads, and no free leaf near record buffer 1 stood inside
its window. The last rounds' steps could not reach it: leaves of a macro's flops are never moved one level
up, and no size takes 0.1 ns out of a 600 um wire. Hold: 3,557 buffers, 1.40%; the scan chains 1694 or 1695
flops.

A first form of a re-tap of such leaves (``be5095b``), inside each of the last rounds, also took leaves that
only broke the skew goal; on run 1's database, rebuilding its ECO stage, its first round moved two leaves of
lane coefficient registers 0.75 and 0.82 ns earlier, and the run was stopped there.

Run 2, ``7fe9a97``, a clean clone of ``be5095b`` built to routing (the same stages as run 1's, whose inputs the
ECO script does not touch) and fast-forwarded before its ECO stage: the re-tap inside each of the last rounds,
for leaves with a macro's flop outside its inner offsets only. The first round's macro clocks had not settled (record buffer 0 0.109 to 0.314 ns, buffer 1
0.378 to 0.700 ns, as in run 1's first round), leaf 169 could not be shifted inside its flops' bounds, other
leaves moved, and the rounds went 0.666, 0.729, 0.623, 0.673, 0.757 ns of skew. Stopped in its fifth round.

Run 3, ``91e139e``, the same clone fast-forwarded before its ECO stage: the rounds as in run 1 (they ended as
run 1's, at 0.601 ns), then the re-tap once on their result. It moved only the leaf of ``mem_write_q[1]``
(``clkbuf_leaf_145_clk``, by -0.083 ns): the late-leaf step of the rounds marks every leaf that it looks at,
also those it leaves, and the re-tap passed over those. Stopped after that round.

Run 4, ``a3acf4e``, the same: the re-tap moved ``clkbuf_leaf_169_clk`` to ``clknet_9_0__f_clk``, 262 um away,
foreseen at -0.140 ns; ``clkbuf_leaf_145_clk`` found no net within reach. On sign-off's extraction the skew
fell to 0.548 ns and the coefficient store came inside its window (0.327 to 0.417 ns), but with its long input
wire gone the leaf itself was faster, and record buffer 1's read and enable registers stood 0.299 ns after their
macro, 1 ps before its window. Stopped during its sign-off.

Run 5, ``c6eda0a``, the same: the moved leaf then tries its sizes on the routed wires. ECO stage 40 minutes
beside a CI run. On sign-off's extraction (own clock report): insertion 2.197 ns, skew 0.548 ns over every
sink, every SRAM window met, offsets 0.322 to 0.442 ns; the narrowest margin is record buffer 1's late side,
8 ps (``mem_write_q[1]``), under the 20 ps hand-off goal. ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS,
30 checks, goals 14 of 14, faults 2 of 2; the own checks pass (hold buffers 3,576, 1.40%; scan chains 1694 or
1695 flops, 3518 shifts; reset).

.. list-table:: Run 5, sign-off
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func (ns)
     - +0.070
     - +1.244
     - +1.538
   * - hold, func (ns)
     - +0.172
     - +0.121
     - +0.074
   * - setup, shift (ns)
     - +25.447
     - +27.134
     - +28.084
   * - hold, shift (ns)
     - +0.172
     - +0.121
     - +0.074

Power 92.38 mW at typical on the workload, energy 18,916 nJ; cell area 1,936,692 um2; 122,889 placed and
98,633 synthesized cells; wire 9.01 m; static IR drop 0.134% on the worst rail; register latency 1.96 ns and
skew 0.28 ns at slow. The flow's own last report: setup +0.017 ns at slow, hold +0.187 / +0.076 ns, shift
+0.076 ns at fast.

Release run on the same build (``signoff run signoff/maracas_wfr.toml --release``): SIGNOFF PASS, 31 checks,
the record check 22 of 22 against the ``runs/signoff.csv`` just written, 37 minutes. Static IR drop: VDD
0.134% (1.60 mV), VSS 0.087% (1.04 mV).

Views on the same build (``make views views-check``): pass. ``make lef-compare`` against release 1.3's LEF,
built again from ``228871a`` by ``make release-1.3-views``: outline 2777.76 by 1859.76 um and all 276 pins
(346 port shapes) equal. Mean clock arrival at the port registers, slow corner: ``clk`` 2.096 ns late, 1.844 ns
early; ``clk_lite`` 2.021 and 1.781 ns (release 1.3: 2.382 / 2.106 and 2.401 / 2.125 ns).

CI (``.ci/run`` with an empty environment on a clean clone of ``c6eda0a``): passed in 64 minutes (3,817 s).
