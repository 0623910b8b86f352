// Shared types and pipeline constants of the rasterizer.
package wfr_pkg;

  // PIPELINE
  localparam int LANE_LATENCY = 5;      // lane inputs to registered point
  localparam int WINDOW_SAMPLES = 15;
  localparam int WINDOW_PAIRS = 14;
  localparam int TAPS = 8;

  // GROUP AND BEAT KINDS
  typedef enum logic [1:0] {
    KIND_POINTS = 2'd0,
    KIND_START  = 2'd1,
    KIND_END    = 2'd2
  } kind_t;

  // SETTINGS CAPTURED WITH A BATCH HEADER
  typedef struct packed {
    logic [1:0] channel;
    logic [7:0] tile;
    logic       flush;
    logic [5:0] s_minus1;
    logic [3:0] l_minus1;
    logic [2:0] coef_set;
    logic [7:0] step;
  } batch_t;

  // CHANNEL SETTINGS FROM THE REGISTERS
  typedef struct packed {
    logic [7:0] step;
    logic [2:0] coef_set;
    logic [3:0] l_minus1;
    logic [5:0] s_minus1;
  } channel_config_t;

endpackage
