// ----------------------------------------------------------------------------
// module_cells_bad.v  Netlist with a statement the cell count cannot read
// ----------------------------------------------------------------------------
module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  inverter u_inv (.A(d), .Y(n));
  always @(posedge clk) q <= n;
  register u_reg (.CLK(clk), .D(n), .Q(q));
endmodule
