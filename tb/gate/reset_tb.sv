`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD = 7.40;                // core clock, 135 MHz
  localparam real INPUT_DELAY = 1.0;
  localparam int RESET_LITE_CYCLES = 3;         // a reset acts within three cycles of its domain's clock
  localparam int IDLE_CYCLES = 600;             // past the 512-cycle clear pass
  localparam int TAIL_CYCLES = 64;
  localparam int HANDSHAKE_LIMIT = 64;          // AXI4-Lite cycles
  localparam int FLUSH_BEATS = 2048;
  localparam int FLUSH_POLLS = 1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic        lite_phase = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;

  wire         s_axis_rec_tready;
  wire  [63:0] m_axis_flush_tdata;
  wire         m_axis_flush_tvalid;
  wire         m_axis_flush_tlast;
  wire  [10:0] m_axis_flush_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [7:0]  scan_out;

  maracas_wfr `ifdef LANES #(.LANES(`LANES)) `endif dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lite_phase          (lite_phase),
    .s_axis_rec_tdata    (64'd0),
    .s_axis_rec_tvalid   (1'b0),
    .s_axis_rec_tready   (s_axis_rec_tready),
    .s_axis_rec_tlast    (1'b0),
    .s_axis_rec_tuser    (1'b0),
    .m_axis_flush_tdata  (m_axis_flush_tdata),
    .m_axis_flush_tvalid (m_axis_flush_tvalid),
    .m_axis_flush_tready (1'b1),
    .m_axis_flush_tlast  (m_axis_flush_tlast),
    .m_axis_flush_tuser  (m_axis_flush_tuser),
    .s_axil_aresetn      (s_axil_aresetn),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // CLOCKS
  // lite_phase is high in the core cycle that ends on a rising edge of the AXI4-Lite clock. It changes
  // after the core edge, like any input, so the clock gate never sees it move at the edge.
  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) lite_phase <= #(INPUT_DELAY) ~lite_phase;

  // Outputs are sampled at the falling core edge before an AXI4-Lite edge, and inputs change just after it.
  task automatic before_lite_edge();
    do @(negedge clk); while (!lite_phase);
  endtask

  task automatic after_lite_edge();
    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // CONTROL OUTPUTS
  // Checked at every falling core edge from the release of both resets. A row with a qualifier is checked
  // only while the qualifier is not 0, so data are checked only with their valid.
  bit checking = 0;
  int checked_cycles = 0;
  int flush_beats = 0;
  int unknown_cycles [string];
  int first_unknown [string];

  always @(negedge clk) begin
    if (checking) begin
      //          output                  value                 qualifier
      check_output("s_axis_rec_tready",   s_axis_rec_tready,    1'b1);
      check_output("m_axis_flush_tvalid", m_axis_flush_tvalid,  1'b1);
      check_output("m_axis_flush_tlast",  m_axis_flush_tlast,   1'b1);
      check_output("m_axis_flush_tuser",  m_axis_flush_tuser,   m_axis_flush_tvalid);
      check_output("m_axis_flush_tdata",  m_axis_flush_tdata,   m_axis_flush_tvalid);
      check_output("s_axil_awready",      s_axil_awready,       1'b1);
      check_output("s_axil_wready",       s_axil_wready,        1'b1);
      check_output("s_axil_bvalid",       s_axil_bvalid,        1'b1);
      check_output("s_axil_bresp",        s_axil_bresp,         1'b1);
      check_output("s_axil_arready",      s_axil_arready,       1'b1);
      check_output("s_axil_rvalid",       s_axil_rvalid,        1'b1);
      check_output("s_axil_rresp",        s_axil_rresp,         1'b1);
      check_output("s_axil_rdata",        s_axil_rdata,         s_axil_rvalid);
      checked_cycles++;
      if (m_axis_flush_tvalid === 1'b1) flush_beats++;
    end
  end

  function automatic void check_output(string name, logic [63:0] value, logic qualifier);
    if (qualifier !== 1'b0 && $isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = checked_cycles;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // The run must start unknown, or it proves nothing about the resets.
  initial begin
    #(INPUT_DELAY);
    if (!$isunknown({s_axis_rec_tready, m_axis_flush_tvalid, s_axil_awready, s_axil_bvalid, s_axil_arready,
                     s_axil_rvalid})) begin
      $error("reset: the control outputs are known before any clock edge, so the start is not unknown");
    end
  end

  // AXI4-LITE ACCESSES
  int access_errors = 0;

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                logic [1:0] expected);
    bit address_ready;
    bit data_ready;
    bit response_valid;
    logic [1:0] response;
    int cycles = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      before_lite_edge();
      address_ready = s_axil_awready === 1'b1;
      data_ready = s_axil_wready === 1'b1;
      after_lite_edge();
      if (address_ready) s_axil_awvalid = 1'b0;
      if (data_ready) s_axil_wvalid = 1'b0;
      if (++cycles > HANDSHAKE_LIMIT) begin
        $display("FAIL access: write 0x%03h not taken", address);
        access_errors++;
        return;
      end
    end
    do begin
      before_lite_edge();
      response = s_axil_bresp;
      response_valid = s_axil_bvalid === 1'b1;
      after_lite_edge();
      if (++cycles > HANDSHAKE_LIMIT) begin
        $display("FAIL access: write 0x%03h got no response", address);
        access_errors++;
        return;
      end
    end while (!response_valid);
    s_axil_bready = 1'b0;
    $display("write 0x%03h = 0x%08h: response %b", address, data, response);
    if (response !== expected) begin
      $display("FAIL access: write 0x%03h answered %b, expected %b", address, response, expected);
      access_errors++;
    end
  endtask

  task automatic read_register(logic [11:0] address, logic [1:0] expected, output logic [31:0] data,
                               input bit report = 1);
    bit ready;
    logic [1:0] response;
    int cycles = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    data = 'x;
    do begin
      before_lite_edge();
      ready = s_axil_arready === 1'b1;
      after_lite_edge();
      if (++cycles > HANDSHAKE_LIMIT) begin
        $display("FAIL access: read 0x%03h not taken", address);
        access_errors++;
        return;
      end
    end while (!ready);
    s_axil_arvalid = 1'b0;
    do begin
      before_lite_edge();
      ready = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      response = s_axil_rresp;
      after_lite_edge();
      if (++cycles > HANDSHAKE_LIMIT) begin
        $display("FAIL access: read 0x%03h got no data", address);
        access_errors++;
        return;
      end
    end while (!ready);
    s_axil_rready = 1'b0;
    if (report) $display("read  0x%03h = 0x%08h: response %b", address, data, response);
    if (response !== expected) begin
      $display("FAIL access: read 0x%03h answered %b, expected %b", address, response, expected);
      access_errors++;
    end
  endtask

  task automatic expect_data(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    if (data !== expected) begin
      $display("FAIL access: 0x%03h read 0x%08h, expected 0x%08h", address, data, expected);
      access_errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    repeat (RESET_LITE_CYCLES) begin
      before_lite_edge();
      after_lite_edge();
    end
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1;
    $display("resets released at %0.2f ns", $realtime);

    repeat (IDLE_CYCLES / 2) begin
      before_lite_edge();
      after_lite_edge();
    end

    read_register(12'h000, OKAY, data);
    expect_data(12'h000, {data[31:8], 8'h00}, 32'h5746_5200);
    read_register(12'h008, OKAY, data);
    read_register(12'h00C, OKAY, data);
    expect_data(12'h00C, data, 32'd256);
    write_register(12'h00C, 32'h0000_0080, 4'hF, OKAY);
    read_register(12'h00C, OKAY, data);
    expect_data(12'h00C, data, 32'h0000_0080);
    write_register(12'h014, 32'h4203_0507, 4'hF, OKAY);
    read_register(12'h014, OKAY, data);
    expect_data(12'h014, data, 32'h4203_0507);
    write_register(12'h020, 32'h0000_0011, 4'h1, OKAY);
    write_register(12'h024, 32'h1234_5678, 4'hF, OKAY);
    write_register(12'h028, 32'h0000_9ABC, 4'h3, OKAY);
    read_register(12'h020, OKAY, data);
    expect_data(12'h020, data, 32'h0000_0012);
    read_register(12'h100, SLVERR, data);
    write_register(12'h102, 32'hFFFF_FFFF, 4'hF, SLVERR);

    // A flush streams the cleared tile, so the flush data are checked while they are valid.
    write_register(12'h004, 32'h0000_0001, 4'h1, OKAY);
    for (int poll = 0; poll < FLUSH_POLLS; poll++) begin
      read_register(12'h008, OKAY, data, 0);
      if (data[8] === 1'b1 && data[18] === 1'b0) break;
    end
    $display("read  0x008 = 0x%08h after the flush, %0d beats", data, flush_beats);
    expect_data(12'h008, data & 32'h0004_0100, 32'h0000_0100);
    if (flush_beats != FLUSH_BEATS) begin
      $display("FAIL access: the flush gave %0d beats, expected %0d", flush_beats, FLUSH_BEATS);
      access_errors++;
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 0;

    foreach (unknown_cycles[name]) begin
      $display("FAIL unknown: %s from %0d cycles after release, in %0d of %0d cycles", name, first_unknown[name],
               unknown_cycles[name], checked_cycles);
    end
    if (unknown_cycles.num() > 0 || access_errors > 0) begin
      $error("reset: %0d control outputs unknown and %0d access errors", unknown_cycles.num(), access_errors);
    end else begin
      $display("PASS reset: no control output unknown over %0d core cycles after release", checked_cycles);
    end
    $finish;
  end

endmodule
