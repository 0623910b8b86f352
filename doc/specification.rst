Maracas-WFR specification
=========================

Maracas-WFR is the waveform rasterizer of a digital-phosphor oscilloscope
ASIC. It takes the four channels' records in turn, interpolates them 1x to
16x with polyphase sin(x)/x lanes, reduces each screen column to one vertical
span and counts the spans into a 32-column by 256-row tile of 16-bit
saturating counts, which a flush streams to the display memory block. What is
seen at the ports and registers is in the interface specification. This note
gives the units, the pipeline, the floorplan and the clocking.

The block is one level, ``maracas_wfr``, closed flat in IHP SG13G2 at
135 MHz (7.40 ns) from release 1.3 on, the chip's faster bin, on the fab's
yield-approved cell list. Releases 1.0 to 1.2 were closed at 127.5 MHz
(7.84 ns), the longest period that the locked limits allow.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
     - storage
   * - ``u_clock_reset``
     - ``wfr_clock_reset``
     - AXI4-Lite clock gate, reset synchronizers, test bypass
     - 
   * - ``u_regs``
     - ``wfr_regs``
     - AXI4-Lite slave, channel settings, coefficient window, status, counters
     - 
   * - ``u_ingest``
     - ``wfr_ingest``
     - stream handshake, batch and segment header decode, buffer fill
     - two 512x64 single-port
   * - ``u_window``
     - ``wfr_window``
     - reads the drawing buffer, builds the 15-sample window, lane positions and step flags
     - 
   * - ``u_coef``
     - ``wfr_coef``
     - macro access, active set of 1536 flops, per-lane phase select, linear weights
     - one 256x48 single-port
   * - ``gen_lane[i].u_lane``
     - ``wfr_lane``
     - 8-tap filter, linear fallback, one point a clock
     - 
   * - ``u_span``
     - ``wfr_span``
     - column minimum and maximum, join, 16-row beats
     - point and beat FIFOs in flops
   * - ``u_hist``
     - ``wfr_hist``, ``wfr_hist_bank`` x 8
     - beat distribution, read-modify-write with forwarding, clear pass, flush decisions
     - eight 512x32 two-port
   * - ``u_flush``
     - ``wfr_flush``
     - tile read-out, decay, clear, output stream
     - 

SRAMs, the clock gate and the synchronizers sit behind wrappers:
``wfr_sram_1p512x64``, ``wfr_sram_1p256x48``, ``wfr_sram_2p512x32``,
``wfr_clock_gate`` and ``wfr_sync``. Each SRAM wrapper registers nothing. It
ties ``*_DLY`` to 1, ``*_BIST_EN`` and every BIST input to 0, and the bit
masks to all ones. The macro instance in each wrapper is ``u_mem``. Shared
types and the lane latency are in ``wfr_pkg``.

Design rules
~~~~~~~~~~~~

- Every flop is a rising-edge flop of ``clk`` or ``clk_lite``.
- Resets are synchronous. A flop that needs a reset takes the synchronized
  reset of its domain through its D input, and datapath flops have none.
- Every live SRAM input is driven straight from a flop, and every SRAM output
  goes straight into a flop, with no logic between. A macro read formed in
  cycle ``t`` is registered into the macro's input flops at the end of ``t``,
  sampled by the macro at the end of ``t + 1`` and captured at the end of
  ``t + 2``, so its data can be used in cycle ``t + 3``.
- A value that crosses between ``clk`` and ``clk_lite`` is a flop output on
  both sides. The crossings are timed as ordinary synchronous paths.

Internal streams
----------------

Record ingest
~~~~~~~~~~~~~

``s_axis_rec_tready`` is a flop. It is computed from the state after the beat
in the input register and from the beat taken at the port in the same cycle:
where that beat is a ``tlast`` that ends a batch while the other buffer stays
taken, ``tready`` is low from the next cycle. A beat is taken only when its
batch's buffer can hold it, so a header is decoded in the cycle after its
acceptance and raises its events then.

Groups
~~~~~~

The window reader issues at most one *group* a clock. A group is either eight
(``LANES``) points of one segment, or a marker: ``KIND_START`` before a batch's
first points and ``KIND_END`` after its last. A batch with no segment still
sends both markers. Markers carry the batch's ``batch_t``.

For a point group the window reader gives:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_data``
     - 15 x 8
     - samples ``x[b0 - 3]`` to ``x[b0 + 11]``, where ``b0`` is lane 0's sample
   * - ``win_pair``
     - 14
     - bit ``j`` is ``|win_data[j + 1] - win_data[j]| > STEP``
   * - ``lane_offset``
     - LANES x 3
     - lane ``i``'s sample less ``b0``; its taps are ``win_data[offset + k]``, k = 0..7
   * - ``lane_phase``
     - LANES x 4
     - lane ``i``'s phase
   * - ``lane_valid``
     - LANES
     - lane ``i`` holds a point; only the last group of a segment has gaps, at its top lanes
   * - ``col_end``
     - LANES
     - lane ``i``'s point is the last of its column
   * - ``join_point``
     - 1
     - lane 0 holds point -1, which only joins the first column
   * - ``seg_first``
     - 1
     - first group of a segment
   * - ``start_col``
     - 5
     - the segment's ``START``

Lane ``i`` with linear fallback uses step flags ``win_pair[offset + k]`` for
k = 0..6.

The window reader drives ``lane_phase`` and ``l_minus1`` to the coefficient
store in stage W, and every other group signal to the lanes and the span
generator one clock later, in stage W+1, when the coefficient store's per-lane
outputs (``lane_coef`` 8 x 12 bits and ``lane_weight`` 11 bits for each lane)
are also registered. A lane registers its point ``wfr_pkg::LANE_LATENCY``
clocks after stage W+1. The span generator delays the group's side signals by
the same amount.

The window reader issues a group only while the span generator's
``span_room`` is high. ``span_room`` guarantees space in the point FIFO for
every group that can be in flight, so the lanes never stall.

Beats
~~~~~

The span generator sends the histogram a stream of beats with a
``beat_valid``/``beat_ready`` handshake. A beat is ``KIND_POINTS`` (column 5
bits, row group 4 bits, row mask 16 bits, bit ``r`` for row ``16 * group + r``)
or a marker, in the order of the groups. The span generator issues one beat a
clock and no bubble between spans.

Coefficient store
-----------------

At a ``KIND_START`` the window reader asks the coefficient store for the
batch's set (``load_req``, ``load_set``) and waits for ``coef_ready`` before
its first point group. The store loads the set in 32 reads unless the active
set is valid, holds that set and the set's written bit is clear. A write
request from the registers commits to the macro when the port is free, sets
the written bit of its set (address bits 7:5) and raises ``coef_done`` until
the request falls. A load clears the set's written bit when it starts and owns
the port for its 32 reads. Lane ``i``'s linear weight is
``floor(lane_phase[i] * 1024 / L)``.

Histogram bank pipeline
-----------------------

Bank ``b`` holds rows ``16g + 2b`` (bits 15:0) and ``16g + 2b + 1`` (bits 31:16)
at address ``{g, column}``. Counted in clock edges from the beat's acceptance
(edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - distribution register in the bank's channel, which drives port A
   * - 2
     - port A samples the read
   * - 3
     - read data captured in flops at the macro pins
   * - 4
     - update registered: forward, saturating add; this register drives port B
   * - 5
     - port B samples the write (commit)

The update stage compares the beat's address with the write register and two
history registers (the three beats ahead of it, whose writes the read did not
see) and takes the newest match in place of the read data. A beat whose mask
is empty for the bank is a bubble there and matches nothing. The loop from the
write register through compare, bypass mux and saturating add back to the
write register is one clock, so hits on one word never stall.

A flush starts once every bank pipeline is empty. It reads bank pairs
(0, 1), (2, 3), (4, 5), (6, 7) at each address through port A, one pair a
clock, and writes zero to that word through port B on the next clock. The
decay multiply has a stage of its own, so five reads are in flight between the
flush's address flops and its output buffer. The buffer holds six beats, and a
read is issued only when the buffer has room for it and every read ahead of
it, so a ``tready`` drop never loses a beat whose word was already cleared.
The last beat of a batch commits one edge before a following flush's first
read samples, so the flush needs no separate wait for the bank pipelines.
Each bank gates its read-data flops with a local flag that marks a flush
read, and the flush ORs the eight banks' outputs, so no select signal crosses
the bank array with the data.

Saturation flag (release 1.1)
-----------------------------

Release 1.1 adds ``STATUS.SATURATED`` (interface, Saturation). Each count's
add enable is its beat's row bit ANDed with a compare that is high while the
count, after the bypass mux, is below 65,535. A count's event is the row bit
with the compare low, so it is judged on the same value as the add, forwarded
writes included, and it loads the compare with one pin and the bypass mux
with none. Counted in edges from the beat's acceptance:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 4
     - the bank's event register, beside the write register (either count)
   * - 5
     - one OR of four banks, registered beside each half of the bank array
   * - 6
     - the OR of both halves, registered on the way north
   * - 7
     - the pending flop of bit 6 in the register block
   * - 8 or 9
     - the sticky bit, on the next AXI4-Lite edge

The bit is therefore set at most four core cycles after the write commits at
edge 5, well inside the eight that the interface gives. The event registers
have no reset. A beat that the banks took before a core reset still sets the
bit, and the sticky bit follows the AXI4-Lite reset as bits 0 to 4 do. The
clear of bit 5 is a write of 1 with byte strobe 0, and the set wins over it.

Release 1.1 is made as an ECO on release 1.0's routed database, whose RTL,
bench, constraints and scripts stay as they are (Release 1.1 ECO below).

Counters
--------

The ``PERF_*`` counters sit in ``wfr_regs`` on ``clk``. The units give them
count pulses: points from the lanes (0 to ``LANES`` a clock), room cycles from
the window reader, beats and draw-marker events from the histogram, and span
cycles from the span generator. The histogram counts the batches whose drawing
has started and whose end marker it has not yet taken in four bits: besides the
window reader's batch and the histogram's open one, each of them holds its start
and end markers in the 17 places from the window's output register to the
histogram's input register, so at most nine are under way.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clock to DOUT, slow
     - use
   * - ``u_ingest/u_buf0``, ``u_ingest/u_buf1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.42 ns
     - ping-pong record buffers
   * - ``u_coef/u_coef_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 5.26 ns
     - eight coefficient sets
   * - ``u_hist/gen_bank[b].u_bank/u_ram``, b = 0..7
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 6.56 ns
     - histogram banks, port A read, port B write

The eleven macros cover 1.58 mm2. At 7.84 ns a read path left
``7.84 - 0.24 - 1.05 * 6.62 = 0.65 ns`` (at a 0.2 ns clock slew, with the 5%
derate) for the DOUT net, the capture flop's setup and any skew, which is why
DOUT goes straight into a flop at the macro's pin edge. The speed grade of
release 1.3 takes that budget to ``7.40 - 0.24 - 1.05 * 6.62 = 0.21 ns``, and
the macro's clock lead of 0.30 to 0.45 ns (below) comes on top: 0.51 to
0.66 ns for the DOUT net and a setup of about 0.32 ns, so a bank read meets
7.40 ns only with the lead, and at 7.14 ns (140 MHz) the 256 bank read
endpoints would miss by about 0.12 ns. A longer lead would break the 0.6 ns
skew over every sink, and a two-cycle read would change the histogram
pipeline, whose write commits at most 6 cycles after acceptance. 135 MHz is
therefore the fastest grade on these memories with one-cycle reads.

Macro input hold is about 1.05 ns at the slow corner and 0.40 ns at the fast
one, because the macro samples well after its clock pin. With balanced clocks
each of the about 640 live inputs would need about 0.8 ns of buffering at
slow, and the list has no delay cells, so about ten ``sg13g2_buf_1`` an input:
2.3% of the cell area, over the 2% limit for hold buffers before any other
repair. Each macro's clock pin is therefore clocked 0.3 to 0.45 ns ahead of
the flops that drive it and capture its DOUT. That halves the buffering and
adds to the read paths' slack. The macro inputs' setup, whose requirement is
negative, absorbs the loss, and the offset stays inside the 0.6 ns skew
target. The tree stage aims each macro at the window's middle, 0.375 ns, and
the ECO stage sizes the macro's clock buffer and the leaves of its flops on
the routed extraction until every flop stands 35 ps inside the window where
the sizes allow it. The window and the skew over every sink are judged on an
extraction with the technology LEF's via resistance, as sign-off extracts, and
the ECO stage's last rounds size the clock buffers again on it and speed the
leaves of the latest sinks (run record Release 1.2 power recovery, Clocks on
the LEF's vias).

Hold repair puts in more buffers than an input needs: on one bank data input
it gave seven where four met both corners. The ECO stage therefore shortens
each chain of hold buffers on the routed extraction, from its driver's end,
as far as the worst path through the chain keeps 0.08 ns of hold slack at the
slow and the fast corner, and repairs hold again with 0.03 ns in hand (run
record Closure trials). Scan shift paths keep 0.15 ns, because sign-off's fast
corner reads their clock skew up to 0.11 ns worse than that extraction, and
chains on port paths stay whole, because their budgets count from the mean
register arrival that sign-off measures (run record Fifth whole sign-off).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port ``clk``, mid-south
     - 7.40 ns (func; 7.84 ns up to release 1.2), 40 ns (shift)
     - core clock
   * - ``clk_lite``
     - output of the AXI4-Lite clock gate, every other ``clk`` pulse
     - 14.80 ns
     - defined in func only

``clk_lite`` is ``clk`` with every other pulse removed by a
``sg13g2_slgcp_1`` whose enable is ``lite_phase``, so it shares the core
clock's tree and its edges fall on ``clk`` edges. Paths between the two
clocks are ordinary synchronous paths, timed with no exception.

``rst_n`` and ``s_axil_aresetn`` each pass a two-flop synchronizer in their
own domain, on assertion as well as release, and every flop that needs a reset
takes it through its D input. A reset therefore never changes a flop between
clock edges, and a macro input never moves inside its hold window because of
a reset. In test mode both synchronizers are bypassed to the pins.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 7.40 ns, ``clk_lite`` 14.80 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1, ``s_axil_aresetn`` 1
     - ``clk`` 40 ns, every clock gate open

Clock gating (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the core clock whose RTL gives it an enable, and whose enable group holds eight bits or more,
is clocked through a ``sg13g2_slgcp_1`` whose ``GATE`` is the group's enable and whose ``SCE`` is ``scan_en``.
Synthesis infers the gates from the enables and splits each group over gates of at most eight flops; the gates
of a group, which share clock, enable and test enable, are then merged into gates of at most 64 flops. That is
eight leaf clusters of eight behind one gate, the most that a gate drives with one level of buffers, so a gated
flop sits as deep in the tree as a free one and the SRAM clock offsets and the skew bound still hold. The gate
stands at the root of its subtree.

.. list-table:: Gates by unit (release 1.2 synthesis)
   :header-rows: 1

   * - unit
     - gates
     - gated bits
     - bits with no gate of their own
   * - lanes (8)
     - 112
     - 5,760
     - 40
   * - ``u_coef``
     - 49
     - 2,437
     - 87
   * - ``u_hist``
     - 57
     - 1,494
     - 152
   * - ``u_window``
     - 20
     - 1,044
     - 103
   * - ``u_span``
     - 35
     - 970
     - 140
   * - ``u_ingest``
     - 14
     - 480
     - 23
   * - ``u_flush``
     - 8
     - 457
     - 61
   * - ``u_regs``
     - 0
     - 0
     - 388 (213 behind the AXI4-Lite gate)
   * - ``u_clock_reset``
     - 0
     - 0
     - 4

295 gates in all, from 206 enable groups, beside the AXI4-Lite gate. A gate's enable is the register's whole
load condition as synthesis derives it from the RTL, so every synchronous reset that clears a register of the
group opens its gate.

Left without a gate of their own:

- Registers on ``clk_lite``. The AXI4-Lite gate is their only gate: a second gate in series would cost about
  0.5 ns of insertion on those flops, which the 3.0 ns budget and the skew bound cannot give.
- Enable groups of under eight bits, and registers that load every clock: pipeline valid flags, FIFO
  pointers, the flush address and pair (loaded from ``read_index`` each clock) and the flush stream's tile and
  channel copies. A gate costs about one flop's clock pin, so it pays only on wider groups.
- ``u_regs.perf_count`` (160 bits) and ``u_coef.memory_data`` (48 bits). Their RTL loads them only when a
  counter counts or clears (either reset or ``PERF_CLEAR``) and on a coefficient write issue, but synthesis
  keeps their enable multiplexers: the counters' adders are its latest paths, and the write issue depends on
  the request from ``clk_lite``.

Power
^^^^^

On the workload run at the typical corner, release 1.2's routed design draws 86.26 mW against release 1.1's
103.92 mW, and 18,716 nJ over the run against 22,546 nJ (sign-off's power check on the release run, run record
Release 1.2 power recovery). The gates take 93.3% of the flops, 42.9 a gate.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - flops
     - 41.35 mW
     - 34.27 mW
   * - SRAMs
     - 21.38 mW
     - 20.89 mW
   * - clock buffers
     - 24.42 mW (4,785)
     - 18.69 mW (3,267)
   * - logic
     - 10.79 mW
     - 11.00 mW
   * - clock gates
     - 5.66 mW (1,690)
     - 1.20 mW (296, the AXI4-Lite gate included)
   * - hold buffers
     - 0.32 mW
     - 0.22 mW (2,751)

Registers whose next state changed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 gives enables to registers that release 1.1 loaded every clock. Each keeps its old value in clocks
in which nothing reads it, so its next state differs from release 1.1's only in those clocks.

.. list-table::
   :header-rows: 1

   * - registers
     - now loads
     - read only when
   * - ``u_window``: ``grp_kind``, ``grp_batch``, ``win_data``, ``win_pair``, ``lane_offset``, ``col_end``,
       ``grp_join``, ``seg_first``, ``start_col``
     - when a group leaves stage W (``w_issue``)
     - ``grp_valid`` (span generator), ``lane_valid`` (lanes)
   * - ``u_coef``: ``lane_coef``, ``weight`` of lane *i*
     - when lane *i* takes a point (``lane_issue_w[i]``)
     - ``lane_valid[i]``
   * - ``u_coef``: ``memory_address``; ``memory_data``; ``arrive_index``; ``capture_index``, ``read_word``
     - on a read or a write issue; on a write issue; on ``memory_read``; on ``read_arrive``
     - the macro access; the macro write; ``read_arrive``; ``read_capture``
   * - ``u_ingest``: ``mem_addr_q[i]``; ``mem_data_q``; ``mem_dout_q[i]``
     - on an access of buffer *i*; on a write; in the clock after buffer *i* sampled a read
     - the macro access; the macro write; the window reader's landing read of that buffer
   * - each histogram bank: ``read_address``; ``address_2``; ``address_3``; ``read_data``
     - on a read or a clear; with ``mask_1``; with ``mask_2``; with ``mask_2`` or ``flush_2``
     - the read and the clear's write; ``mask_2``; ``mask_3``; ``flush_3``, or ``mask_3`` with no forwarding hit
   * - each histogram bank: ``write_address``, ``write_data``; ``history1_*``; ``history2_*``
     - with ``zero_1`` or ``mask_3``; with ``write_enable``; with ``history1_enable``
     - ``write_enable``; ``history1_enable``; ``history2_enable``
   * - ``u_flush.word``
     - with ``valid_3``, the clock that carries a read's data
     - ``valid_4``

Each of these registers has a shadow check bound into the locked bench (``tb/checks``): a shadow register loads
what release 1.1 loaded, and the register must equal it in every clock in which its value is read, in all twelve
runs (``make bench-checks``); a check that never compares fails. The coefficient macro's ``DIN`` and address are
checked at every write against the word and address that the registers asked for, and every ``PERF`` counter
must read 0 in the first clock after an AXI4-Lite reset alone, with or without a flush. Each check is seen to
fail on a fault patch (``make bench-checks-test``). The equivalence checker, comparing release 1.1's RTL with
release 1.2's register by register, finds exactly these registers different, 100 in all counting each bank's
(``make equiv-release``); ``u_regs.perf_count``, whose RTL now names its enable, is equal.

Scan chains take the flops behind one gate one after another, in the order of the path through their strip, so
that a chain link rarely joins two gated subtrees that part high in the tree.

Timing budget
~~~~~~~~~~~~~

- Setup uncertainty 0.24 ns and hold uncertainty 0.05 ns in every mode, with
  a 5% derate early and late on cells and nets.
- The core clock's insertion delay is budgeted at 3.0 ns at the slow corner:
  1.4 ns of trunk from the pin to each region, 0.5 ns through a clock gate,
  0.8 ns of leaf levels and 0.3 ns of margin. Skew stays within 0.6 ns over
  every sink, the SRAM clock pins included. The Liberty's fanout limit of 8
  holds on every clock net.
- The window and the coefficient selects are registered again at each lane's
  input, and the span beats once more at each bank's distribution register, so
  no broadcast crosses the die in one cycle.
- Long arithmetic is pipelined so that placed slack at the slow corner, with
  scan flops, clock gates, 5% OCV and uncertainty in, is within 5% of the
  period (-0.39 ns) before layout work starts.

Design for test
---------------

Full scan with 8 chains, stitched by location after global placement, each
clock gate's flops together, and shifted at 25 MHz. All flops are rising-edge flops of one clock tree, and the
yield-approved list has no lockup latch, so chains never cross a clock edge,
and shift hold is repaired with buffers. Clock gates are ``sg13g2_slgcp_1``
with ``SCE`` on ``scan_en``. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline follows from the synthesized netlist at a starting utilization of
62% (synthesized cells and macros over the core) at a width of 1.5
times the height, with core margins of 10.08 um and 11.34 um that keep the
core on the site, row and track grids. It was fixed at RTL freeze from the
synthesized netlist of commit ``56534cc`` as 5745 sites by 486 rows. The
floorplan now stops on a netlist that fills less than 60% or more than 64% of
that core.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - synthesized netlist at RTL freeze, 98,615 cells
   * - synthesized cells
     - 1.9 mm2
     - 1.57 mm2 (1,566,462 um2)
   * - macros
     - 1.58 mm2
     - 1.58 mm2
   * - core
     - 2900 x 1935 um
     - 2757.60 x 1837.08 um
   * - die
     - 
     - 2777.76 x 1859.76 um, 5.17 mm2, width over height 1.494

The die stays well inside the 7 mm2 limit. The scan swap, placement and repair
bring the utilization to about 68%.

.. code-block:: text

    north: AXI4-Lite (mid-north, east of the coefficient store)
   +-------------------------------------------------------------------+
   | [u_coef_ram R0, pins south]  registers   lane 1   lane 0          |
   | coefficient store region               +-----------------------+ |
   | [u_buf1 R0]                            | bank6 R0   bank7 R0   |f|
   |   ingest and window       span  ->     | channel 1             |l|
   | [u_buf0 MX]   ingest column  generator | bank4 MX   bank5 MX   |u|
   |                                        | bank2 R0   bank3 R0   |s|
   | lanes 2 to 5                           | channel 0             |h|
   |                                        | bank0 MX   bank1 MX   | |
   |                                        +-----------------------+ |
   |          lanes 6 and 7, band under the array      clk            |
   +-------------------------------------------------------------------+
    west: record stream                          east: flush stream

- Macros are R0 or MX only, so their pins stay on a horizontal edge, and
  every pin edge faces a logic channel. Halos are 20 um, and no macro abuts
  another.
- The record buffers sit face to face at the middle of the west edge with a
  250 um channel between them for ingest and the window reader. The record
  pins enter that channel.
- The histogram is a 2 x 4 array in the east half. Its rows face each other
  in pairs across two 200 um channels that hold the bank pipelines, each
  bank's read and write flops in front of its pins. A 120 um strip at the east
  edge holds the flush merge, decay and output buffer.
- The span generator sits at the array's west mouth and reaches into both
  bank channels.
- Each unit has a placement region sized from its own cell area at 65%. The
  coefficient store (four times the plan's estimate, because each lane
  selects its 96 coefficient bits from the 16 phases of the active set) takes
  the north-west under its macro. Ingest and the window reader take the
  channel between the buffers and a column east of them. Lanes 2 to 7 share
  the area south of the lower buffer and the band under the array, and lanes
  0 and 1 the band over it with the registers. The banks and the span
  generator keep their regions through timing-driven placement; the other
  regions only guide the first placement.
- The clock pin is at the middle of the south edge, with the reset, the
  phase input and the test pins beside it.

Power grid
~~~~~~~~~~

Metal1 rails run along the rows and rise in via stacks to TopMetal1 straps
3 um wide at a 75.6 um pitch, which are the block's supply pins. The chip
joins them from TopMetal2, which the block leaves free. Over every macro,
Metal5 straps 2.2 um wide at a 30 um pitch cross the macro's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. The
plan's Metal5 straps over the cell rows are left out: the rails reach
TopMetal1 directly, and Metal5 stays free for signals there.

Static IR drop is signed off with the supplies fed where the chip's TopMetal2
straps are assumed to cross the block's TopMetal1 straps: each net at a 180 um
pitch, ``VDD`` at y = 45 + 180 k um and ``VSS`` at y = 135 + 180 k um, joined
by TopVia2 at every crossing (396 ``VDD`` and 360 ``VSS`` points, written by
``scripts/power_feed.tcl``). The worst drop is 0.109% (1.30 mV, ``VSS``) at the typical corner on
the workload (run record Sixth whole sign-off and release 1.0). Fed only at
both ends of each strap, as a bound, it is 0.405% VDD (4.86 mV), 0.382% VSS (4.59 mV).

Cell list
---------

The yield-approved list removes 4-input NAND and NOR, 4:1 mux, tri-state
cells, latches other than the clock gates, delay cells, and the smallest drive
of every combinational cell with three or more inputs. A script reads the
kit's Liberty at build time and writes the don't-use set. Synthesis,
placement, the clock tree, hold repair and ECOs all run with it, and a
cell-usage report of the netlist counts every cell type and fails on any
removed one.

Speed grade and timing correlation (release 1.3)
------------------------------------------------

Release 1.3 is release 1.2's RTL, pins, outline and macro places at 7.40 ns
(135 MHz), built again from synthesis. No cycle is added anywhere: the bench's
27,674 cycles and its rates stay release 1.2's, since the drawing rate already
prints at its 0.9932 floor (design review S1). The SRAM read budget above
sets the grade.

The flow times the corners as sign-off does (run record Release 1.3 speed
grade, Correlation):

- Sign-off extracts the routed DEF once with OpenROAD's extractor, the kit's
  rules and the technology LEF's cut resistances (Cont 22, Via1 to Via4 20,
  TopVia1 4, TopVia2 2.2 ohms), and reads the slow corner at 1.12 times that
  capacitance and the fast corner at 0.88 times.
- Placement, the tree and global route estimate with the platform's wire
  values, the LEF's cut resistances, and each scene's factor (1.12 at slow,
  0.88 at fast).
- The routed stages extract with the LEF's cut resistances and give each scene
  its corner's factor. Their setup at slow was within 9 ps of sign-off's on
  release 1.2's routed design.
- The layout tool's own extractor reads the clock trunks' nets with about 18%
  more capacitance than OpenROAD's, which moved single SRAM clock offsets by up
  to 37 ps. The ECO stage's last clock rounds and hold repair, and the clock
  report of a release, therefore use OpenROAD's extraction
  (``scripts/signoff_rc.tcl``, ``make clock-report-signoff``).
- Scan shift at the fast corner is a scene of its own in the tree, route,
  finish and ECO stages, so hold is repaired and reported in both modes
  (design review S5).

Two causes of long paths were removed without an RTL change (design review
S2):

- Synthesis builds the trees of nets with many readers out of buffers and
  leaves them for placement to build anew. The flow kept them, and each
  decoded phase line of the coefficient store ran through about ten small
  buffers in series. Placement now takes every synthesis buffer out before it
  places, and repair builds each tree on the placed readers.
- The 768 lane tap nets, from ``u_coef.lane_coef`` to each lane's
  ``filter_coefficient``, keep to Metal4 and Metal5 with their repeaters, so
  the global router no longer leads them round the crowded column east of the
  record buffers. The ECO stage frees them before its rounds: a resized
  repeater on those two layers left the router with spacing faults over
  record buffer 1 that it did not clear.

The clock tree is built as in release 1.2: the tree builder below the root
with leaf clusters of eight sinks within 150 um, the SRAM clock pins hung
back on it after the tree at a point that clocks each macro 0.30 to 0.45 ns
ahead of its flops, and the ECO stage's macro buffer and leaf sizing. The
plan's own trunk to each region was not built. The ECO stage's last rounds
stand in for it, on OpenROAD's extraction, up to five times:

- the macros are aimed 20 ps inside their window's early side (middle
  0.35 ns), so that the earliest sinks, macro clock pins, come later;
- a leaf whose sinks come later than the earliest sink plus 0.56 ns tries every
  size, then its parents up to three levels;
- a late gated group's gate, and a late leaf that drives no SRAM's flop, take
  their clock one level higher where that net has a load to spare. In release
  1.3 that moved the record stream's and the window batch's gates and nine
  leaves of the south-west lanes and the window FIFO.

This window and skew check with its trim is the last step after every repair;
only fill follows it (design review S4).

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - how it was made
   * - 1.0
     - 3637342
     - from synthesis
   * - 1.1
     - 78d144c
     - ``STATUS.SATURATED`` as an ECO of 51 cells (13 registers) on release 1.0's routed database; run record
       Release 1.1 ECO
   * - 1.2
     - a07f026
     - release 1.1's function from synthesis, with the clock gating of section Clock gating; run record Release 1.2 power recovery
   * - 1.3
     - 228871a
     - release 1.2's RTL at 7.40 ns from synthesis, on a flow that times sign-off's corners; run record Release 1.3
       speed grade
   * - 1.4
     - c6eda0a
     - release 1.3 with two RTL repairs (section Record ingest, and the histogram's count in section Counters),
       from synthesis at 7.40 ns; run record Release 1.4 repairs
   * - 1.5
     - e70d8bf
     - release 1.4 with one RTL repair (an AXI4-Lite write or read is taken only at an edge where its valids
       are high with the readies; interface specification, Resets), as a patch of two gates on release 1.4's
       routed database, which ``make patch-base`` rebuilds from release 1.4's commit; run record Release 1.5
       repair

Release 1.1's RTL change is part of ``rtl/`` since release 1.2, and the ECO's patches, script and sign-off
configuration are no longer in the sources. ``make release-1.0`` to ``make release-1.4``
rebuild an earlier release from its own commit in a worktree under ``build/releases`` and run that commit's
sign-off. Release 1.5's patch stage (``flow/patch.tcl``) is part of the sources and of the build; the flow
from synthesis beside it is the one of release 1.5's first layout runs, which release 1.5 does not use.

The scan chain lengths are given by ``make scan-sim`` for each release; for release 1.2 they are in the run
record.
