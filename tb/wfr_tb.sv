module wfr_tb;
  import wfr_model::*;
  import wfr_stim::*;

  // CLOCK, PHASE AND RESETS
  real period_ns = 7.84;
  real half_ns = 3.92;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_phase = 1'b0;
  logic lite_resetn = 1'b0;

  // RECORD STREAM
  logic [63:0] rec_tdata = '0;
  logic rec_tvalid = 1'b0;
  logic rec_tlast = 1'b0;
  logic rec_tuser = 1'b0;
  wire rec_tready;

  // FLUSH STREAM
  wire [63:0] flush_tdata;
  wire flush_tvalid;
  wire flush_tlast;
  wire [10:0] flush_tuser;
  logic flush_tready = 1'b0;

  // REGISTERS
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  wire awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  logic rready = 1'b0;
  wire [7:0] scan_out;

  maracas_wfr dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lite_phase          (lite_phase),
    .s_axis_rec_tdata    (rec_tdata),
    .s_axis_rec_tvalid   (rec_tvalid),
    .s_axis_rec_tready   (rec_tready),
    .s_axis_rec_tlast    (rec_tlast),
    .s_axis_rec_tuser    (rec_tuser),
    .m_axis_flush_tdata  (flush_tdata),
    .m_axis_flush_tvalid (flush_tvalid),
    .m_axis_flush_tready (flush_tready),
    .m_axis_flush_tlast  (flush_tlast),
    .m_axis_flush_tuser  (flush_tuser),
    .s_axil_aresetn      (lite_resetn),
    .s_axil_awaddr       (awaddr),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_bresp        (bresp),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr       (araddr),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  random_source rng;          // stimulus
  random_source bus_rng;      // handshake timing
  model m;
  int lanes = 8;
  longint cycle = 0;
  longint watchdog = 400000;
  string step = "start";
  int errors = 0;
  int taps[8][16][8];
  int setup_parity = 0;
  bit perf_unsure = 1'b0;     // counts made while the registers were in reset are lost
  bit floating_open = 1'b0;   // a flush command given outside a quiet point may still be pending

  function automatic void fail(string message);
    $display("ERROR at %0.1f ns, cycle %0d, step %s: %s", $realtime, cycle, step, message);
    errors++;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = period_ns / 2.0;
    forever #(half_ns) clk = ~clk;
  end

  // RESET WINDOWS
  // A reset acts on the third edge of its clock after the pin falls. The streams must then stay idle
  // until the clear pass has had its 512 cycles after release, and the AXI4-Lite handshakes until
  // s_axil_aresetn rises. A core reset of one clock may be released before it has acted.
  bit checks_on = 1'b0;
  longint core_assert_cycle = 0;
  longint core_release_cycle = -1;
  bit core_quiet = 1'b0;
  longint lite_edges = 0;
  longint lite_assert_edge = 0;
  bit lite_quiet = 1'b0;
  bit lite_checks_on = 1'b0;
  bit lite_release_request = 1'b0;
  longint lite_release_edge = 0;
  // A core event while the registers are in reset may be lost, so its STATUS bit goes unchecked.
  bit lite_event_window = 1'b0;
  bit window_in_batch = 1'b0;

  // CYCLE LOOP
  // Inputs change at the falling edge; outputs are sampled just before the rising edge, where a
  // handshake is decided.
  bit lite_edge = 1'b0;
  bit axi_turn = 1'b0;

  always @(negedge clk) begin
    drive();
    #(half_ns - 0.05);
    sample();
  end

  function automatic void drive();
    lite_phase = ~lite_phase;
    drive_record();
    drive_sink();
    if (axi_turn) drive_axi();
    axi_turn = 1'b0;
  endfunction

  function automatic void sample();
    cycle++;
    lite_edge = lite_phase;
    core_quiet = cycle >= core_assert_cycle + 4 && (!rst_n || (core_release_cycle >= 0 && cycle <= core_release_cycle + 512));
    sample_record();
    sample_flush();
    if (lite_edge) begin
      lite_edges++;
      lite_quiet = !lite_resetn && lite_edges >= lite_assert_edge + 4;
      if (lite_resetn && lite_edges > lite_release_edge + 8) lite_event_window = 1'b0;
      sample_axi();
      axi_turn = 1'b1;
    end
    if (cycle > watchdog) fail($sformatf("watchdog: no end after %0d cycles", watchdog));
  endfunction

  // RECORD STREAM DRIVER
  beat_t rec_queue[$];
  bit rec_taken = 1'b0;
  int rec_gap = 0;
  int rec_gap_percent = 0;
  int rec_gap_longest = 4;
  bit rec_hold = 1'b0;
  int rec_batch_beat = 0;
  longint rec_beats_total = 0;
  int rec_trigger_beat = -1;
  longint rec_trigger_header = -1;
  bit rec_trigger_hit = 1'b0;
  longint rec_headers = 0;
  longint rec_lasts = 0;
  longint rec_first_after_release = 0;

  function automatic void drive_record();
    if (rec_taken) begin
      void'(rec_queue.pop_front());
      rec_tvalid = 1'b0;
      rec_taken = 1'b0;
      if (rec_gap_percent > 0 && bus_rng.chance(rec_gap_percent)) rec_gap = bus_rng.range(1, rec_gap_longest);
    end
    if (!rec_tvalid) begin
      if (rec_gap > 0) rec_gap--;
      else if (rec_queue.size() > 0 && !rec_hold) begin
        rec_tvalid = 1'b1;
        rec_tdata = rec_queue[0].data;
        rec_tuser = rec_queue[0].user;
        rec_tlast = rec_queue[0].last;
      end
    end
    // junk while idle, which the block must not take
    if (!rec_tvalid) begin
      rec_tdata = bus_rng.word();
      rec_tuser = bus_rng.chance(50);
      rec_tlast = bus_rng.chance(50);
    end
  endfunction

  function automatic void sample_record();
    if (!checks_on) return;
    if ($isunknown(rec_tready)) fail("s_axis_rec_tready is unknown");
    if (core_quiet && rec_tready) fail("s_axis_rec_tready is high during core reset or the clear pass");
    if (rec_tvalid && rec_tready) begin
      rec_taken = 1'b1;
      rec_beats_total++;
      if (rec_queue[0].header) begin
        rec_batch_beat = 0;
        rec_headers++;
      end else rec_batch_beat++;
      if (rec_tlast) rec_lasts++;
      if (rec_trigger_beat >= 0 && rec_batch_beat == rec_trigger_beat && (rec_trigger_header < 0 || rec_headers == rec_trigger_header)) begin
        rec_trigger_hit = 1'b1;
        rec_trigger_beat = -1;
      end
      // A beat taken before a core reset has acted is lost to it. The block may see a malformed batch at
      // any of its beats, so a register reset during the batch leaves its STATUS bits unchecked.
      if (rst_n && !m.reset_acting) begin
        logic [31:0] was = m.events;
        if (!m.in_batch()) window_in_batch = 1'b0;
        window_in_batch |= lite_event_window;
        m.record_beat(rec_tdata, rec_tuser, rec_tlast, $realtime);
        if (window_in_batch) m.unsure |= m.events & ~was;
      end
      if (rec_first_after_release < 0) rec_first_after_release = cycle - core_release_cycle;
    end
  endfunction

  // FLUSH STREAM SINK AND CHECKER
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_SCRIPT = 3;
  int sink_mode = SINK_READY;
  int sink_percent = 70;
  int sink_low = 0;
  int script_beat[$];
  int script_length[$];
  bit flush_open = 1'b0;
  int flush_index = 0;
  logic [9:0] flush_id = '0;
  bit flush_stalled = 1'b0;
  logic [63:0] held_data;
  logic [10:0] held_user;
  bit held_last;
  longint flush_beats_total = 0;
  longint flush_tiles_done = 0;
  longint flush_tiles_started = 0;
  int flush_trigger_beat = -1;
  bit flush_trigger_hit = 1'b0;
  bit reset_cut_ok = 1'b0;
  longint flush_last_cycle = -100;
  longint flush_starts_at_reset = 0;   // tiles begun after rst_n fell and before the reset acted
  int race_id = -1;                    // {tile, channel} of the commit race tile, -1 outside the race
  logic [63:0] race_expected;
  int race_checked = 0;

  function automatic void drive_sink();
    case (sink_mode)
      SINK_RANDOM: flush_tready = bus_rng.chance(sink_percent);
      SINK_BURSTS: begin
        if (sink_low > 0) begin
          flush_tready = 1'b0;
          sink_low--;
        end else if (bus_rng.chance(100 - sink_percent)) begin
          sink_low = bus_rng.range(1, 8) - 1;
          flush_tready = 1'b0;
        end else flush_tready = 1'b1;
      end
      SINK_SCRIPT: begin
        if (sink_low > 0) begin
          flush_tready = 1'b0;
          sink_low--;
        end else if (script_beat.size() > 0 && flush_open && flush_index == script_beat[0]) begin
          sink_low = script_length[0] - 1;
          void'(script_beat.pop_front());
          void'(script_length.pop_front());
          flush_tready = 1'b0;
        end else flush_tready = 1'b1;
      end
      default: flush_tready = 1'b1;
    endcase
  endfunction

  function automatic void sample_flush();
    if (!checks_on) return;
    if ($isunknown(flush_tvalid)) fail("m_axis_flush_tvalid is unknown");
    if (flush_tvalid && $isunknown({flush_tdata, flush_tlast, flush_tuser})) fail("flush beat with unknown bits");
    if (core_quiet && flush_tvalid) fail("m_axis_flush_tvalid is high during core reset or the clear pass");
    // AXI4-Stream: a beat offered stays, unchanged, until taken; a reset may withdraw it
    if (flush_stalled && rst_n && !reset_cut_ok) begin
      if (!flush_tvalid) fail($sformatf("m_axis_flush_tvalid fell before beat %0d was taken", flush_index));
      else if (flush_tdata !== held_data || flush_tuser !== held_user || flush_tlast !== held_last)
        fail($sformatf("flush beat %0d changed while tready was low", flush_index));
    end
    if (flush_tvalid && flush_tready) accept_flush();
    flush_stalled = flush_tvalid && !flush_tready;
    held_data = flush_tdata;
    held_user = flush_tuser;
    held_last = flush_tlast;
  endfunction

  function automatic void accept_flush();
    if (flush_tuser[0]) begin
      if (flush_open && !reset_cut_ok) fail($sformatf("first-beat flag at beat %0d of a tile", flush_index));
      flush_open = 1'b1;
      flush_tiles_started++;
      flush_index = 0;
      flush_id = flush_tuser[10:1];
      reset_cut_ok = 1'b0;
    end else begin
      if (!flush_open) fail("flush beat outside a tile: the first beat after a reset or tlast lacks tuser[0]");
      if (flush_tuser[10:1] !== flush_id) fail($sformatf("channel or tile changed inside a tile at beat %0d", flush_index));
    end
    if (flush_tlast !== (flush_index == TILE_BEATS - 1)) fail($sformatf("tlast is %0d at beat %0d of a tile", flush_tlast, flush_index));
    if (lite_event_window && flush_tlast) m.unsure |= ST_FLUSH_DONE;
    // a tile that ends while a core reset is still taking effect may lose its FLUSH_DONE
    if (flush_tlast && cycle <= core_assert_cycle + 4) m.unsure |= ST_FLUSH_DONE;
    if (flush_tlast) flush_last_cycle = cycle;
    if (flush_tuser[0] && m.reset_acting) flush_starts_at_reset++;
    if (race_id >= 0 && flush_tuser[10:1] == 10'(race_id) && flush_index < 4) begin
      if (flush_tdata !== race_expected)
        fail($sformatf("commit race: beat %0d of the tile reads %h, expected %h, so the last write to word 0 committed after the flush read it",
                       flush_index, flush_tdata, race_expected));
      race_checked++;
    end
    m.flush_beat(flush_tdata, flush_tuser, flush_tlast, $realtime);
    flush_beats_total++;
    if (flush_trigger_beat >= 0 && flush_index == flush_trigger_beat) begin
      flush_trigger_hit = 1'b1;
      flush_trigger_beat = -1;
    end
    flush_index++;
    if (flush_tlast) begin
      flush_open = 1'b0;
      flush_tiles_done++;
    end
  endfunction

  // AXI4-LITE MASTER
  bit wr_request = 1'b0;
  bit wr_active = 1'b0;
  bit wr_aw_done = 1'b0;
  bit wr_w_done = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  logic [1:0] wr_resp = '0;
  bit wr_dropped = 1'b0;
  int wr_finished = 0;
  longint wr_accept_edge = 0;
  bit wr_accept_open = 1'b0;       // a tile was streaming when the write was taken
  longint wr_accept_tiles = 0;
  int wr_accept_epoch = 0;         // epoch of the model in which the core takes the write
  longint wr_answer_edge = 0;
  bit wr_lock = 1'b0;
  bit rd_request = 1'b0;
  bit rd_active = 1'b0;
  bit rd_ar_done = 1'b0;
  logic [11:0] rd_addr = '0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_resp = '0;
  bit rd_dropped = 1'b0;
  int rd_finished = 0;
  bit rd_lock = 1'b0;
  bit b_stalled = 1'b0;
  logic [1:0] b_held;
  bit r_stalled = 1'b0;
  logic [33:0] r_held;
  int ready_percent = 100;

  function automatic void drive_axi();
    if (lite_release_request) begin
      lite_resetn = 1'b1;
      lite_release_request = 1'b0;
      lite_release_edge = lite_edges;
      return;
    end
    if (!lite_resetn) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      bready = 1'b0;
      rready = 1'b0;
      return;
    end
    if (wr_active) begin
      if (wr_aw_done) awvalid = 1'b0;
      if (wr_w_done) wvalid = 1'b0;
    end else if (wr_request) begin
      wr_request = 1'b0;
      wr_active = 1'b1;
      wr_aw_done = 1'b0;
      wr_w_done = 1'b0;
      awaddr = wr_addr;
      wdata = wr_data;
      wstrb = wr_strb;
      awvalid = 1'b1;
      wvalid = 1'b1;
    end
    if (rd_active) begin
      if (rd_ar_done) arvalid = 1'b0;
    end else if (rd_request) begin
      rd_request = 1'b0;
      rd_active = 1'b1;
      rd_ar_done = 1'b0;
      araddr = rd_addr;
      arvalid = 1'b1;
    end
    if (!awvalid) awaddr = 12'(bus_rng.word());
    if (!wvalid) begin
      wdata = 32'(bus_rng.word());
      wstrb = 4'(bus_rng.word());
    end
    if (!arvalid) araddr = 12'(bus_rng.word());
    bready = bus_rng.chance(ready_percent);
    rready = bus_rng.chance(ready_percent);
  endfunction

  function automatic void sample_axi();
    if (!lite_checks_on) return;
    if (!lite_resetn) begin
      if (lite_quiet && (awready || wready || arready || bvalid || rvalid))
        fail("AXI4-Lite handshake signals high during s_axil_aresetn");
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    if ($isunknown({awready, wready, arready, bvalid, rvalid})) fail("AXI4-Lite handshake signal is unknown");
    if (awvalid && awready) wr_aw_done = 1'b1;
    if (wvalid && wready) wr_w_done = 1'b1;
    if (wr_active && wr_aw_done && wr_w_done && wr_accept_edge < 0) begin
      wr_accept_edge = lite_edges;
      wr_accept_open = flush_open;
      wr_accept_tiles = flush_tiles_started;
      // A flush command taken between the fall of rst_n and the end of the clear pass either answers
      // SLVERR or reaches the core before the reset acts, so it belongs to the epoch that the reset cuts.
      wr_accept_epoch = m.epochs.size() - 1;
      if (wr_accept_epoch > 0 && (!rst_n || m.reset_acting || cycle < core_release_cycle + 512)) wr_accept_epoch--;
    end
    if (b_stalled && (!bvalid || bresp !== b_held)) fail("bvalid or bresp changed before bready");
    if (bvalid && bready) begin
      if (!(wr_active && wr_aw_done && wr_w_done)) fail("write response without a write");
      if ($isunknown(bresp)) fail("bresp is unknown");
      wr_resp = bresp;
      wr_active = 1'b0;
      wr_answer_edge = lite_edges;
      wr_finished++;
    end
    b_stalled = bvalid && !bready;
    b_held = bresp;
    if (arvalid && arready) rd_ar_done = 1'b1;
    if (r_stalled && (!rvalid || {rresp, rdata} !== r_held)) fail("rvalid, rresp or rdata changed before rready");
    if (rvalid && rready) begin
      if (!(rd_active && rd_ar_done)) fail("read data without a read");
      if ($isunknown({rresp, rdata})) fail("read response with unknown bits");
      rd_resp = rresp;
      rd_data = rdata;
      rd_active = 1'b0;
      rd_finished++;
    end
    r_stalled = rvalid && !rready;
    r_held = {rresp, rdata};
  endfunction

  // Ends every transaction on the bus; the AXI4-Lite reset drops them without a response.
  function automatic void drop_transactions();
    if (wr_request || wr_active) begin
      wr_request = 1'b0;
      wr_active = 1'b0;
      wr_dropped = 1'b1;
      wr_finished++;
    end
    if (rd_request || rd_active) begin
      rd_request = 1'b0;
      rd_active = 1'b0;
      rd_dropped = 1'b1;
      rd_finished++;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endfunction

  // SCENARIO STEPS
  // Held in a class so that each step is compiled once rather than at every call.
  class steps;

    task cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] resp, output bit dropped);
      int ticket;
      while (wr_lock) @(negedge clk);
      wr_lock = 1'b1;
      ticket = wr_finished;
      wr_addr = address;
      wr_data = data;
      wr_strb = strobes;
      wr_dropped = 1'b0;
      wr_accept_edge = -1;
      wr_request = 1'b1;
      wait (wr_finished != ticket);
      resp = wr_resp;
      dropped = wr_dropped;
      wr_lock = 1'b0;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, output bit dropped);
      int ticket;
      while (rd_lock) @(negedge clk);
      rd_lock = 1'b1;
      ticket = rd_finished;
      rd_addr = address;
      rd_dropped = 1'b0;
      rd_request = 1'b1;
      wait (rd_finished != ticket);
      data = rd_data;
      resp = rd_resp;
      dropped = rd_dropped;
      rd_lock = 1'b0;
    endtask

    // REGISTER SHADOWS
    logic [7:0] coef_addr = '0;
    logic [31:0] coef_lo = '0;
    logic [15:0] coef_hi = '0;
    logic [8:0] decay_reg = 9'd256;

    function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] value = old;
      for (int i = 0; i < 4; i++) if (strobes[i]) value[8 * i +: 8] = data[8 * i +: 8];
      return value;
    endfunction

    // Effect of a write that answered OKAY. quiet says that no batch or flush is under way.
    function void written(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, bit quiet);
      case (address)
        REG_CONTROL: begin
          // A command that arrives while a tile streams merges into that flush.
          if (strobes[0] && data[0] && !(wr_accept_open && flush_open && flush_tiles_started == wr_accept_tiles)) begin
            m.flush_command(quiet, $realtime, wr_accept_epoch);
            if (!quiet) floating_open = 1'b1;
          end
          if (strobes[0] && data[1]) m.clear_perf();
        end
        REG_STATUS: m.status_cleared(merge(32'h0, data, strobes) & ST_STICKY);
        REG_DECAY: begin
          logic [31:0] value = merge({23'h0, decay_reg}, data, strobes);
          decay_reg = value[8:0];
          m.set_decay(int'(decay_reg), $realtime);
        end
        REG_COEF_ADDR: coef_addr = 8'(merge({24'h0, coef_addr}, data, strobes));
        REG_COEF_LO: coef_lo = merge(coef_lo, data, strobes);
        REG_COEF_HI: begin
          coef_hi = 16'(merge({16'h0, coef_hi}, data, strobes));
          if (strobes != 0) begin
            m.coef_commit(int'(coef_addr), {coef_hi, coef_lo});
            coef_addr++;
          end
        end
        default: begin
          if (address >= REG_CONFIG && address < REG_CONFIG + 16)
            m.config_reg[(address - REG_CONFIG) / 4] = merge(m.config_reg[(address - REG_CONFIG) / 4], data, strobes) & CONFIG_FIELDS;
        end
      endcase
    endfunction

    task write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, logic [1:0] expected, bit quiet = 1'b1);
      logic [1:0] resp;
      bit dropped;
      axi_write(address, data, strobes, resp, dropped);
      if (dropped) fail($sformatf("write to %03h dropped", address));
      if (resp !== expected) fail($sformatf("write to %03h answered %0d, expected %0d", address, resp, expected));
      if (resp == OKAY) written(address, data, strobes, quiet);
    endtask

    task write_reg(logic [11:0] address, logic [31:0] data, bit quiet = 1'b1);
      write_expect(address, data, 4'hF, OKAY, quiet);
    endtask

    task read_reg(logic [11:0] address, output logic [31:0] data);
      logic [1:0] resp;
      bit dropped;
      axi_read(address, data, resp, dropped);
      if (dropped) fail($sformatf("read of %03h dropped", address));
      if (resp !== OKAY) fail($sformatf("read of %03h answered %0d", address, resp));
    endtask

    task read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (expected & mask)) fail($sformatf("register %03h reads %h, expected %h", address, data, expected & mask));
    endtask

    task read_error(logic [11:0] address);
      logic [31:0] data;
      logic [1:0] resp;
      bit dropped;
      axi_read(address, data, resp, dropped);
      if (resp !== SLVERR || data !== 32'h0) fail($sformatf("read of %03h answered %0d with %h, expected SLVERR and 0", address, resp, data));
    endtask

    task set_config(int channel, int samples, int interp, int coef_set, int step);
      stream_idle();
      write_reg(REG_CONFIG + 12'(4 * channel), config_of(samples, interp, coef_set, step));
    endtask

    task load_set(int coef_set, bit quiet = 1'b1);
      write_reg(REG_COEF_ADDR, 32'(coef_set * 32), quiet);
      for (int phase = 0; phase < 16; phase++)
        for (int half = 0; half < 2; half++) begin
          logic [47:0] word = coef_word(taps[coef_set], phase, half);
          write_reg(REG_COEF_LO, word[31:0], quiet);
          write_reg(REG_COEF_HI, {16'h0, word[47:32]}, quiet);
        end
    endtask

    // STREAM AND QUIET POINTS
    task send(beat_t beats[$]);
      foreach (beats[i]) rec_queue.push_back(beats[i]);
    endtask

    task stream_idle();
      wait (rec_queue.size() == 0 && !rec_taken);
      @(negedge clk);
    endtask

    // Waits until every accepted batch is counted and every flush has left: the counters and the
    // flush stream stand still over two reads, and STATUS shows nothing pending.
    task quiet();
      logic [31:0] first_read[5];
      logic [31:0] second_read[5];
      logic [31:0] status;
      longint beats_before;
      bit same;
      stream_idle();
      for (int round = 0; round < 400; round++) begin
        beats_before = flush_beats_total;
        read_reg(REG_STATUS, status);
        for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), first_read[i]);
        cycles(96);
        for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), second_read[i]);
        same = 1'b1;
        for (int i = 0; i < 5; i++) if (first_read[i] !== second_read[i]) same = 1'b0;
        if (same && flush_beats_total == beats_before && !flush_open && !flush_tvalid
            && (status & (ST_FLUSH_PENDING | ST_COEF_BUSY)) == 0) begin
          read_reg(REG_STATUS, status);
          if ((status & (ST_FLUSH_PENDING | ST_COEF_BUSY)) == 0 && !flush_tvalid && !flush_open) begin
            m.mark_quiet();
            floating_open = 1'b0;
            return;
          end
        end
      end
      fail("the block did not come to rest");
    endtask

    task check_status(string where);
      logic [31:0] status;
      logic [31:0] mask;
      read_reg(REG_STATUS, status);
      mask = ST_STICKY & ~m.unsure;
      if ((status & mask) !== (m.events & mask)) begin
        m.now().describe();
        fail($sformatf("%s: STATUS sticky bits %h, expected %h (unchecked %h)", where, status & ST_STICKY, m.events & ST_STICKY, m.unsure));
      end
      if (!status[16]) fail($sformatf("%s: STATUS.CORE_READY is 0", where));
      if (status & ~(ST_STICKY | ST_CORE_READY | ST_COEF_BUSY | ST_FLUSH_PENDING)) fail($sformatf("%s: STATUS reads %h", where, status));
      write_expect(REG_STATUS, ST_STICKY, 4'b0011, OKAY);
      read_expect(REG_STATUS, 32'h0, ST_STICKY);
      m.events = '0;
      m.unsure = '0;
    endtask

    task check_perf(string where);
      logic [31:0] value[5];
      if (perf_unsure) return;
      for (int i = 0; i < 5; i++) read_reg(REG_PERF_POINTS + 12'(4 * i), value[i]);
      if (value[0] !== 32'(m.perf_points)) fail($sformatf("%s: PERF_POINTS %0d, expected %0d", where, value[0], m.perf_points));
      if (value[2] !== 32'(m.perf_beats)) fail($sformatf("%s: PERF_BEATS %0d, expected %0d", where, value[2], m.perf_beats));
      if (longint'(value[1]) < m.perf_groups - m.perf_batches)
        fail($sformatf("%s: PERF_ROOM_CYCLES %0d below the %0d groups of points", where, value[1], m.perf_groups));
    endtask

    task clear_perf();
      write_reg(REG_CONTROL, 32'h2);
      perf_unsure = 1'b0;
    endtask

    task flush_quiet();
      write_reg(REG_CONTROL, 32'h1, 1'b1);
    endtask

    // RESETS
    // rst_n falls at a random point of the cycle, since it is asynchronous at the pin.
    task core_reset(int hold, int parity = -1);
      #(half_ns * bus_rng.below(90) / 100.0);
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      if (cycle <= flush_last_cycle + 4) m.unsure |= ST_FLUSH_DONE;
      m.core_reset();
      reset_cut_ok = flush_open;
      cycles(4);
      flush_open = 1'b0;
      m.cut_tile();
      cycles(hold);
      if (parity >= 0) while ((cycle % 2) != parity) @(negedge clk);
      rst_n = 1'b1;
      core_release_cycle = cycle;
      rec_first_after_release = -1;
    endtask

    // rst_n low across exactly one rising edge of clk
    task core_pulse();
      real offset = half_ns * (10 + bus_rng.below(80)) / 100.0;
      @(negedge clk);
      #(offset);
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      if (cycle <= flush_last_cycle + 4) m.unsure |= ST_FLUSH_DONE;
      m.core_reset();
      reset_cut_ok = flush_open;
      @(negedge clk);
      #(offset);
      rst_n = 1'b1;
      core_release_cycle = cycle;
      rec_first_after_release = -1;
      cycles(4);
      flush_open = 1'b0;
      m.cut_tile();
    endtask

    task lite_reset(int hold);
      #(half_ns * bus_rng.below(90) / 100.0);
      lite_resetn = 1'b0;
      lite_event_window = 1'b1;
      lite_assert_edge = lite_edges;
      drop_transactions();
      m.lite_reset();
      perf_unsure = 1'b1;
      coef_addr = '0;
      coef_lo = '0;
      coef_hi = '0;
      decay_reg = 9'd256;
      // The reset acts within three clk_lite cycles, so it is held at least four.
      wait (lite_edges >= lite_assert_edge + (hold < 4 ? 4 : hold));
      lite_release_request = 1'b1;
      wait (lite_resetn);
    endtask

    task wait_ready();
      logic [31:0] status;
      for (int i = 0; i < 200; i++) begin
        read_reg(REG_STATUS, status);
        if (status[16]) return;
        cycles(16);
      end
      fail("STATUS.CORE_READY never rose");
    endtask

    // RECORDS AND BATCHES
    int record[$];

    function void extend_record(int kind, int needed);
      int more[$];
      if (record.size() >= needed) return;
      make_record(more, kind, needed - record.size(), rng);
      foreach (more[i]) record.push_back(more[i]);
    endfunction

    function void fresh_record(int kind, int length);
      make_record(record, kind, length, rng);
    endfunction

    // Segments of random position cut one after another from the record, up to a word budget.
    function int random_segments(ref segment_t segments[$], input int samples, input int words, input int count_low,
                                           input int count_high, input int kind, input int start_percent, inout int origin);
      int used = 0;
      segments.delete();
      while (segments.size() < 255) begin
        segment_t segment;
        int length;
        segment.count = rng.range(count_low, count_high);
        length = 1 + segment_words(segment.count, samples);
        if (used + length > words) break;
        segment.start = rng.range(0, 32 - segment.count);
        segment.record_start = rng.chance(start_percent);
        if (segment.record_start) origin += rng.range(0, 200);
        segment.origin = origin;
        origin += segment.count * samples;
        extend_record(kind, origin + 16);
        segments.push_back(segment);
        used += length;
      end
      return used;
    endfunction

    function void build(ref beat_t beats[$], input int channel, input int tile, input bit flush, input segment_t segments[$],
                                  input int samples, input bit junk);
      beats.delete();
      start_batch(beats, channel, tile, segments.size(), flush, junk, rng);
      foreach (segments[i]) add_segment(beats, record, segments[i], samples, junk, rng);
      end_batch(beats);
    endfunction

    task random_batch(int channel, int tile, bit flush, int words, int count_low, int count_high, int kind,
                                bit junk = 1'b1, int start_percent = 30);
      beat_t beats[$];
      segment_t segments[$];
      settings_t settings = settings_of(m.config_reg[channel]);
      int origin = 4;
      fresh_record(kind, 64);
      void'(random_segments(segments, settings.samples, words, count_low, count_high, kind, start_percent, origin));
      build(beats, channel, tile, flush, segments, settings.samples, junk);
      send(beats);
    endtask

    // COEFFICIENT SETS
    // Set n serves an interpolation of 1, 2, 4, 8, 16, 3 and 5; set 5 holds extreme taps.
    task make_sets();
      int design_l[8] = '{1, 2, 4, 8, 16, 0, 3, 5};
      for (int s = 0; s < 8; s++) begin
        int one[16][8];
        if (design_l[s] == 0) random_set(one, rng);
        else lanczos_set(one, design_l[s], rng);
        taps[s] = one;
      end
    endtask

    task setup(bit [7:0] sets);
      logic [31:0] id;
      step = "setup";
      rst_n = 1'b0;
      lite_resetn = 1'b0;
      core_assert_cycle = 0;
      cycles(6);
      checks_on = 1'b1;
      lite_checks_on = 1'b1;
      cycles(6);
      rst_n = 1'b1;
      core_release_cycle = cycle;
      setup_parity = int'(cycle % 2);
      lite_release_request = 1'b1;
      wait (lite_resetn);
      read_reg(REG_ID, id);
      if (id[31:8] !== ID_UPPER[31:8]) fail($sformatf("ID reads %h", id));
      lanes = int'(id[7:0]);
      if (lanes != 4 && lanes != 8) fail($sformatf("ID gives %0d lanes", lanes));
      m.lanes = lanes;
      wait_ready();
      read_expect(REG_STATUS, ST_CORE_READY, 32'h0007_0000 | ST_STICKY | ST_CORE_READY);
      read_expect(REG_DECAY, 32'd256);
      for (int c = 0; c < 4; c++) read_expect(REG_CONFIG + 12'(4 * c), CONFIG_RESET);
      read_expect(REG_COEF_ADDR, 32'h0);
      for (int i = 0; i < 5; i++) read_expect(REG_PERF_POINTS + 12'(4 * i), 32'h0);
      make_sets();
      for (int s = 0; s < 8; s++) if (sets[s]) load_set(s);
      note($sformatf("setup done: %0d lanes, seed %0d", lanes, seed));
    endtask

    // COMMIT RACE
    // A flushing batch ends in one-beat spans on word 0 of every bank, back to back behind two
    // full-height spans. The flush reads word 0 of bank pairs 0 to 3 one to four edges after the last
    // of them commits at edge 5 of the bank pipeline, so a later commit loses that hit from the tile's
    // first four beats. Over the batch the span generator must never wait for the histogram, so the
    // span and beat counters agree.
    task commit_race();
      localparam int HITS = 6;
      localparam int TILE = 165;
      int unit[16][8];
      int columns[$];
      int lows[$];
      int highs[$];
      logic [31:0] beats;
      logic [31:0] span;
      step = "commit race";
      lanczos_set(unit, 1, rng);
      taps[0] = unit;
      load_set(0);
      set_config(0, 1, 1, 0, 255);
      write_reg(REG_DECAY, 256);
      rec_gap_percent = 0;
      quiet();
      clear_perf();

      for (int column = 5; column < 7; column++) begin
        columns.push_back(column);
        lows.push_back(0);
        highs.push_back(255);
      end
      repeat (HITS) begin
        columns.push_back(0);
        lows.push_back(0);
        highs.push_back(15);
      end
      race_id = TILE * 4;
      race_expected = {4{16'(HITS)}};
      race_checked = 0;
      column_batch(0, TILE, 1'b1, columns, lows, highs);
      quiet();
      race_id = -1;

      read_reg(REG_PERF_BEATS, beats);
      read_reg(REG_PERF_SPAN, span);
      if (race_checked != 4) fail($sformatf("commit race: %0d of the tile's first four beats checked", race_checked));
      else if (beats != 32 + HITS) fail($sformatf("commit race: PERF_BEATS %0d, expected %0d", beats, 32 + HITS));
      else if (span != beats)
        fail($sformatf("commit race: %0d span cycles for %0d beats, so the histogram held back beats that hit one word", span, beats));
      else note($sformatf("commit race: %0d tile beats held every hit on word 0, %0d beats in as many span cycles with %0d hits on one word",
                          race_checked, beats, HITS - 1));
    endtask

    // The last flush, the status, the counters and every tile against the model.
    task finish();
      step = "finish";
      quiet();
      flush_quiet();
      quiet();
      commit_race();
      check_status("end");
      check_perf("end");
      foreach (m.epochs[i]) begin
        string reason;
        if (!m.epochs[i].check(reason)) begin
          m.epochs[i].describe();
          fail(reason);
        end
      end
      note($sformatf("%0d cycles, %0d record beats, %0d tiles, %0d epochs", cycle, rec_beats_total, m.tiles_seen(), m.epochs.size()));
      if (errors == 0) $display("BENCH PASS");
      $finish;
    endtask

    // RATE CHECKS
    task rate_check(string name, real predicted, real minimum);
      logic [31:0] draw;
      real ratio;
      read_reg(REG_PERF_DRAW, draw);
      ratio = (draw == 0) ? 0.0 : predicted / real'(draw);
      note($sformatf("RATE %s: predicted %0.1f clocks, PERF_DRAW_CYCLES %0d, ratio %0.4f", name, predicted, draw, ratio));
      if (ratio < minimum) fail($sformatf("%s: drawing took %0d clocks against %0.1f predicted (ratio %0.4f)", name, draw, predicted, ratio));
    endtask

    // TESTS
    `include "wfr_tests.svh"

  endclass

  steps run;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    bus_rng = new(longint'(seed) + 1000);
    m = new(8);
    lite_phase = rng.chance(50);
    run = new;
    // watchdogs at about two and a half times each test's length
    case (test_name)
      "workload": watchdog = 80000;
      "sweep": watchdog = 200000;
      "hazard": watchdog = 600000;
      "flush": watchdog = 160000;
      "core_reset": watchdog = 700000;
      "lite_reset": watchdog = 120000;
      "malformed": watchdog = 160000;
      "coef": watchdog = 100000;
      default: watchdog = 280000;
    endcase
    case (test_name)
      "workload": run.test_workload();
      "sweep": run.test_sweep();
      "hazard": run.test_hazard();
      "flush": run.test_flush();
      "core_reset": run.test_core_reset();
      "lite_reset": run.test_lite_reset();
      "malformed": run.test_malformed();
      "coef": run.test_coef();
      "random": run.test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    run.finish();
  end

endmodule
