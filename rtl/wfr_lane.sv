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
  logic part_valid;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      tap_valid <= 1'b0;
      part_valid <= 1'b0;
      pair_valid <= 1'b0;
      point_valid <= 1'b0;
    end
    else begin
      window_valid <= valid;
      tap_valid <= window_valid;
      part_valid <= tap_valid;
      pair_valid <= part_valid;
      point_valid <= pair_valid;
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

  // PARTIAL PRODUCTS

  // Each product is split at coefficient bit 6 and finished in the pair sums, so the multiplier
  // array is half as deep as a whole 8 x 12 product.
  logic [7:0][13:0] low_part;              // tap x coefficient bits 5:0
  logic [7:0][13:0] high_part;             // tap x coefficient bits 11:6, signed

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int k = 0; k < TAPS; k++) begin
        low_part[k] <= 14'(tap[k]) * 14'(tap_coefficient[k][5:0]);
        high_part[k] <= 14'($signed({1'b0, tap[k]})) * 14'($signed(tap_coefficient[k][11:6]));
      end
    end
  end

  // PAIR SUMS

  logic [3:0][20:0] pair_sum;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      for (int j = 0; j < TAPS / 2; j++) begin
        pair_sum[j] <= 21'($signed({high_part[2 * j], 6'd0})) + 21'(low_part[2 * j])
                       + 21'($signed({high_part[2 * j + 1], 6'd0})) + 21'(low_part[2 * j + 1]);
      end
    end
  end

  // SUM, ROUNDING AND CLAMP TO 0..255

  logic signed [22:0] total;
  logic signed [12:0] rounded;
  logic               sum_negative;
  logic               sum_over;

  always_comb begin
    total = 23'sd512;
    for (int j = 0; j < TAPS / 2; j++)
      total = total + 23'($signed(pair_sum[j]));
  end

  assign rounded = 13'(total >>> 10);
  assign sum_negative = rounded[12];
  assign sum_over = |rounded[11:8];

  always_ff @(posedge clk) begin
    if (pair_valid)
      point <= (rounded[7:0] | {8{sum_over}}) & {8{~sum_negative}};
  end

endmodule
