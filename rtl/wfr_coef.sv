// Coefficient memory, active coefficient set and per-lane phase select.
module wfr_coef #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // WRITES FROM THE REGISTERS
  input  logic                        coef_req,
  input  logic [7:0]                  coef_addr,
  input  logic [47:0]                 coef_data,
  output logic                        coef_done,

  // SET LOADS
  input  logic                        load_req,
  input  logic [2:0]                  load_set,
  output logic                        coef_ready,

  // LANE SELECT
  input  logic [LANES-1:0][3:0]       lane_phase_w,
  input  logic [3:0]                  l_minus1_w,
  input  logic [LANES-1:0]            lane_issue_w,
  output logic [LANES-1:0][7:0][11:0] lane_coef,
  output logic [LANES-1:0][10:0]      lane_weight
);

  // MEMORY

  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [47:0] memory_data;
  logic [47:0] memory_out;

  wfr_sram_1p256x48 u_coef_ram (
    .clk  (clk),
    .men  (memory_enable),
    .wen  (memory_write),
    .ren  (memory_read),
    .addr (memory_address),
    .din  (memory_data),
    .dout (memory_out)
  );

  // LOAD DECISION

  // A load starts on the rising edge of load_req, so a request held until
  // coef_ready cannot start a second load for a write that lands late in the first.
  logic       request_previous;
  logic       request;
  logic       set_valid;
  logic [2:0] active_set;
  logic [7:0] written;
  logic       loading;
  logic       reading;
  logic       load_needed;
  logic       load_start;
  logic       write_issue;

  assign request = load_req & ~request_previous;
  assign load_needed = ~set_valid | (active_set != load_set) | written[load_set];
  assign load_start = request & load_needed & ~loading;
  assign coef_ready = set_valid & (active_set == load_set) & ~(request & written[load_set]);

  // A write waits only for the reads of a load, not for their data to land.
  assign write_issue = coef_req & ~coef_done & ~reading;

  // CONTROL

  logic [4:0] read_count;
  logic       read_arrive;
  logic       read_capture;
  logic [4:0] arrive_index;
  logic [4:0] capture_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      loading <= 1'b0;
      reading <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      read_arrive <= 1'b0;
      read_capture <= 1'b0;
      coef_done <= 1'b0;
    end
    else begin
      if (load_start) begin
        set_valid <= 1'b0;
        loading <= 1'b1;
        reading <= 1'b1;
      end
      if (reading && read_count == 5'd31)
        reading <= 1'b0;
      if (read_capture && capture_index == 5'd31) begin
        set_valid <= 1'b1;
        loading <= 1'b0;
      end
      memory_enable <= reading | write_issue;
      memory_write <= write_issue;
      memory_read <= reading;
      read_arrive <= memory_read;
      read_capture <= read_arrive;
      coef_done <= coef_req & (coef_done | write_issue);
    end
  end

  always_ff @(posedge clk) begin
    request_previous <= load_req;
    if (load_start) begin
      active_set <= load_set;
      read_count <= '0;
    end
    else if (reading) begin
      read_count <= read_count + 5'd1;
    end
  end

  // Clearing wins over a write issued in the same clock, because the load's
  // reads reach the memory after that write.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 8; set++) begin
      if (load_start && load_set == 3'(set))
        written[set] <= 1'b0;
      else if (write_issue && coef_addr[7:5] == 3'(set))
        written[set] <= 1'b1;
    end
  end

  // MEMORY PORT

  logic [47:0] read_word;

  // Each register of the port loads only for an access: the address and the write word on an issue, the
  // indexes and the read word as a read moves through the macro.
  always_ff @(posedge clk) begin
    if (reading)
      memory_address <= {active_set, read_count};
    else if (write_issue)
      memory_address <= coef_addr;
    if (write_issue)
      memory_data <= coef_data;
    if (memory_read)
      arrive_index <= memory_address[4:0];
    if (read_arrive) begin
      capture_index <= arrive_index;
      read_word <= memory_out;
    end
  end

  // ACTIVE SET

  logic [15:0][7:0][11:0] active;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 32; word++) begin
      if (read_capture && capture_index == 5'(word))
        active[word / 2][4 * (word % 2) +: 4] <= read_word;
    end
  end

  // LANE SELECT

  // Phases at or above L never reach a lane, so their entries are left at zero.
  function automatic logic [255:0][9:0] weight_table();
    logic [255:0][9:0] weights;
    for (int factor = 1; factor <= 16; factor++) begin
      for (int phase = 0; phase < 16; phase++) begin
        if (phase < factor)
          weights[16 * (factor - 1) + phase] = 10'(phase * 1024 / factor);
        else
          weights[16 * (factor - 1) + phase] = '0;
      end
    end
    return weights;
  endfunction

  localparam logic [255:0][9:0] WEIGHT = weight_table();

  logic [LANES-1:0][9:0] weight;

  // A lane's taps and weight load only when the lane takes a point; it reads them only then.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_issue_w[lane]) begin
        lane_coef[lane] <= active[lane_phase_w[lane]];
        weight[lane] <= WEIGHT[{l_minus1_w, lane_phase_w[lane]}];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_weight
    assign lane_weight[lane] = {1'b0, weight[lane]};
  end

endmodule
