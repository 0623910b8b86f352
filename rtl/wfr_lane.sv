// Polyphase interpolation lane with linear fallback, one point a clock.
module wfr_lane
  import wfr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           valid,
  input  logic [WINDOW_SAMPLES-1:0][7:0] win_data,
  input  logic [WINDOW_PAIRS-1:0]        win_pair,
  input  logic [2:0]                     offset,
  input  logic [TAPS-1:0][11:0]          coef,
  input  logic [10:0]                    weight,
  output logic                           point_valid,
  output logic [7:0]                     point
);

  // VALID PIPELINE

  logic window_valid;
  logic tap_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      point_valid <= 1'b0;
    end
    else begin
      window_valid <= valid;
      tap_valid <= window_valid;
      product_valid <= tap_valid;
      sum_valid <= product_valid;
      point_valid <= sum_valid;
    end
  end

  // INPUT REGISTERS

  logic [14:0][7:0] window;
  logic [13:0]      pairs;
  logic [2:0]       tap_offset;
  logic [7:0][11:0] filter_coefficient;
  logic [10:0]      linear_weight;

  always_ff @(posedge clk) begin
    if (valid) begin
      window <= win_data;
      pairs <= win_pair;
      tap_offset <= offset;
      filter_coefficient <= coef;
      linear_weight <= weight;
    end
  end

  // TAP SELECT

  logic [10:0][7:0] window_by_four;
  logic [8:0][7:0]  window_by_two;
  logic [7:0][7:0]  selected_tap;
  logic [9:0]       pairs_by_four;
  logic [7:0]       pairs_by_two;
  logic [6:0]       selected_pairs;
  logic             step;

  assign window_by_four = tap_offset[2] ? window[14:4] : window[10:0];
  assign window_by_two = tap_offset[1] ? window_by_four[10:2] : window_by_four[8:0];
  assign selected_tap = tap_offset[0] ? window_by_two[8:1] : window_by_two[7:0];

  assign pairs_by_four = tap_offset[2] ? pairs[13:4] : pairs[9:0];
  assign pairs_by_two = tap_offset[1] ? pairs_by_four[9:2] : pairs_by_four[7:0];
  assign selected_pairs = tap_offset[0] ? pairs_by_two[7:1] : pairs_by_two[6:0];
  assign step = |selected_pairs;

  // LINEAR FALLBACK

  // On a step the filter runs with taps 3 and 4 weighted 1024 - w and w and
  // the rest zero, which is the linear value exactly, so no second datapath.
  logic [7:0][11:0] selected_coefficient;

  always_comb begin
    selected_coefficient = filter_coefficient;
    if (step) begin
      selected_coefficient = '0;
      selected_coefficient[3] = 12'd1024 - 12'(linear_weight);
      selected_coefficient[4] = 12'(linear_weight);
    end
  end

  logic [7:0][7:0]  tap;
  logic [7:0][11:0] tap_coefficient;

  always_ff @(posedge clk) begin
    if (window_valid) begin
      tap <= selected_tap;
      tap_coefficient <= selected_coefficient;
    end
  end

  // PRODUCTS

  logic [7:0][19:0] product;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int k = 0; k < TAPS; k++)
        product[k] <= 20'($signed({1'b0, tap[k]})) * 20'($signed(tap_coefficient[k]));
    end
  end

  // SUM AND ROUNDING

  logic signed [22:0] total;
  logic signed [12:0] rounded;

  always_comb begin
    total = 23'sd512;
    for (int k = 0; k < TAPS; k++)
      total = total + 23'($signed(product[k]));
  end

  assign rounded = 13'(total >>> 10);

  logic       sum_negative;
  logic       sum_over;
  logic [7:0] sum_low;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_negative <= rounded[12];
      sum_over <= |rounded[11:8];
      sum_low <= rounded[7:0];
    end
  end

  // CLAMP TO 0..255

  always_ff @(posedge clk) begin
    if (sum_valid)
      point <= (sum_low | {8{sum_over}}) & {8{~sum_negative}};
  end

endmodule
