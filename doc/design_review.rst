Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it and reported only faults that could be shown. A second reading of
the plan, against the requirements, found six more cases (R1 to R6). Every
finding is below with its failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Every column needs at least one beat and the histogram takes one a clock, so at small ``S * L`` the lanes cannot reach their rate (at most 0.125 at S = 1, L = 1), while the first points figure counted those held cycles.
     - high
     - A column takes ``max(S * L / LANES, B)`` clocks (interface, Rates). The points figure counts only cycles in which the point FIFO had room.
     - ``sweep``: clocks per segment at S = 1 L = 1, S = 16 L = 1 and S = 4 L = 8 against the model's formula
   * - O2
     - At L = 1 the single-port record buffer cannot feed the lanes across segment changes (a header read and a part-filled last word each segment).
     - medium
     - A segment takes at least ``1 + ceil((COUNT * S + 8) / 8)`` reads; from L = 2 the reader reads the next header and first words ahead.
     - ``sweep``: S = 16 L = 1 count 32 takes 66 clocks a segment; one-column segments at L = 2 show no gap
   * - O3
     - The first beat figure always read 1.0, because the histogram never refuses a beat outside flush.
     - medium
     - ``beats_per_cycle`` counts beats over the cycles in which the beat generator holds a span with beats still to issue, flush and clear excluded (``PERF_SPAN_CYCLES``).
     - ``workload``, and ``flush`` on full-height spans
   * - O4
     - Alternating channels batch by batch forces a 2048-clock flush per batch.
     - medium
     - The interface states that a channel's batches for a tile come back to back with ``FLUSH`` on the last, and gives the cost of alternating.
     - ``flush``: channels rotated every batch, sustained rate against the formula with flush

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A core reset at record beat 121 made ingest decode samples as a batch header, and a reset at flush beat 1000 ran two tiles into one packet.
     - high
     - ``s_axis_rec_tuser`` marks the batch header and ingest drops beats after a core reset until the next one. ``m_axis_flush_tuser[0]`` marks a tile's first beat.
     - ``core_reset``: reset at record beat 121 and at flush beat 1000, protocol checks on both streams
   * - L2
     - The active coefficient set was undefined after core reset, a write landing during a load could be lost, and a write waiting at core reset never got a response.
     - high
     - A valid bit cleared by core reset, a written bit per set set at commit and cleared at load start, the load owns the port for its 32 reads, and a write waiting at core reset answers ``SLVERR``.
     - ``core_reset`` (set-0 batch after reset, write waiting at reset), ``coef`` (a write at each load cycle)
   * - L3
     - Header values inside their ranges could address outside the tile or the batch (start 31 with count 32; truncation at 512 words; fewer segments than the header says).
     - medium
     - ``START + COUNT`` at most 32; 512 stored beats after the header; ingest counts complete segments and only complete, legal segments are drawn, with STATUS bits.
     - ``malformed``: 512 and 513 beats, ``tlast`` on the header and mid-segment, too few and too many segments, start 31 with count 32
   * - L4
     - Flush triggers misbehaved at their edges: an empty tile flushed again after a channel change, a register flush split a batch, a flush command during core reset was lost with OKAY, DECAY changed mid-flush after an AXI4-Lite reset.
     - medium
     - A *holds data* flag gates the channel-change flush, a register flush acts at a batch boundary, a command during core reset answers ``SLVERR``, and DECAY is captured at flush start.
     - ``flush`` (flagged batch then another channel, command mid-batch), ``core_reset`` (another channel and a command after and during reset), ``lite_reset`` (reset mid-flush)
   * - L5
     - One-cycle events between ``clk`` and ``clk_lite`` could be lost or doubled.
     - medium
     - Core events set sticky STATUS bits through a pending flop held until an AXI4-Lite edge; register commands become exactly one core cycle.
     - ``malformed``: an error event and a flush command at both core-cycle parities

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With balanced clocks and no delay cells, hold buffering of about 640 macro inputs would take 2.3% of cell area, over the 2% limit; a later macro clock made it 3.0%.
     - high
     - Each macro's clock pin arrives 0.3 to 0.45 ns before its driving and capturing flops, within the 0.6 ns skew target; unused macro inputs are tied.
     - hold-buffer share of the routed design after the ECO: 1.93% with hold met at slow and fast; the clock report of SRAM clock pins against their flops: all 11 at 0.312 to 0.443 ns, skew over every sink 0.562 ns (run record Fourth whole sign-off)
   * - B2
     - The west of the floorplan started at about 74% density against 22% in the east.
     - medium
     - One lane in each band above and below the bank array, with a register stage on its inputs.
     - floorplan check script: placed density per region after global placement
   * - B3
     - A netlist of 180,000 cells would pass the size check and then exceed what the sign-off command fits at 130 nm.
     - medium
     - ``LANES`` must also keep the synthesized netlist within 150,000 cells. The cell ceiling stays at twice the estimate; clock latency and skew stay out of the locked limits and are measured by the project's own script over every sink.
     - first synthesis run record: cell counts at ``LANES`` 8 and 4
   * - B4
     - A two-beat flush skid dropped the third beat in flight after its word had been cleared.
     - medium
     - The output buffer holds one beat more than the reads in flight (six, with the decay multiply in its own stage), and a read is issued only with room for it and every read ahead of it.
     - ``flush``: ``m_axis_flush_tready`` low for 1 to 8 cycles at random, every beat compared

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At S = 1, L = 1 a record stepping from 10 in column 31 to 200 in column 0 of the next tile drew only row 200 there, leaving a gap at every 32nd column, because a segment had no sample before its first point to compute the join.
     - high
     - A segment carries ``COUNT * S + 8`` samples from four before its first point. Point -1 is computed and used only to join the first column, unless the segment header's ``RECORD_START`` is set.
     - ``sweep``: a steep edge across a tile boundary drawn without a gap
   * - R2
     - The linear fallback tested only the two samples bracketing a point, so points next to an edge still rang (about 38 and 162 for a 50 to 150 step at L = 2, step 40).
     - medium
     - A point is linear where any two adjacent samples among its eight taps differ by more than the step. The window reader computes the 14 pair flags once for all lanes.
     - ``sweep``: the 50/150 step with a windowed sinc set, no point outside 50 to 150
   * - R3
     - An asynchronous reset assertion could change a coefficient macro's address inside its hold window and corrupt another word, and disturbed flops read by the live domain.
     - medium
     - Each reset is synchronized on assertion as well as release in its own domain and used synchronously through the flops' D inputs, so every reset-induced change is timed.
     - timing sign-off of the reset paths; ``core_reset`` with a coefficient write under way
   * - R4
     - Ingest and the window reader could parse one buffered batch with different values of S when software changed S, or reset the registers, between acceptance and drawing.
     - medium
     - Every channel setting is captured at batch-header acceptance and travels with the batch.
     - ``lite_reset``: settings changed and registers reset between a batch's acceptance and its drawing
   * - R5
     - Flush decisions ignored beats still in the lanes and FIFOs, so two short batches of different tiles could mix.
     - high
     - Start and end markers travel with the points through the lanes and FIFOs, and the histogram takes the flush decisions in batch order as the markers reach it.
     - ``sweep``: two short batches of different tiles, no mixing
   * - R6
     - Both throughput figures passed with a span generator running at half rate, since each excludes the cycles the other stalls.
     - medium
     - A third figure, ``draw_rate``, divides the predicted drawing clocks (sum over columns of ``max(S * L / LANES, B)``) by the measured ``PERF_DRAW_CYCLES``, and must be at least 0.98 on long segments.
     - ``workload`` (``FIGURE draw_rate``)

Release 1.1: STATUS.SATURATED as an ECO
---------------------------------------

The change and its ECO plan were reviewed before the work by a reviewer who
had no part in the plan and was given the requirements, the plan, the
interface and the RTL of the histogram bank and the registers, and the
sign-off command's rules for a frozen layout. The RTL patch follows the plan
(the event is the row bit with the add suppressed, registered in the bank, and
ORed through registers on the way north), so no second review was needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 1.0 bench fails on 1.1: the ``hazard`` run's saturation step puts 65,965 hits on each of 16 counts (column 17, rows 96 to 111), 430 of them on a count at 65,535 and mostly back to back, so 1.1 sets bit 5, while the end-of-run STATUS check's sticky mask holds only bits 0 to 4 and 8.
     - high
     - Every 1.0 run passes on 1.1 with the patched model, whose sticky mask gains bit 5 and which predicts it per count, marking it unsure only where the interface leaves it free.
     - all twelve runs on the ECO's RTL and netlist (sign-off ``bench`` and ``gatesim`` of the release 1.1 configuration); the patched bench fails ``hazard`` and ``core_reset`` on the 1.0 RTL
   * - E2
     - There is no room for a saturation run: sign-off allows twelve runs, the bench has twelve, and the runs together must stay under 40 seconds, while a run of its own would take about 200,000 cycles.
     - high
     - The new cases join existing runs: ``hazard`` (a read at exactly 65,535, one more hit, back-to-back hits, a write-1 clear during hits, an AXI4-Lite reset with the bit set and with hits in flight) and ``core_reset`` (its own saturated count, a core reset in mid-traffic with the bit set, an access in the first cycle after it).
     - ``design`` and ``bench`` of the release 1.1 configuration; the runs total about 13 s
   * - E3
     - An ``except`` entry for a new gate of the event tree matches no change, because placement compares only start cells and the clock tree only its cells and sinks, so the frozen check fails on it; ``except`` also takes one reason for the whole table.
     - high
     - ``except`` names only the 13 new registers, which the clock tree prints as added sinks, with one reason; the ``cells_added`` goal bounds the new gates.
     - ``frozen`` and ``goals`` of the release 1.1 configuration
   * - E4
     - A copy of the 16-bit compare would add a pin to every ``base`` net of a count, so "not loading the loop" cannot be met that way.
     - medium
     - The event is the row bit with the add suppressed, one new pin a count, registered in the bank; the loop's worst setup at slow must end within 20 ps of 1.0's and stay positive at every corner.
     - ``make loop-slack`` on both releases' sign-off parasitics (run record Release 1.1 ECO)
   * - E5
     - The record check needs the release 1.1 configuration's rows in ``runs/signoff.csv`` before a ``--release`` run. The change's first rationale, a lower ``DECAY``, was wrong, because ``DECAY`` scales counts only as they are flushed.
     - low
     - The configuration was recorded once and the file committed before the release run; the rationale now says that firmware flushes sooner.
     - ``record`` of the release 1.1 ``--release`` run

Release 1.2 (power recovery)
----------------------------

The plan for release 1.2 was read by a reviewer who had no part in it, with the
requirements, the released design's documents, RTL, flow scripts and
constraints. Five faults were shown, none high. Each row names what the
design does about it and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Chains stitched by location alone link flops under different gates, whose clock paths part high in the tree once each gate roots its own subtree; each such link loses about 0.13 ns of hold at slow, which could take the hold buffers over the 2% cap.
     - medium
     - Each chain takes the flops behind one gate one after another, in the order of its path, before the next gate (``flow/scan.tcl``); the hold buffers were estimated before the first run (500 to 1,500 more).
     - own hold-buffer share and hold by class on the routed design (``make hold-share hold-classes``); run record Release 1.2 power recovery
   * - P2
     - Leaf buffers sized to the library's slew limit, or clusters bounded by slew alone, break sign-off's 0.15 ns clock edge at typical or spread a macro's flops wider than its 0.15 ns offset window.
     - medium
     - Clusters stay at eight sinks within 150 um; gates drive at most 64 flops, one level of leaf buffers, so gated flops sit as deep as free ones. Leaf sizes are the tree builder's (mostly ``inv_4``); the smallest size per leaf that keeps a 0.2 ns edge at slow was not applied.
     - sign-off ``clocks``; own clock report with SRAM offsets (``make clock-report``)
   * - P3
     - ``u_coef.memory_data`` is the coefficient macro's write word; enabled only after a read, it would store stale data at a software write, and the next batch of that set would draw with wrong taps.
     - medium
     - It loads on every write issue; the read register is ``read_word``, which loads when read data arrives.
     - the coefficient write check bound into the locked bench (``DIN`` and address at every macro write against the request) in all twelve runs, and its two fault patches (``make bench-checks bench-checks-test``); the ``coef`` run
   * - P4
     - A group gate on the AXI4-Lite clock puts two gates in series, about 3.2 ns of insertion against the 3.0 ns cap; feeding it from the core clock instead would time the AXI4-Lite ports in one core cycle.
     - medium
     - Registers on ``clk_lite`` get no gate of their own (synthesis excepts them); the AXI4-Lite gate stays their only gate. Release 1.1 had six such gates on 32 bits.
     - own clock report, insertion over every sink
   * - P5
     - A gate opened only by a count, ``PERF_CLEAR`` or the core reset leaves a ``PERF`` count after an AXI4-Lite reset alone, where the interface requires 0.
     - low
     - Each gate's enable is the register's whole load condition from the RTL, so every reset that clears it opens it; the counters' RTL names both resets and ``PERF_CLEAR`` in their enable (synthesis keeps the counters' enable as a multiplexer).
     - the PERF check bound into the locked bench (every counter 0 in the first clock after an AXI4-Lite reset alone, with a flush running or not) and its fault patch

Release 1.3 (135 MHz speed grade)
---------------------------------

The plan for release 1.3 was read by a reviewer who had no part in it, with the
requirements, the released design's documents, constraints, flow set-up, run
records and release 1.2's sign-off timing reports. Five faults were shown, all
high. Each row names what the design does about it and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The bench goals leave no room for a cycle: release 1.2's workload draws at 0.99319 of the predicted rate, which prints as the 0.9932 floor, so one more draw cycle fails the goal, and one added cycle a batch adds eight.
     - high
     - The speed grade adds no cycle anywhere: the RTL is release 1.2's. ``bench_cycles`` stays exactly 27,674 and the rates keep release 1.2's floors as goals, and with the cycles fixed the power and energy goals agree.
     - sign-off's goals on the workload at 7.40 ns (``bench_cycles``, ``bench_points_per_lane_cycle``, ``bench_beats_per_cycle``, ``bench_draw_rate``, ``power_mw``, ``workload_energy_nj``)
   * - S2
     - No earlier phase exists to select from, since ``next_phase`` already takes about 6 ns; the phase select is slow because each decoded phase line runs through about ten small buffers in series.
     - high
     - No RTL change. The chains were synthesis's fan-out trees, left for placement to build anew; placement now takes every buffer of synthesis out before it places and repair builds each tree on the placed readers. The lane tap nets keep to Metal4 and Metal5.
     - timing by path class at 7.40 ns before and after (run record Release 1.3 speed grade)
   * - S3
     - Via resistance does not explain the gap between the flow and sign-off; the slow corner's capacitance factor does, and the clock figures had no slow-corner reference.
     - high
     - Every stage from placement on times the slow and fast corners on sign-off's corners with the LEF's vias; the clock report and the ECO stage's last rounds read sign-off's own extractor. Release 1.2 was measured again, and its documents corrected.
     - the correlation on release 1.2's routed design (run record Release 1.3 speed grade, section Correlation); ``make timing-rc`` and ``make clock-report-signoff``
   * - S4
     - SRAM windows met at the tree do not survive the later repairs: limit repairs moved record buffer 1's address group by 39 ps in release 1.2.
     - high
     - The ECO stage's last step after every repair is a window and skew check with a trim, on sign-off's extractor; only fill comes after it.
     - own clock report on sign-off's extraction after the ECO stage (``make clock-report-signoff``)
   * - S5
     - Scan-shift hold is the design's worst hold, and no flow stage timed it.
     - high
     - The tree, route, finish and ECO stages add scan shift at the fast corner as a scene of its own; hold repair covers it, and each stage reports it. The stage check fails on a negative shift hold.
     - hold per mode at fast in each stage's report and in sign-off; ``make test-check-slack`` refuses a log with negative shift hold
