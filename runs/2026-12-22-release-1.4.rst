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
