// A netlist that holds sg13g2_nand4_1, which the yield-approved list removes.
module removed_cell (a, b, c, d, clk, y);
  input a;
  input b;
  input c;
  input d;
  input clk;
  output y;
  wire n1;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_dfrbpq_1 \y_reg[0]  (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(y));
endmodule
