`timescale 1ns/1ps

module scan_tb;

  `include "scan_lengths.svh"

  localparam real PERIOD = 40.0;                // shift clock, 25 MHz
  localparam real INPUT_DELAY = 10.0;
  localparam real OUTPUT_DELAY = 10.0;
  localparam int MARK = 64;                     // length of each walking section

  // PATTERN
  // The pattern fills the longest chain, and as many shifts again push its last bit out.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (scan_length(chain) > result) result = scan_length(chain);
    end
    return result;
  endfunction

  localparam int PATTERN_LENGTH = longest() + 2 * MARK;
  localparam int SHIFTS = PATTERN_LENGTH + longest();

  // Walking one, walking zero, then alternating bits. The walking bits sit at a position of their own in
  // each chain, so a crossed chain shows up as well as a stuck bit, an inversion or a wrong length.
  function automatic logic pattern_bit(int chain, int index);
    if (index < MARK) return index == chain + 1;
    if (index < 2 * MARK) return index - MARK != chain + 1;
    return (index + chain) % 2;
  endfunction

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axil_aresetn = 1'b1;
  logic        lite_phase = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  maracas_wfr dut (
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
    .m_axis_flush_tready (1'b0),
    .m_axis_flush_tlast  (m_axis_flush_tlast),
    .m_axis_flush_tuser  (m_axis_flush_tuser),
    .s_axil_aresetn      (s_axil_aresetn),
    .s_axil_awaddr       (12'd0),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (32'd0),
    .s_axil_wstrb        (4'd0),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (1'b0),
    .s_axil_araddr       (12'd0),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (1'b0),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // SHIFT
  // lite_phase stays low, so the AXI4-Lite registers shift only if scan_en holds their clock gate open.
  int mismatches [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int first_one_shift [SCAN_CHAINS];
  int failed_chains = 0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_one_shift[chain] = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = shift < PATTERN_LENGTH ? pattern_bit(chain, shift) : 1'b0;
      end
      #(PERIOD - INPUT_DELAY - OUTPUT_DELAY);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        check_bit(chain, shift, scan_out[chain]);
      end
    end

    // RESULT
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == PATTERN_LENGTH) begin
        $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, scan_length(chain), compared[chain]);
      end else begin
        failed_chains++;
        if (first_one_shift[chain] < 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, no 1 came out", chain, mismatches[chain],
                   compared[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, the first 1 came out at shift %0d, expected at %0d",
                   chain, mismatches[chain], compared[chain], first_one_shift[chain], scan_length(chain) + chain + 1);
        end
      end
    end
    if (failed_chains > 0) begin
      $error("scan shift failed on %0d of %0d chains", failed_chains, SCAN_CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains, %0d shifts", SCAN_CHAINS, SHIFTS);
    end
    $finish;
  end

  // The bit driven after edge t is taken at edge t + 1 and reaches scan_out after edge t + L.
  task automatic check_bit(int chain, int shift, logic value);
    int index = shift - scan_length(chain);
    if (value === 1'b1 && first_one_shift[chain] < 0) begin
      first_one_shift[chain] = shift;
    end
    if (index < 0 || index >= PATTERN_LENGTH) return;
    compared[chain]++;
    if (value !== pattern_bit(chain, index)) begin
      if (mismatches[chain] < 4) begin
        $display("chain %0d: shift %0d gave %b where pattern bit %0d is %b", chain, shift, value, index,
                 pattern_bit(chain, index));
      end
      mismatches[chain]++;
    end
  endtask

endmodule
