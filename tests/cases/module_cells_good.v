// ----------------------------------------------------------------------------
// module_cells_good.v  Netlist that the cell count reads whole
// ----------------------------------------------------------------------------
module stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  inverter u_inv (.A(d), .Y(n));
  register \data_q$_DFF_P_  (.CLK(clk), .D(n), .Q(q));
endmodule

module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire mid;

  stage u_first (.clk(clk), .d(d), .q(mid));
  stage u_second (.clk(clk), .d(mid), .q(q));
  inverter hold1 (.A(d), .Y());
endmodule
