// Interpolating waveform rasterizer: record ingest, polyphase lanes, span generator and histogram.
module maracas_wfr #(
  parameter int LANES = 8
) (
  // CLOCK AND CONTROL
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_phase,

  // RECORD STREAM
  input  logic [63:0] s_axis_rec_tdata,
  input  logic        s_axis_rec_tvalid,
  output logic        s_axis_rec_tready,
  input  logic        s_axis_rec_tlast,
  input  logic        s_axis_rec_tuser,

  // FLUSH STREAM
  output logic [63:0] m_axis_flush_tdata,
  output logic        m_axis_flush_tvalid,
  input  logic        m_axis_flush_tready,
  output logic        m_axis_flush_tlast,
  output logic [10:0] m_axis_flush_tuser,

  // REGISTERS
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import wfr_pkg::*;

  // CLOCKS AND RESETS
  logic clk_lite;
  logic core_rst_n;
  logic lite_rst_n;

  wfr_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .lite_phase     (lite_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_lite       (clk_lite),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n)
  );

  // REGISTERS
  channel_config_t [3:0] ch_config;
  logic [8:0]  decay;
  logic        flush_cmd;
  logic        coef_req;
  logic [7:0]  coef_addr;
  logic [47:0] coef_data;
  logic        coef_done;
  logic        core_ready;
  logic        flush_pending;
  logic        flush_done;
  logic        saturated;
  logic [4:0]  ingest_event;
  logic [3:0]  perf_points;
  logic        perf_room;
  logic        perf_beat;
  logic        perf_span;
  logic        perf_draw;

  wfr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .clk_lite       (clk_lite),
    .core_rst_n     (core_rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_phase     (lite_phase),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .ch_config      (ch_config),
    .decay          (decay),
    .flush_cmd      (flush_cmd),
    .coef_req       (coef_req),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_done      (coef_done),
    .core_ready     (core_ready),
    .flush_pending  (flush_pending),
    .status_event   ({saturated, flush_done, ingest_event}),
    .perf_points    (perf_points),
    .perf_room      (perf_room),
    .perf_beat      (perf_beat),
    .perf_span      (perf_span),
    .perf_draw      (perf_draw)
  );

  // RECORD INGEST
  logic [1:0]       buf_full;
  logic [1:0][9:0]  buf_words;
  logic [1:0][8:0]  buf_segments;
  batch_t [1:0]     buf_batch;
  logic [1:0]       buf_release;
  logic             rd_en;
  logic             rd_buf;
  logic [8:0]       rd_addr;
  logic [63:0]      rd_data;

  wfr_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hist_ready        (core_ready),
    .s_axis_rec_tdata  (s_axis_rec_tdata),
    .s_axis_rec_tvalid (s_axis_rec_tvalid),
    .s_axis_rec_tready (s_axis_rec_tready),
    .s_axis_rec_tlast  (s_axis_rec_tlast),
    .s_axis_rec_tuser  (s_axis_rec_tuser),
    .ch_config         (ch_config),
    .buf_full          (buf_full),
    .buf_words         (buf_words),
    .buf_segments      (buf_segments),
    .buf_batch         (buf_batch),
    .buf_release       (buf_release),
    .rd_en             (rd_en),
    .rd_buf            (rd_buf),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .status_event      (ingest_event)
  );

  // WINDOW READER
  logic                   load_req;
  logic [2:0]             load_set;
  logic                   coef_ready;
  logic [LANES-1:0][3:0]  lane_phase_w;
  logic [3:0]             l_minus1_w;
  logic [LANES-1:0]       lane_issue_w;
  logic                   span_room;
  logic                   grp_valid;
  kind_t                  grp_kind;
  batch_t                 grp_batch;
  logic [14:0][7:0]       win_data;
  logic [13:0]            win_pair;
  logic [LANES-1:0][2:0]  lane_offset;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       col_end;
  logic                   join_point;
  logic                   seg_first;
  logic [4:0]             start_col;
  logic                   draw_start;

  wfr_window #(
    .LANES (LANES)
  ) u_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .buf_full     (buf_full),
    .buf_words    (buf_words),
    .buf_segments (buf_segments),
    .buf_batch    (buf_batch),
    .buf_release  (buf_release),
    .rd_en        (rd_en),
    .rd_buf       (rd_buf),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .load_req     (load_req),
    .load_set     (load_set),
    .coef_ready   (coef_ready),
    .lane_phase_w (lane_phase_w),
    .l_minus1_w   (l_minus1_w),
    .lane_issue_w (lane_issue_w),
    .span_room    (span_room),
    .grp_valid    (grp_valid),
    .grp_kind     (grp_kind),
    .grp_batch    (grp_batch),
    .win_data     (win_data),
    .win_pair     (win_pair),
    .lane_offset  (lane_offset),
    .lane_valid   (lane_valid),
    .col_end      (col_end),
    .grp_join     (join_point),
    .seg_first    (seg_first),
    .start_col    (start_col),
    .perf_room    (perf_room),
    .draw_start   (draw_start)
  );

  // COEFFICIENT STORE
  // A request is withheld until the clear pass has ended, so one that was waiting at a core reset
  // never commits before the registers have answered it with SLVERR.
  logic [LANES-1:0][7:0][11:0] lane_coef;
  logic [LANES-1:0][10:0]      lane_weight;

  wfr_coef #(
    .LANES (LANES)
  ) u_coef (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .coef_req     (coef_req & core_ready),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_done    (coef_done),
    .load_req     (load_req),
    .load_set     (load_set),
    .coef_ready   (coef_ready),
    .lane_phase_w (lane_phase_w),
    .l_minus1_w   (l_minus1_w),
    .lane_issue_w (lane_issue_w),
    .lane_coef    (lane_coef),
    .lane_weight  (lane_weight)
  );

  // INTERPOLATION LANES
  logic [LANES-1:0][7:0] lane_point;
  logic [LANES-1:0]      lane_point_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    wfr_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .valid       (grp_valid & lane_valid[lane]),
      .win_data    (win_data),
      .win_pair    (win_pair),
      .offset      (lane_offset[lane]),
      .coef        (lane_coef[lane]),
      .weight      (lane_weight[lane]),
      .point_valid (lane_point_valid[lane]),
      .point       (lane_point[lane])
    );
  end

  // SPAN GENERATOR
  logic        beat_valid;
  logic        beat_ready;
  kind_t       beat_kind;
  logic [4:0]  beat_col;
  logic [3:0]  beat_group;
  logic [15:0] beat_mask;
  batch_t      beat_batch;
  logic        hist_busy;

  wfr_span #(
    .LANES (LANES)
  ) u_span (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .grp_valid        (grp_valid),
    .grp_kind         (grp_kind),
    .grp_batch        (grp_batch),
    .lane_valid       (lane_valid),
    .col_end          (col_end),
    .grp_join         (join_point),
    .seg_first        (seg_first),
    .start_col        (start_col),
    .lane_point       (lane_point),
    .lane_point_valid (lane_point_valid),
    .span_room        (span_room),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_kind        (beat_kind),
    .beat_col         (beat_col),
    .beat_group       (beat_group),
    .beat_mask        (beat_mask),
    .beat_batch       (beat_batch),
    .hist_busy        (hist_busy),
    .perf_span        (perf_span),
    .perf_points      (perf_points)
  );

  // HISTOGRAM AND FLUSH
  logic            flush_start;
  logic [8:0]      flush_decay;
  logic [1:0]      flush_channel;
  logic [7:0]      flush_tile;
  logic            flush_read;
  logic [8:0]      flush_address;
  logic [1:0]      flush_pair;
  logic [7:0][31:0] flush_data;
  logic            flush_end;

  wfr_hist u_hist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_col      (beat_col),
    .beat_group    (beat_group),
    .beat_mask     (beat_mask),
    .beat_batch    (beat_batch),
    .flush_cmd     (flush_cmd),
    .decay         (decay),
    .draw_start    (draw_start),
    .core_ready    (core_ready),
    .flush_pending (flush_pending),
    .flush_done    (flush_done),
    .hist_busy     (hist_busy),
    .perf_beat     (perf_beat),
    .perf_draw     (perf_draw),
    .saturated     (saturated),
    .flush_start   (flush_start),
    .flush_decay   (flush_decay),
    .flush_channel (flush_channel),
    .flush_tile    (flush_tile),
    .flush_read    (flush_read),
    .flush_address (flush_address),
    .flush_pair    (flush_pair),
    .flush_data    (flush_data),
    .flush_end     (flush_end)
  );

  wfr_flush u_flush (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .flush_start         (flush_start),
    .flush_decay         (flush_decay),
    .flush_channel       (flush_channel),
    .flush_tile          (flush_tile),
    .flush_read          (flush_read),
    .flush_address       (flush_address),
    .flush_pair          (flush_pair),
    .flush_data          (flush_data),
    .flush_end           (flush_end),
    .m_axis_flush_tdata  (m_axis_flush_tdata),
    .m_axis_flush_tvalid (m_axis_flush_tvalid),
    .m_axis_flush_tready (m_axis_flush_tready),
    .m_axis_flush_tlast  (m_axis_flush_tlast),
    .m_axis_flush_tuser  (m_axis_flush_tuser)
  );

  // SCAN
  // Chains are stitched in the layout flow; until then the outputs stay low.
  assign scan_out = '0;

endmodule
