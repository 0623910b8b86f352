module gated (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;
  wire gated_clk;
  wire stray;
  sg13g2_inv_1 u_stray (.A(enable), .Y(stray));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(stray), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 u_flop (.CLK(gated_clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
