// AXI4-Lite clock, reset synchronizers and their test bypass.
module wfr_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic lite_phase,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_lite,
  output logic core_rst_n,
  output logic lite_rst_n
);

  // AXI4-LITE CLOCK

  // lite_phase is high in the core cycle that ends on an AXI4-Lite edge, so the gate passes every other pulse.
  wfr_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_lite)
  );

  // RESET SYNCHRONIZERS

  logic core_sync_n;
  logic lite_sync_n;

  wfr_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  wfr_sync #(
    .STAGES (2)
  ) u_lite_sync (
    .clk (clk_lite),
    .d   (s_axil_aresetn),
    .q   (lite_sync_n)
  );

  // TEST BYPASS

  assign core_rst_n = test_mode ? rst_n : core_sync_n;
  assign lite_rst_n = test_mode ? s_axil_aresetn : lite_sync_n;

endmodule
