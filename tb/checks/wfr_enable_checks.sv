// CHECK REGISTRY
package wfr_check_pkg;

  int bound = 0;                           // checks that print a verdict at the end of the run

  localparam int REPORT_LIMIT = 3;         // messages per check

  // Path of the module that holds a bound check, two levels above the check instance.
  function automatic string owner_of(string path);
    int dots = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

// SHADOW REGISTER AND COMPARE
// The shadow loads d in every clock, as release 1.1 loaded the register. In a clock where element i of the
// register is used, the element must equal its shadow. A check that never compares fails at the end.
module wfr_shadow_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter int COUNT = 1
) (
  input logic                        clk,
  input logic [COUNT-1:0][WIDTH-1:0] d,
  input logic [COUNT-1:0][WIDTH-1:0] q,
  input logic [COUNT-1:0]            used
);

  import wfr_check_pkg::*;

  string                       register_name;
  logic [COUNT-1:0][WIDTH-1:0] shadow;
  logic [COUNT-1:0]            element_used = '0;
  longint                      cycles = 0;       // clocks with a compare
  longint                      differed = 0;

  function automatic string element(int index);
    return COUNT > 1 ? $sformatf("[%0d]", index) : "";
  endfunction

  initial begin
    register_name = {owner_of($sformatf("%m")), ".", NAME};
    bound++;
  end

  always @(posedge clk) begin
    shadow <= d;
  end

  always @(posedge clk) begin
    bit compared;
    compared = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      if (used[i] === 1'b1) begin
        compared = 1'b1;
        element_used[i] = 1'b1;
        if (q[i] !== shadow[i]) begin
          differed++;
          if (differed <= REPORT_LIMIT)
            $error("CHECK ERROR shadow %s%s: register %h, release 1.1 rule %h", register_name, element(i), q[i], shadow[i]);
        end
      end
    end
    if (compared) cycles++;
  end

  // An array passes with some elements idle, since a run at small S * L leaves lanes unused.
  final begin
    if (cycles == 0)
      $display("CHECK DEAD shadow %s: never used, so never compared", register_name);
    else if (differed != 0)
      $display("CHECK FAIL shadow %s: %0d compares differ over %0d clocks", register_name, differed, cycles);
    else if (COUNT > 1)
      $display("CHECK PASS shadow %s: %0d clocks compared, %0d of %0d elements", register_name, cycles,
               $countones(element_used), COUNT);
    else
      $display("CHECK PASS shadow %s: %0d clocks compared", register_name, cycles);
  end

endmodule

// HISTOGRAM BANK
// Bound into every bank, with the bank's own names.
module wfr_hist_bank_checks (
  input logic        clk,
  input logic [8:0]  address,
  input logic        read_enable,
  input logic [8:0]  read_address,
  input logic        zero_1,
  input logic [8:0]  address_2,
  input logic [1:0]  mask_2,
  input logic [8:0]  address_3,
  input logic [1:0]  mask_3,
  input logic        flush_3,
  input logic [31:0] memory_data,
  input logic [31:0] read_data,
  input logic        hit_write,
  input logic        hit_history1,
  input logic        hit_history2,
  input logic [31:0] update,
  input logic        write_enable,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        history1_enable,
  input logic [8:0]  history1_address,
  input logic [31:0] history1_data,
  input logic        history2_enable,
  input logic [8:0]  history2_address,
  input logic [31:0] history2_data
);

  logic read_data_used;

  // flush_data under flush_3, base when no forwarding hit
  assign read_data_used = flush_3 || (|mask_3 && !hit_write && !hit_history1 && !hit_history2);

  // port A under read_enable, write_address under zero_1
  wfr_shadow_check #(.NAME("read_address"), .WIDTH(9)) read_address_check (
    .clk (clk), .d (address), .q (read_address), .used (read_enable || zero_1));

  // address_3 of a read-modify-write, under mask_2
  wfr_shadow_check #(.NAME("address_2"), .WIDTH(9)) address_2_check (
    .clk (clk), .d (read_address), .q (address_2), .used (|mask_2));

  // hit compares and write_address, under mask_3
  wfr_shadow_check #(.NAME("address_3"), .WIDTH(9)) address_3_check (
    .clk (clk), .d (address_2), .q (address_3), .used (|mask_3));

  wfr_shadow_check #(.NAME("read_data"), .WIDTH(32)) read_data_check (
    .clk (clk), .d (memory_data), .q (read_data), .used (read_data_used));

  // port B and the write hit, under write_enable
  wfr_shadow_check #(.NAME("write_address"), .WIDTH(9)) write_address_check (
    .clk (clk), .d (zero_1 ? read_address : address_3), .q (write_address), .used (write_enable));

  // port B and base on a write hit, under write_enable
  wfr_shadow_check #(.NAME("write_data"), .WIDTH(32)) write_data_check (
    .clk (clk), .d (zero_1 ? 32'd0 : update), .q (write_data), .used (write_enable));

  // first history hit and history2, under history1_enable
  wfr_shadow_check #(.NAME("history1_address"), .WIDTH(9)) history1_address_check (
    .clk (clk), .d (write_address), .q (history1_address), .used (history1_enable));

  wfr_shadow_check #(.NAME("history1_data"), .WIDTH(32)) history1_data_check (
    .clk (clk), .d (write_data), .q (history1_data), .used (history1_enable));

  // second history hit, under history2_enable
  wfr_shadow_check #(.NAME("history2_address"), .WIDTH(9)) history2_address_check (
    .clk (clk), .d (history1_address), .q (history2_address), .used (history2_enable));

  wfr_shadow_check #(.NAME("history2_data"), .WIDTH(32)) history2_data_check (
    .clk (clk), .d (history1_data), .q (history2_data), .used (history2_enable));

endmodule

// WHOLE BLOCK
module wfr_enable_checks
  import wfr_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             core_rst_n,
  input logic             s_axil_aresetn,
  input logic             grp_valid,
  input kind_t            grp_kind,
  input logic [LANES-1:0] lane_valid,
  input logic [LANES-1:0] col_end,
  input logic             grp_join,
  input logic             seg_first
);

  import wfr_check_pkg::*;

  // WINDOW STAGE W+1
  // Lane i captures window, pairs, offset, taps and weight under grp_valid and lane_valid[i]. The span
  // generator writes a FIFO entry under grp_valid, a marker's batch into it, and masks lane 0's column end
  // with grp_join. It reads the entry's start_col only where seg_first is set.
  logic             window_used;
  logic [LANES-1:0] lane_used;
  logic [LANES-1:0] column_used;

  assign window_used = grp_valid && |lane_valid;
  assign lane_used = {LANES{grp_valid}} & lane_valid;
  assign column_used = lane_used & ~{{(LANES - 1){1'b0}}, grp_join};

  // FIFO entry and arrive_points, under grp_valid
  wfr_shadow_check #(.NAME("u_window.grp_kind"), .WIDTH($bits(kind_t))) grp_kind_check (
    .clk (clk), .d (u_window.w_kind), .q (u_window.grp_kind), .used (grp_valid));

  // marker's point field, under grp_valid for a marker
  wfr_shadow_check #(.NAME("u_window.grp_batch"), .WIDTH($bits(batch_t))) grp_batch_check (
    .clk (clk), .d (u_window.batch), .q (u_window.grp_batch), .used (grp_valid && grp_kind != KIND_POINTS));

  // any lane taking a point
  wfr_shadow_check #(.NAME("u_window.win_data"), .WIDTH(120)) win_data_check (
    .clk (clk), .d (u_window.w_window), .q (u_window.win_data), .used (window_used));

  wfr_shadow_check #(.NAME("u_window.win_pair"), .WIDTH(14)) win_pair_check (
    .clk (clk), .d (u_window.next_pair), .q (u_window.win_pair), .used (window_used));

  // its own lane taking a point
  wfr_shadow_check #(.NAME("u_window.lane_offset"), .WIDTH(3), .COUNT(LANES)) lane_offset_check (
    .clk (clk), .d (u_window.w_offset), .q (u_window.lane_offset), .used (lane_used));

  // group_end, its lane valid and not lane 0 of a join
  wfr_shadow_check #(.NAME("u_window.col_end"), .WIDTH(1), .COUNT(LANES)) col_end_check (
    .clk (clk), .d (u_window.w_col_end), .q (u_window.col_end), .used (column_used));

  // group_end of lane 0, under its column end
  wfr_shadow_check #(.NAME("u_window.grp_join"), .WIDTH(1)) grp_join_check (
    .clk (clk), .d (u_window.w_join), .q (u_window.grp_join), .used (lane_used[0] && col_end[0]));

  // FIFO entry, under grp_valid
  wfr_shadow_check #(.NAME("u_window.seg_first"), .WIDTH(1)) seg_first_check (
    .clk (clk), .d (u_window.w_first), .q (u_window.seg_first), .used (grp_valid));

  // base_col of a segment's first group
  wfr_shadow_check #(.NAME("u_window.start_col"), .WIDTH(5)) start_col_check (
    .clk (clk), .d (u_window.w_start), .q (u_window.start_col), .used (grp_valid && seg_first));

  // COEFFICIENT STORE
  // The macro samples its address under men and the write word under wen. A read's index follows it to the
  // capture, which writes the read word into the active set under read_capture.
  logic [LANES-1:0][7:0][11:0] coef_next;
  logic [LANES-1:0][9:0]       weight_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef_next[lane] = u_coef.active[u_coef.lane_phase_w[lane]];
      weight_next[lane] = u_coef.WEIGHT[{u_coef.l_minus1_w, u_coef.lane_phase_w[lane]}];
    end
  end

  // macro address and arrive_index, under memory_enable
  wfr_shadow_check #(.NAME("u_coef.memory_address"), .WIDTH(8)) memory_address_check (
    .clk (clk),
    .d (u_coef.reading ? {u_coef.active_set, u_coef.read_count} : u_coef.coef_addr),
    .q (u_coef.memory_address),
    .used (u_coef.memory_enable));

  // macro write word
  wfr_shadow_check #(.NAME("u_coef.memory_data"), .WIDTH(48)) memory_data_check (
    .clk (clk), .d (u_coef.coef_data), .q (u_coef.memory_data), .used (u_coef.memory_enable && u_coef.memory_write));

  // capture_index of the arriving read
  wfr_shadow_check #(.NAME("u_coef.arrive_index"), .WIDTH(5)) arrive_index_check (
    .clk (clk), .d (u_coef.memory_address[4:0]), .q (u_coef.arrive_index), .used (u_coef.read_arrive));

  // active set word select and data
  wfr_shadow_check #(.NAME("u_coef.capture_index"), .WIDTH(5)) capture_index_check (
    .clk (clk), .d (u_coef.arrive_index), .q (u_coef.capture_index), .used (u_coef.read_capture));

  wfr_shadow_check #(.NAME("u_coef.read_word"), .WIDTH(48)) read_word_check (
    .clk (clk), .d (u_coef.memory_out), .q (u_coef.read_word), .used (u_coef.read_capture));

  // its own lane taking a point
  wfr_shadow_check #(.NAME("u_coef.lane_coef"), .WIDTH(96), .COUNT(LANES)) lane_coef_check (
    .clk (clk), .d (coef_next), .q (u_coef.lane_coef), .used (lane_used));

  wfr_shadow_check #(.NAME("u_coef.weight"), .WIDTH(10), .COUNT(LANES)) weight_check (
    .clk (clk), .d (weight_next), .q (u_coef.weight), .used (lane_used));

  // RECORD INGEST
  // The window reader writes rd_data into its FIFO under in_flight[2], from the buffer of read_select[1].
  // Each macro samples its address under its men and the shared write word under its wen.
  logic [1:0]      dout_used;
  logic [1:0][8:0] address_next;

  assign dout_used = {u_window.in_flight[2] && u_ingest.read_select[1], u_window.in_flight[2] && !u_ingest.read_select[1]};

  always_comb begin
    for (int index = 0; index < 2; index++)
      address_next[index] = u_ingest.mem_write[index] ? u_ingest.fill_words[8:0] : u_ingest.rd_addr;
  end

  // rd_data of its buffer's read
  wfr_shadow_check #(.NAME("u_ingest.mem_dout_q"), .WIDTH(64), .COUNT(2)) mem_dout_q_check (
    .clk (clk), .d (u_ingest.mem_dout), .q (u_ingest.mem_dout_q), .used (dout_used));

  // either macro's write word
  wfr_shadow_check #(.NAME("u_ingest.mem_data_q"), .WIDTH(64)) mem_data_q_check (
    .clk (clk), .d (u_ingest.beat_data), .q (u_ingest.mem_data_q),
    .used (|(u_ingest.mem_enable_q & u_ingest.mem_write_q)));

  // its own macro's address
  wfr_shadow_check #(.NAME("u_ingest.mem_addr_q"), .WIDTH(9), .COUNT(2)) mem_addr_q_check (
    .clk (clk), .d (address_next), .q (u_ingest.mem_addr_q), .used (u_ingest.mem_enable_q));

  // FLUSH
  // decayed into the output buffer, under valid_4
  wfr_shadow_check #(.NAME("u_flush.word"), .WIDTH(64)) flush_word_check (
    .clk (clk),
    .d ({u_flush.flush_data[1] | u_flush.flush_data[3] | u_flush.flush_data[5] | u_flush.flush_data[7],
         u_flush.flush_data[0] | u_flush.flush_data[2] | u_flush.flush_data[4] | u_flush.flush_data[6]}),
    .q (u_flush.word),
    .used (u_flush.valid_4));

  // PERF COUNTERS
  // its own next value and the read mux, in every clock
  logic [4:0][31:0] perf_next;

  always_comb begin
    if (!u_regs.core_rst_n || !u_regs.lite_rst_n || u_regs.perf_clear) begin
      perf_next = '0;
    end else begin
      perf_next[0] = u_regs.perf_count[0] + 32'(u_regs.count_points);
      for (int n = 1; n < 5; n++) perf_next[n] = u_regs.perf_count[n] + 32'(u_regs.count_events[n-1]);
    end
  end

  wfr_shadow_check #(.NAME("u_regs.perf_count"), .WIDTH(32), .COUNT(5)) perf_count_check (
    .clk (clk), .d (perf_next), .q (u_regs.perf_count), .used (5'b11111));

  // COEFFICIENT WRITES
  // Each write that the store issues is queued with the address and word that the registers hold in that
  // clock, and the macro must sample exactly it within COEF_LATENCY clocks. Pins are sampled before the
  // queue is cut by a core reset, because a write issued just before the reset still reaches the macro.
  localparam int COEF_LATENCY = 4;

  typedef struct {
    logic [7:0]  address;
    logic [47:0] data;
    int          age;
  } coef_write_t;

  coef_write_t coef_pending[$];
  longint      coef_requests = 0;
  longint      coef_issued = 0;
  longint      coef_written = 0;
  longint      coef_errors = 0;
  logic        coef_request_previous = 1'b0;

  function automatic void coef_error(string message);
    coef_errors++;
    if (coef_errors <= REPORT_LIMIT) $error("CHECK ERROR coef_write: %s", message);
  endfunction

  initial bound++;

  always @(posedge clk) begin
    if (u_coef.u_coef_ram.u_mem.A_MEN === 1'b1 && u_coef.u_coef_ram.u_mem.A_WEN === 1'b1) begin
      coef_written++;
      if (coef_pending.size() == 0) begin
        coef_error($sformatf("macro writes %h to word %0d with no write issued", u_coef.u_coef_ram.u_mem.A_DIN,
                             u_coef.u_coef_ram.u_mem.A_ADDR));
      end else begin
        coef_write_t expected;
        expected = coef_pending.pop_front();
        if (u_coef.u_coef_ram.u_mem.A_ADDR !== expected.address || u_coef.u_coef_ram.u_mem.A_DIN !== expected.data)
          coef_error($sformatf("macro writes %h to word %0d, the registers asked for %h to word %0d",
                               u_coef.u_coef_ram.u_mem.A_DIN, u_coef.u_coef_ram.u_mem.A_ADDR, expected.data, expected.address));
      end
    end
    foreach (coef_pending[i]) begin
      coef_pending[i].age++;
      if (coef_pending[i].age == COEF_LATENCY)
        coef_error($sformatf("write of %h to word %0d not sampled by the macro within %0d clocks",
                             coef_pending[i].data, coef_pending[i].address, COEF_LATENCY));
    end
    if (core_rst_n !== 1'b1) begin
      coef_pending.delete();
    end else begin
      if (u_coef.coef_req === 1'b1 && coef_request_previous !== 1'b1) coef_requests++;
      if (u_coef.write_issue === 1'b1) begin
        coef_pending.push_back('{address: u_coef.coef_addr, data: u_coef.coef_data, age: 0});
        coef_issued++;
      end
    end
    coef_request_previous = u_coef.coef_req;
  end

  // Every run of the bench loads coefficient sets, so a run without a request is a check that did not run.
  final begin
    if (coef_requests == 0 || coef_written == 0)
      $display("CHECK DEAD coef_write: %0d requests, %0d writes issued, %0d sampled by the macro", coef_requests,
               coef_issued, coef_written);
    else if (coef_errors != 0)
      $display("CHECK FAIL coef_write: %0d errors over %0d writes", coef_errors, coef_written);
    else
      $display("CHECK PASS coef_write: %0d writes, each with the address and word requested (%0d requests, %0d issued)",
               coef_written, coef_requests, coef_issued);
  end

  // PERF COUNTERS AFTER AN AXI4-LITE RESET
  // The reset acts at the first edge that samples lite_rst_n low. With the core out of reset, every counter
  // must read 0 in the cycle after that edge.
  logic   lite_previous = 1'b0;
  logic   pin_previous = 1'b0;
  bit     perf_due = 1'b0;
  bit     perf_due_flushing = 1'b0;
  longint perf_checked = 0;
  longint perf_checked_flushing = 0;
  longint perf_errors = 0;
  longint lite_pin_resets = 0;

  initial bound++;

  always @(posedge clk) begin
    if (perf_due) begin
      perf_checked++;
      if (perf_due_flushing) perf_checked_flushing++;
      for (int n = 0; n < 5; n++) begin
        if (u_regs.perf_count[n] !== 32'd0) begin
          perf_errors++;
          if (perf_errors <= REPORT_LIMIT)
            $error("CHECK ERROR perf_lite_reset: PERF counter %0d reads %h in the first cycle after the AXI4-Lite reset%s",
                   n, u_regs.perf_count[n], perf_due_flushing ? ", a flush running" : "");
        end
      end
    end
    perf_due = u_regs.lite_rst_n === 1'b0 && lite_previous === 1'b1 && core_rst_n === 1'b1;
    perf_due_flushing = u_hist.flushing === 1'b1;
    lite_previous = u_regs.lite_rst_n;
    if (s_axil_aresetn === 1'b0 && pin_previous === 1'b1 && rst_n === 1'b1) lite_pin_resets++;
    pin_previous = s_axil_aresetn;
  end

  final begin
    if (lite_pin_resets != 0 && perf_checked == 0)
      $display("CHECK DEAD perf_lite_reset: %0d AXI4-Lite resets at the pin, none seen to act", lite_pin_resets);
    else if (perf_errors != 0)
      $display("CHECK FAIL perf_lite_reset: %0d counters not 0 over %0d checks", perf_errors, perf_checked);
    else
      $display("CHECK PASS perf_lite_reset: %0d checks, %0d with a flush running, for %0d AXI4-Lite resets alone at the pin",
               perf_checked, perf_checked_flushing, lite_pin_resets);
  end

  final $display("CHECKS %0d bound", bound);

endmodule

// BINDINGS
bind maracas_wfr wfr_enable_checks #(
  .LANES (LANES)
) u_enable_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .core_rst_n     (core_rst_n),
  .s_axil_aresetn (s_axil_aresetn),
  .grp_valid      (grp_valid),
  .grp_kind       (grp_kind),
  .lane_valid     (lane_valid),
  .col_end        (col_end),
  .grp_join       (join_point),
  .seg_first      (seg_first)
);

bind wfr_hist_bank wfr_hist_bank_checks u_enable_checks (.*);
