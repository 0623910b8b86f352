Maracas-WFR interface
=====================

Maracas-WFR draws oscilloscope records into an intensity histogram. Records
arrive as 8-bit samples on a 64-bit AXI4-Stream. Each record segment is
interpolated by polyphase sin(x)/x lanes, reduced to one vertical span per
screen column and counted into a tile of 32 columns by 256 rows of 16-bit
saturating counts. A flush streams the tile to the display memory block on a
second 64-bit AXI4-Stream. Software sets the block up through AXI4-Lite
registers. This note gives everything that can be seen at the ports and
registers. The block is built with ``LANES`` interpolation lanes (8, or 4).

Ports
-----

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to the AXI4-Lite clock (the core clock divided by two), and the two
resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``lite_phase``
     - in
     - 1
     - high in the core cycle that ends on a rising edge of the AXI4-Lite clock
   * - ``s_axis_rec_tdata``
     - in
     - 64
     - record stream data, eight samples a beat, oldest in bits 7:0
   * - ``s_axis_rec_tvalid``, ``s_axis_rec_tready``
     - in, out
     - 1, 1
     - record stream handshake
   * - ``s_axis_rec_tlast``
     - in
     - 1
     - last beat of a batch
   * - ``s_axis_rec_tuser``
     - in
     - 1
     - marks a batch header beat; must be low on every other beat
   * - ``m_axis_flush_tdata``
     - out
     - 64
     - four counts a beat, lowest row in bits 15:0
   * - ``m_axis_flush_tvalid``, ``m_axis_flush_tready``
     - out, in
     - 1, 1
     - flush stream handshake
   * - ``m_axis_flush_tlast``
     - out
     - 1
     - last beat of a tile
   * - ``m_axis_flush_tuser``
     - out
     - 11
     - bit 0 first beat of a tile, bits 2:1 channel, bits 10:3 tile number
   * - ``s_axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, write strobes, no protection signals
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Clocking and timing at the ports
--------------------------------

``clk`` runs at 135 MHz (7.40 ns) from release 1.3 on, the chip's faster bin;
releases 1.0 to 1.2 ran it at 127.5 MHz (7.84 ns). The AXI4-Lite clock outside
the block is the chip's divide-by-two of ``clk`` (67.5 MHz), and its rising edges fall on
rising edges of ``clk``. The block does not receive that clock. It receives its
phase on ``lite_phase`` instead and builds the same clock inside. ``lite_phase``
must alternate every core cycle and be high in the cycle that ends on a rising
edge of the AXI4-Lite clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_rec_*``, ``m_axis_flush_*``, ``lite_phase``
     - ``clk``
     - 3.1 ns
     - 3.9 ns
   * - ``s_axil_*``
     - AXI4-Lite clock
     - 7.1 ns
     - 7.1 ns
   * - every port, scan shift at 25 MHz
     - ``clk``
     - 10 ns
     - 10 ns

Delays count from the mean clock arrival at the port registers. Every input
is taken as driven by a ``sg13g2_buf_4`` and every output as loading 20 fF.

Record stream
-------------

Records come in batches. A batch holds record segments of one channel for one
32-column screen tile. Its first beat is the batch header, marked by
``s_axis_rec_tuser`` high. ``tlast`` marks its last beat. The source must keep
``tuser`` low on every other beat. The block reads ``tuser`` only where a batch
header is expected, and takes the first beat with ``tuser`` there as a header.

.. list-table:: Batch header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``CHANNEL``
     - channel 0 to 3; selects the settings that the batch is drawn with
   * - 15:8
     - ``TILE``
     - tile number 0 to 255
   * - 23:16
     - ``SEGMENTS``
     - number of segments that follow, 0 to 255
   * - 24
     - ``FLUSH``
     - flush the tile after this batch

Every other bit is ignored. Each segment is a segment header beat followed by
its sample beats.

.. list-table:: Segment header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 4:0
     - ``START``
     - first screen column of the segment, 0 to 31
   * - 13:8
     - ``COUNT``
     - number of columns, 1 to 32, with ``START + COUNT`` at most 32
   * - 16
     - ``RECORD_START``
     - 1 where the record begins with this segment, so its first column is not joined to a previous one

A segment of ``COUNT`` columns at ``S`` samples per column carries
``COUNT * S + 8`` samples, eight to a beat with the oldest in the low byte, in
``ceil((COUNT * S + 8) / 8)`` beats. The last beat is padded with bytes that are
not read. The samples start four before the segment's first point. Sample
index ``j`` of the segment (``j`` from -4) is byte ``j + 4`` of the sample
beats. Point 0 lies on sample 0 and the segment's last point lies between
sample ``COUNT * S - 1`` and sample ``COUNT * S``.

A batch holds at most 512 beats after its header. A batch may hold no segment.
The controller sends a channel's batches for one tile back to back and sets
``FLUSH`` on the last. Batches of different channels or tiles may alternate,
but each change costs a flush of the tile (see Histogram and flush).

Malformed batches
~~~~~~~~~~~~~~~~~

The stream never hangs on a malformed batch. Every beat up to ``tlast`` is
accepted. The batch's complete, legal segments are drawn and a sticky STATUS
bit is set.

.. list-table::
   :header-rows: 1

   * - case
     - what is drawn
     - STATUS bit
   * - more than 512 beats after the header
     - segments wholly inside the first 512 beats; the rest is dropped
     - ``OVERFLOW``
   * - ``tlast`` before the last beat of the ``SEGMENTS``-th segment, including on the header itself or inside a segment
     - the segments that were complete
     - ``SHORT``
   * - beats after the ``SEGMENTS``-th segment and before ``tlast``
     - the ``SEGMENTS`` segments; the extra beats are dropped
     - ``LONG``
   * - a segment with ``COUNT`` of 0, ``COUNT`` above 32 or ``START + COUNT`` above 32
     - the other segments; the segment's length still follows from its ``COUNT``
     - ``ILLEGAL``
   * - a beat without ``tuser`` where a batch header is expected
     - nothing; beats are dropped up to the next beat with ``tuser``
     - ``FRAMING``

Each bit is set whenever its case holds, so one batch can set several: a
batch that overflows also sets ``SHORT`` if its declared segments are not
complete within the first 512 beats, and ``LONG`` if beats follow them.
``ILLEGAL`` is set when the illegal segment's header is taken, even if the
segment is later cut short. ``OVERFLOW``, ``LONG`` and ``FRAMING`` are raised by
every beat of their case.

After a core reset the block drops beats until the first beat with ``tuser``
(without setting ``FRAMING``), so a batch cut by the reset is never decoded from
its middle.

Flow control
~~~~~~~~~~~~

The block holds two batches, one being drawn and one being received.
``s_axis_rec_tready`` is low while both buffers are taken, and from core reset
assertion until the histogram's clear pass has ended, and high at all other
times.

Drawing
-------

Channel settings
~~~~~~~~~~~~~~~~

Each channel has four settings in its ``CHn_CONFIG`` register: ``S`` samples
per column (1 to 64), ``L`` interpolation (1 to 16), the coefficient set (0 to
7) and the step threshold (0 to 255). The settings of the batch's channel are
captured when its header is accepted and stay with the batch until it is drawn,
whatever happens to the registers afterwards, AXI4-Lite reset included.

Points
~~~~~~

A segment of ``COUNT`` columns has ``COUNT * S * L`` points. Point ``p`` lies
at sample ``b = floor(p / L)`` with phase ``f = p mod L``. Where
``RECORD_START`` is 0 the block also computes point -1 (``b`` = -1,
``f = L - 1``), which is the last point of the column before the segment, and
uses it only to join the first column. The eight taps of point ``p`` are the
samples ``x[b - 3]`` to ``x[b + 4]``.

The filtered value is

.. code-block:: text

   acc = sum over k = 0..7 of C[f][k] * x[b - 3 + k]
   filtered = clamp((acc + 512) >> 10, 0, 255)

where ``C[f][k]`` are the 12-bit two's-complement coefficients of the active set
(1.0 is 1024) and ``>>`` is an arithmetic shift. The linear value is

.. code-block:: text

   w = floor(f * 1024 / L)
   linear = (x[b] * (1024 - w) + x[b + 1] * w + 512) >> 10

A point takes the linear value where any two adjacent taps differ by more than
the step threshold, that is where ``|x[b - 3 + k + 1] - x[b - 3 + k]| > STEP``
for some ``k`` from 0 to 6, and the filtered value otherwise. A threshold of
255 therefore never selects the linear value.

Spans and beats
~~~~~~~~~~~~~~~

Column ``c`` of the segment (``c`` from 0) owns points ``c * S * L`` to
``(c + 1) * S * L - 1`` and is drawn in screen column ``START + c`` of the
tile. Its span runs from the least to the greatest of its own points and the
last point of the column before it. The first column joins point -1 where
``RECORD_START`` is 0, and uses its own points only where ``RECORD_START`` is 1.
A point of value ``v`` lies in row ``v``.

Each row of each covered column in the span gains one count in the tile, up to
65535, where it stays. A count therefore equals the number of spans drawn over
that row and column since the last flush or clear, saturated at 65535.

Coefficients
~~~~~~~~~~~~

The coefficient memory holds eight sets. A set is 16 phases of 8 taps. Word
``{SET, PHASE, HALF}`` (8 bits) holds taps ``4 * HALF`` to ``4 * HALF + 3`` of
that phase, tap ``4 * HALF + i`` in bits ``12 * i + 11`` to ``12 * i``. Software
writes one 48-bit word at a time through ``COEF_ADDR``, ``COEF_DATA_LO`` and
``COEF_DATA_HI``.

Before a batch is drawn its set is loaded into the active set unless the
active set is valid, already holds that set, and the set has not been written
since it was loaded. A load takes 32 reads of the memory and up to 40 cycles.
A coefficient write that arrives during a load waits for it to end, and so
reaches later loads but not the batch being loaded. A write that completes
before a batch's load starts is used by that batch. Core reset makes the
active set invalid, so the first batch after it always loads.

Rates
~~~~~

One lane computes one point a clock and the histogram takes one 16-row beat a
clock, where a span covering rows ``lo`` to ``hi`` makes
``B = (hi >> 4) - (lo >> 4) + 1`` beats.

- A column takes at most ``max(ceil(S * L / LANES), B) + 1`` clocks, whatever
  the column before it. Its beats overlap the next column's points, and the
  one clock covers the point FIFO's refill after a column whose beats outlast
  the next column's points, columns whose lane clocks and beats are equal or
  nearly agree included.
- A segment takes at least ``1 + ceil((COUNT * S + 8) / 8)`` buffer reads, and
  at ``L = 1`` the single-port record buffer bounds the lanes, so a segment
  takes the greater of that and the sum over its columns. From ``L = 2`` the
  next segment's header and first words are read ahead, so a segment change
  costs no lane cycle wherever a segment has at least as many groups of
  ``LANES`` points as buffer reads. A shorter segment (S = 1, L = 2, one
  column, say) takes the greater of its groups and its reads.
- Each batch adds at most ``16 + ceil(S * L / LANES)`` clocks of pipeline
  time (its first column's points, and the stages from the window reader to
  the histogram), which the formulas leave out.
- A segment takes up to two clocks more: its last clock of points may leave
  lanes idle, and the point -1 takes one lane slot.
- A tile costs 2048 clocks of flush, and each batch up to 40 clocks of
  coefficient load.

Histogram and flush
-------------------

The histogram holds one tile of one channel. It has a *holds data* flag that
the first beat of a span sets and that a flush or clear resets. The tile is
flushed:

- after a batch whose header has ``FLUSH`` set, always,
- before a batch whose channel or tile differs from the held tile's, if the
  histogram holds data,
- on a ``CONTROL.FLUSH`` command, always, at the next batch boundary that the
  histogram reaches, or at once where no batch is being counted. Whether a
  batch that is still in the lanes when the command arrives is counted before
  or after that flush is free.

These decisions are taken in batch order at the histogram, once the batch
ahead has been counted, so two tiles never mix, however short the batches. Commands that
arrive while a flush is pending or running merge into it. A command that is
pending when any flush starts is served by that flush.

A flush streams the tile as 2048 beats, column 0 to 31, and within a column
rows ascending, four rows a beat: beat ``64 * c + k`` carries rows ``4k`` to
``4k + 3`` of column ``c``, row ``4k`` in bits 15:0. The first beat has
``tuser[0]`` set, every beat carries the channel and tile number of the held
tile, and the last beat has ``tlast``. Each count leaves as
``(count * DECAY) >> 8``, with ``DECAY`` captured when the flush starts. The
flushed tile is cleared to zero, the *holds data* flag is reset, and
``STATUS.FLUSH_DONE`` is set.

The held tile's channel and tile number are those of the last batch that was
counted, and channel 0 tile 0 after a core reset.

Saturation
~~~~~~~~~~

A count stops at 65,535. From release 1.1 on, a span beat that hits a count
which already holds 65,535 sets ``STATUS.SATURATED`` (bit 5), and the hit is
not counted. A hit that brings a count to 65,535 does not set it, and neither
the clear pass nor a flush ever sets it. Every hit is judged on the count as
it stands after all earlier hits on that word, so back-to-back hits on one
word set the bit exactly as hits spaced apart do: if 65,537 hits reach a count
of 0, the last two set it, whatever their spacing. Firmware can use the bit
to flush a tile sooner; ``DECAY`` cannot prevent saturation, because it scales
counts only as they leave. Release 1.0 has no bit 5, and reads it as 0. ``ID``
is the same in both releases.

The bit is set at most eight core cycles after the edge at which the hit's
write commits, so a ``STATUS`` read that starts after a batch's last beat has
been counted and a further 16 core cycles have passed sees it.

Registers
---------

Registers are 32 bits wide at word addresses. An access to an address with
bits 1:0 not zero, or to one not in the table, with or without strobes,
answers ``SLVERR`` and has no effect; reads of it return 0. Write strobes select the bytes written. Fields not in the table
read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5746_52nn
     - bits 7:0 ``LANES``, bits 31:8 0x574652
   * - 0x004
     - ``CONTROL``
     - WO
     - 
     - bit 0 ``FLUSH``, bit 1 ``PERF_CLEAR``; writing 1 issues the command
   * - 0x008
     - ``STATUS``
     - RW1C, RO
     - 0
     - sticky, write 1 to clear: bit 0 ``OVERFLOW``, 1 ``SHORT``, 2 ``LONG``, 3 ``ILLEGAL``, 4 ``FRAMING``, 5 ``SATURATED`` (release 1.1 on; 0 in release 1.0), 8 ``FLUSH_DONE``; read only: bit 16 ``CORE_READY`` (core out of reset and clear pass ended), bit 17 ``COEF_BUSY`` (a coefficient write waits for its commit), bit 18 ``FLUSH_PENDING`` (a ``CONTROL.FLUSH`` command waits, or a flush runs)
   * - 0x00C
     - ``DECAY``
     - RW
     - 256
     - bits 8:0; values above 256 act as 256
   * - 0x010 + 4n
     - ``CHn_CONFIG``, n = 0..3
     - RW
     - 0xFF00_0000
     - bits 5:0 ``S - 1``, bits 11:8 ``L - 1``, bits 18:16 ``SET``, bits 31:24 ``STEP``
   * - 0x020
     - ``COEF_ADDR``
     - RW
     - 0
     - bits 7:0 word address
   * - 0x024
     - ``COEF_DATA_LO``
     - RW
     - 0
     - bits 31:0 of the word
   * - 0x028
     - ``COEF_DATA_HI``
     - RW
     - 0
     - bits 15:0 are bits 47:32 of the word; a write commits the word
   * - 0x030
     - ``PERF_POINTS``
     - RO
     - 0
     - points computed by the lanes, point -1 included
   * - 0x034
     - ``PERF_ROOM_CYCLES``
     - RO
     - 0
     - cycles from a batch's first group of points to its last in which the point FIFO had room
   * - 0x038
     - ``PERF_BEATS``
     - RO
     - 0
     - span beats counted by the histogram
   * - 0x03C
     - ``PERF_SPAN_CYCLES``
     - RO
     - 0
     - cycles in which the beat generator held a span with beats still to issue, the cycle of a span's last beat included, flush and clear excluded; up to two beats issued while a flush runs are left out
   * - 0x040
     - ``PERF_DRAW_CYCLES``
     - RO
     - 0
     - cycles from the start of a batch's drawing, after its coefficient load, until its end is counted by the histogram, flush and clear excluded; a cycle counts once, however many batches are under way

Write behaviour
~~~~~~~~~~~~~~~

A write to ``COEF_DATA_HI`` with any strobe set stores its bytes and commits
``{COEF_DATA_HI[15:0], COEF_DATA_LO}`` to word ``COEF_ADDR`` of the coefficient
memory. Its write response waits for the commit, which takes a few cycles, or
up to 40 cycles when a coefficient load is under way. ``COEF_ADDR`` then
increments, wrapping from 255 to 0, so a set can be written as 64 writes in a
row. The memory cannot be read back. ``COEF_DATA_LO``, ``COEF_DATA_HI`` and
``COEF_ADDR`` read back as last written.

``CONTROL.FLUSH`` requests a flush as described above and answers ``OKAY`` at
once. ``CONTROL.PERF_CLEAR`` sets the five ``PERF_*`` counters to 0. The
counters wrap at 2^32.

A coefficient commit or a flush command while ``STATUS.CORE_READY`` is 0
answers ``SLVERR`` and has no effect (``COEF_ADDR`` does not increment). A
coefficient write whose commit is still waiting when core reset is asserted
also answers ``SLVERR``, is never committed, and leaves ``COEF_ADDR`` as it
was; ``COEF_DATA_HI`` keeps the bytes written. A read of ``CONTROL`` returns 0. Writes to read-only registers, and
writes with no strobe set, answer ``OKAY`` and change nothing.

Ordering
~~~~~~~~

The slave takes one write and one read at a time. It accepts a write when
both its address and data are valid, in the same cycle. A read and a write may
be under way together, and their order is free: a read of a register that a
write changes returns the old or the new value. A register write affects the
next batch whose header is accepted after the write response, or the next
flush that starts after it (``DECAY``). A sticky STATUS bit whose event
coincides with a write that clears it stays set, ``SATURATED`` included: the
set wins over a write of 1 in the same AXI4-Lite cycle, and an event that
reaches the register after the write clears it sets it again. A core event
sets its STATUS bit within four core cycles (``SATURATED``: as given under
Saturation), and a command reaches the core as exactly one core cycle,
whatever the phase of ``lite_phase`` at the write.

Resets
------

Each reset is asserted asynchronously at its pin and acts inside the block in
its own clock domain within three cycles of that domain's clock, both when it
is asserted and when it is released. No port accepts a transfer while the
logic behind it is in reset.

Core reset alone (``rst_n``):

- The record buffers are emptied, the lane, span and histogram pipelines are
  emptied, the active coefficient set becomes invalid and the held tile becomes
  channel 0 tile 0 with no data.
- ``s_axis_rec_tready`` and ``m_axis_flush_tvalid`` go low and stay low until
  the histogram's clear pass, which writes zero to all 256 x 32 counts in 512
  cycles, has ended. ``STATUS.CORE_READY`` is 0 over the same time.
- A flush under way ends without ``tlast`` and without ``FLUSH_DONE``. The
  display memory block resumes at the next beat with ``tuser[0]`` set. A flush
  command still pending in the core is dropped.
- The block then drops record beats up to the next batch header.
- The registers keep their values. The ``PERF_*`` counters return to 0; a
  reset of one or two cycles may leave the events of the cycle in which it
  acts counted afterwards.
- ``STATUS.SATURATED`` keeps its value. A hit that the histogram took
  before the reset acted still sets it, though the clear pass then clears its
  count, and beats still in the lanes are dropped with their hits. Since which
  beats the histogram has taken is not seen at the ports, whether a batch that
  meets a core reset sets the bit is free.

AXI4-Lite reset alone (``s_axil_aresetn``):

- The registers return to their reset values, sticky STATUS bits and the
  ``PERF_*`` counters included. A saturation event that reaches ``STATUS``
  while the reset acts is lost. Whether a hit whose write commits in the
  eight core cycles before the reset acts, or while it acts, sets
  ``SATURATED`` is free; every later one sets it.
  The AXI4-Lite handshakes are held off (``awready``, ``wready``, ``arready``,
  ``bvalid`` and ``rvalid`` low) until the reset is released. A write or read
  is taken only at an edge where its valids are high with the readies, so one
  whose readies are high when the reset falls, with the valids then low as
  AXI requires during reset, is neither performed nor answered.
- The core goes on. A batch already accepted is drawn with the settings it
  captured. A flush under way goes on with the ``DECAY`` that it captured. A
  coefficient write not yet committed is dropped and gets no response.
- A flush command pending in the core stays pending.
- The coefficient memory and the active set keep their contents.

In test mode (``test_mode`` high) both resets act straight from their pins.

Scan
----

With ``test_mode`` and ``scan_en`` high, every flop of the block lies on one of
eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``clk`` at up to
25 MHz, with every clock gate open.
