First synthesis
===============

The first synthesis of the whole RTL decides LANES. The plan sets it to whichever of 4 and 8 comes nearer
the estimate of 105,000 instances, provided the netlist stays within the 150,000 cells that the sign-off
command fits in one level. It also gives the RTL its first list of slow paths.

We synthesized with ``make synth`` at the slow corner (1.08 V, 125 C), with the yield-approved list applied
as don't-use (31 of the kit's 84 cells), every register kept under its RTL name, clock gating on
``sg13g2_slgcp_1`` and wire loads from the kit's LEF. LANES = 4 ran through the same script into a folder
of its own. Both netlists passed the cell-usage report with no removed cell.

Cell counts
-----------

=========================================  ============  ============
Figure                                     LANES = 8     LANES = 4
=========================================  ============  ============
Cells, all                                 97,283        59,346
Cells without buffers                      93,750        57,210
Buffers (``sg13g2_buf_*``)                 3,533         2,136
Flip-flops                                 12,397        9,233
Clock gates, inferred and instantiated     1,518         1,063
SRAM macros                                11            11
Cell area, macros aside (um2)              1,485,928     979,647
Synthesis estimate of setup slack (ns)     +0.33         +0.31
=========================================  ============  ============

The two tie cells are counted among the cells. The layout adds scan flops, the clock tree and hold
buffers on top of these figures.

We keep LANES = 8. Its 97,283 cells lie 7% under the plan's 105,000 and well inside 150,000, while four
lanes would give 59,346. A run with the units kept apart (220 cells more in all) shows where the plan and
the RTL part:

=====================================  ============  ===========
Unit                                   Plan          Synthesis
=====================================  ============  ===========
Lanes, 8 copies                        68,000        47,655
Coefficient store and active set       6,000         24,322
Ingest and window reader               7,000         9,579
Span generator                         5,000         4,297
Histogram update                       12,000        4,920
Flush and registers                    7,000         6,509
=====================================  ============  ===========

A lane builds in about 5,960 cells, not 8,500. The coefficient store is four times its estimate, because
each lane selects its 96 coefficient bits from the 16 phases of the active set in flops, which is the
work of some 11,500 two-input multiplexers at eight lanes.

Slow paths
----------

The ten worst endpoints of the netlist, timed with ideal clocks and wires by fan-out before any repair,
are all lane products, the 8 x 12 multiplication in one stage::

    Endpoint gen_lane[7].u_lane.product[159]$_DFFE_PP_/D, slack -0.8080, from gen_lane[7].u_lane.tap[57]$_DFFE_PP_/CLK
    Endpoint gen_lane[4].u_lane.product[159]$_DFFE_PP_/D, slack -0.8043, from gen_lane[4].u_lane.tap[57]$_DFFE_PP_/CLK
    Endpoint gen_lane[3].u_lane.product[159]$_DFFE_PP_/D, slack -0.6989, from gen_lane[3].u_lane.tap[57]$_DFFE_PP_/CLK
    Endpoint gen_lane[7].u_lane.product[19]$_DFFE_PP_/D, slack -0.6713, from gen_lane[7].u_lane.tap[3]$_DFFE_PP_/CLK
    Endpoint gen_lane[3].u_lane.product[39]$_DFFE_PP_/D, slack -0.6606, from gen_lane[3].u_lane.tap[11]$_DFFE_PP_/CLK
    Endpoint gen_lane[3].u_lane.product[139]$_DFFE_PP_/D, slack -0.6451, from gen_lane[3].u_lane.tap[49]$_DFFE_PP_/CLK
    Endpoint gen_lane[2].u_lane.product[159]$_DFFE_PP_/D, slack -0.6381, from gen_lane[2].u_lane.tap[59]$_DFFE_PP_/CLK
    Endpoint gen_lane[0].u_lane.product[19]$_DFFE_PP_/D, slack -0.6321, from gen_lane[0].u_lane.tap[3]$_DFFE_PP_/CLK
    Endpoint gen_lane[7].u_lane.product[158]$_DFFE_PP_/D, slack -0.6162, from gen_lane[7].u_lane.tap[57]$_DFFE_PP_/CLK
    Endpoint gen_lane[5].u_lane.product[159]$_DFFE_PP_/D, slack -0.6159, from gen_lane[5].u_lane.tap[59]$_DFFE_PP_/CLK

With the buffering that layout will add, the synthesis estimate meets the clock by 0.33 ns. Its latest
paths are a 32-bit performance counter in the register block (+0.33 ns), which is built small because the
clock allows it, the lane products (+0.38 ns) and the path from the core reset synchronizer to
``s_axis_rec_tready`` (+0.38 ns). The same netlist in OpenSTA, without wires, gives +0.51 ns on the
histogram read data, which is the macro's 6.56 ns clock-to-output under the late derate.

To see which paths are deep rather than merely built small, we also synthesized against a 6.0 ns clock.
The register paths that failed first were the lane products (-0.12 ns) and the SRAM reads. The ports that
failed were ``m_axis_flush_tlast`` and ``m_axis_flush_tuser``, which come from ``u_flush.sent`` through
logic, and ``s_axis_rec_tready``, which comes from the reset synchronizer through logic. Splitting the lane
multiplication over two stages, and driving those three outputs straight from flip-flops, would give the
layout its margin.

Checks
------

- ``make equiv`` proved the LANES = 8 netlist equal to the RTL (exit 0, 16 s), with ``scan_en`` held at 0
  and the scan outputs left out.
- ``signoff run --early`` on the LANES = 8 netlist passed lock, sdc, constrained and exceptions in both
  modes. It noted that ``rst_n`` and ``s_axil_aresetn`` are timed by their maximum delay alone.

Not checked
-----------

- Every slack above is an estimate before layout, without a clock tree, parasitics or hold.
- The LANES = 4 netlist was not checked for equivalence or run through the early sign-off.
- The RTL was still being written, and its testbench had not yet passed on it.
