module tlsrx (clk_core, din, dout);
  input clk_core;
  input din;
  output [1:0] dout;

  wire launched;

  DFFHQNx1_ASAP7_75t_L u_launch (.QN(launched), .D(din), .CLK(clk_core));
  tlsrx_lane u_lane0 (.clk_core(clk_core), .din(launched), .dout(dout[0]));
  tlsrx_lane u_lane1 (.clk_core(clk_core), .din(launched), .dout(dout[1]));
endmodule
