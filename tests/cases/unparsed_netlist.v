// A netlist with a statement that no netlist holds, which the cell-usage report must refuse.
module unparsed_netlist (a, y);
  input a;
  output y;

  sg13g2_inv_1 u_inv (.A(a), .Y(y));
  always @(a) $display("not a netlist");
endmodule
