// AXI4-Lite register slave with the channel settings, coefficient window, status and counters.
module wfr_regs
  import wfr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   clk_lite,
  input  logic                   core_rst_n,
  input  logic                   lite_rst_n,
  input  logic                   lite_phase,

  // AXI4-LITE SLAVE
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // SETTINGS
  output channel_config_t [3:0]  ch_config,
  output logic [8:0]             decay,
  output logic                   flush_cmd,

  // COEFFICIENT WINDOW
  output logic                   coef_req,
  output logic [7:0]             coef_addr,
  output logic [47:0]            coef_data,
  input  logic                   coef_done,

  // CORE STATUS
  input  logic                   core_ready,
  input  logic                   flush_pending,
  input  logic [6:0]             status_event,

  // COUNT ENABLES
  input  logic [3:0]             perf_points,
  input  logic                   perf_room,
  input  logic                   perf_beat,
  input  logic                   perf_span,
  input  logic                   perf_draw
);

  // ADDRESS MAP

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_DECAY = 10'h003;
  localparam logic [9:0] WORD_CHANNEL = 10'h004;   // four words
  localparam logic [9:0] WORD_COEF_ADDR = 10'h008;
  localparam logic [9:0] WORD_COEF_LOW = 10'h009;
  localparam logic [9:0] WORD_COEF_HIGH = 10'h00A;
  localparam logic [9:0] WORD_PERF = 10'h00C;      // five words
  localparam logic [9:0] WORD_LAST = 10'h010;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [8:0] DECAY_FULL = 9'd256;

  function automatic logic mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:2] <= WORD_LAST && address[11:2] != WORD_COEF_HIGH + 10'd1;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] channel_word(input channel_config_t setting);
    return {setting.step, 5'd0, setting.coef_set, 4'd0, setting.l_minus1, 2'd0, setting.s_minus1};
  endfunction

  // CORE LEVELS ON THE LITE CLOCK

  logic core_ready_lite;
  logic flush_pending_lite;
  logic coef_done_lite;

  always_ff @(posedge clk_lite) begin
    core_ready_lite <= core_ready;
    flush_pending_lite <= flush_pending;
    coef_done_lite <= coef_done;
  end

  // WRITE DECODE

  // awready and wready rise together for one cycle once both channels are valid, so a write is taken
  // with its address and data in the same cycle, and both come from a flop. A write is taken only at an
  // edge where awvalid and wvalid are high with the readies: during an AXI4-Lite reset the master drops
  // the valids before the synchronized reset reaches this block, and the bus then holds no write.
  logic        write_ready;
  logic        write_taken;
  logic [9:0]  write_word;
  logic        write_mapped;
  logic        write_control;
  logic        write_commit;
  logic        write_refused;
  logic        write_done;
  logic        write_wait;
  logic        flush_bit;
  logic        clear_bit;
  logic [8:0]  decay_written;
  logic [15:0] high_written;

  assign write_taken = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];
  assign write_mapped = mapped(s_axil_awaddr);
  assign write_control = write_mapped && write_word == WORD_CONTROL;
  assign flush_bit = s_axil_wstrb[0] && s_axil_wdata[0];
  assign clear_bit = s_axil_wstrb[0] && s_axil_wdata[1];
  assign write_commit = write_mapped && write_word == WORD_COEF_HIGH && s_axil_wstrb != 4'd0;
  assign write_refused = !write_mapped || ((write_commit || (write_control && flush_bit)) && !core_ready_lite);
  assign write_done = write_taken && !write_refused;
  assign write_wait = write_done && write_commit;

  // WRITE HANDSHAKE AND COEFFICIENT COMMIT

  logic coef_committed;
  logic coef_lost;

  // A commit ends when the core reports it, or with SLVERR when the core leaves its ready state first.
  assign coef_committed = coef_req && coef_done_lite;
  assign coef_lost = coef_req && !coef_done_lite && !core_ready_lite;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      coef_req <= 1'b0;
    end
    else begin
      write_ready <= !write_ready && !s_axil_bvalid && !coef_req && s_axil_awvalid && s_axil_wvalid;
      if (write_wait) begin
        coef_req <= 1'b1;
      end
      else if (coef_committed || coef_lost) begin
        coef_req <= 1'b0;
      end
      if (write_taken && !write_wait) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_refused ? SLVERR : OKAY;
      end
      else if (coef_committed || coef_lost) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= coef_committed ? OKAY : SLVERR;
      end
      else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // SETTINGS

  logic [8:0]  decay_value;                       // as written, read back unclamped
  logic [31:0] coef_low;
  logic [15:0] coef_high;

  assign decay_written[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : decay_value[7:0];
  assign decay_written[8] = s_axil_wstrb[1] ? s_axil_wdata[8] : decay_value[8];
  assign high_written[7:0] = s_axil_wstrb[0] ? s_axil_wdata[7:0] : coef_high[7:0];
  assign high_written[15:8] = s_axil_wstrb[1] ? s_axil_wdata[15:8] : coef_high[15:8];

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      decay_value <= DECAY_FULL;
      decay <= DECAY_FULL;
      for (int n = 0; n < 4; n++) begin
        ch_config[n].step <= 8'hFF;
        ch_config[n].coef_set <= '0;
        ch_config[n].l_minus1 <= '0;
        ch_config[n].s_minus1 <= '0;
      end
      coef_addr <= '0;
      coef_low <= '0;
      coef_high <= '0;
    end
    else begin
      if (write_done && write_word == WORD_DECAY) begin
        decay_value <= decay_written;
        decay <= (decay_written > DECAY_FULL) ? DECAY_FULL : decay_written;
      end
      for (int n = 0; n < 4; n++) begin
        if (write_done && write_word == WORD_CHANNEL + 10'(n)) begin
          if (s_axil_wstrb[0]) begin
            ch_config[n].s_minus1 <= s_axil_wdata[5:0];
          end
          if (s_axil_wstrb[1]) begin
            ch_config[n].l_minus1 <= s_axil_wdata[11:8];
          end
          if (s_axil_wstrb[2]) begin
            ch_config[n].coef_set <= s_axil_wdata[18:16];
          end
          if (s_axil_wstrb[3]) begin
            ch_config[n].step <= s_axil_wdata[31:24];
          end
        end
      end
      if (write_done && write_word == WORD_COEF_ADDR && s_axil_wstrb[0]) begin
        coef_addr <= s_axil_wdata[7:0];
      end
      else if (coef_committed) begin
        coef_addr <= coef_addr + 1'b1;
      end
      if (write_done && write_word == WORD_COEF_LOW) begin
        coef_low <= merge(coef_low, s_axil_wdata, s_axil_wstrb);
      end
      if (write_done && write_word == WORD_COEF_HIGH) begin
        coef_high <= high_written;
      end
    end
  end

  assign coef_data = {coef_high, coef_low};

  // COMMANDS

  // Each command flop is high for one AXI4-Lite cycle. The core takes it in the first of its two core
  // cycles, registered once more so that the core sees a flop.
  logic flush_request;
  logic clear_request;
  logic perf_clear;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      flush_request <= 1'b0;
      clear_request <= 1'b0;
    end
    else begin
      flush_request <= write_done && write_control && flush_bit;
      clear_request <= write_done && write_control && clear_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_cmd <= 1'b0;
      perf_clear <= 1'b0;
    end
    else begin
      flush_cmd <= flush_request && !lite_phase;
      perf_clear <= clear_request && !lite_phase;
    end
  end

  // STATUS

  // A core event waits in its pending flop until the next AXI4-Lite edge has taken it. The flop clears
  // itself within two core cycles, so it needs no reset.
  logic [6:0] pending;
  logic [6:0] sticky;
  logic [6:0] sticky_clear;

  always_ff @(posedge clk) begin
    pending <= status_event | (pending & {7{!lite_phase}});
  end

  always_comb begin
    sticky_clear = '0;
    if (write_done && write_word == WORD_STATUS) begin
      sticky_clear[4:0] = {5{s_axil_wstrb[0]}} & s_axil_wdata[4:0];
      sticky_clear[5] = s_axil_wstrb[1] && s_axil_wdata[8];
      sticky_clear[6] = s_axil_wstrb[0] && s_axil_wdata[5];
    end
  end

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      sticky <= '0;
    end
    else begin
      sticky <= (sticky & ~sticky_clear) | pending;
    end
  end

  // PERFORMANCE COUNTERS

  logic [3:0]       count_points;
  logic [3:0]       count_events;
  logic [4:0][31:0] perf_count;                   // points, room, beats, span, draw

  always_ff @(posedge clk) begin
    count_points <= perf_points;
    count_events <= {perf_draw, perf_span, perf_beat, perf_room};
  end

  // The counters also return to zero in an AXI4-Lite reset, as every register does. A counter loads only when
  // it counts or clears.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !lite_rst_n || perf_clear) begin
      perf_count <= '0;
    end
    else begin
      if (|count_points)
        perf_count[0] <= perf_count[0] + 32'(count_points);
      for (int n = 1; n < 5; n++) begin
        if (count_events[n-1])
          perf_count[n] <= perf_count[n] + 32'd1;
      end
    end
  end

  // READ CHANNEL

  logic [9:0]  read_word;
  logic [31:0] read_data;

  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_data = '0;
    case (read_word)
      WORD_ID: read_data = {24'h574652, 8'(LANES)};
      WORD_STATUS: read_data = {13'd0, flush_pending_lite, coef_req, core_ready_lite, 7'd0, sticky[5], 2'd0, sticky[6], sticky[4:0]};
      WORD_DECAY: read_data = {23'd0, decay_value};
      WORD_CHANNEL: read_data = channel_word(ch_config[0]);
      WORD_CHANNEL + 10'd1: read_data = channel_word(ch_config[1]);
      WORD_CHANNEL + 10'd2: read_data = channel_word(ch_config[2]);
      WORD_CHANNEL + 10'd3: read_data = channel_word(ch_config[3]);
      WORD_COEF_ADDR: read_data = {24'd0, coef_addr};
      WORD_COEF_LOW: read_data = coef_low;
      WORD_COEF_HIGH: read_data = {16'd0, coef_high};
      WORD_PERF: read_data = perf_count[0];
      WORD_PERF + 10'd1: read_data = perf_count[1];
      WORD_PERF + 10'd2: read_data = perf_count[2];
      WORD_PERF + 10'd3: read_data = perf_count[3];
      WORD_PERF + 10'd4: read_data = perf_count[4];
      default: read_data = '0;
    endcase
    if (!mapped(s_axil_araddr)) begin
      read_data = '0;
    end
  end

  // A read is taken only at an edge where arvalid is high with arready, as a write is.
  logic read_taken;

  assign read_taken = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge clk_lite) begin
    if (!lite_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end
    else begin
      s_axil_arready <= !s_axil_arready && !s_axil_rvalid && s_axil_arvalid;
      if (read_taken) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= mapped(s_axil_araddr) ? OKAY : SLVERR;
      end
      else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (read_taken) begin
      s_axil_rdata <= read_data;
    end
  end

endmodule
