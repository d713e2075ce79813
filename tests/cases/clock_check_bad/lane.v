module tlsrx_lane (clk_core, d, q);
  input clk_core;
  input d;
  output q;

  wire trunk;
  wire left;
  wire right;
  wire [3:0] qn;

  BUFx4_ASAP7_75t_L root (.A(clk_core), .Y(trunk));
  BUFx4_ASAP7_75t_L slow (.A(trunk), .Y(left));
  BUFx4_ASAP7_75t_L fast (.A(trunk), .Y(right));
  DFFHQNx1_ASAP7_75t_L f0 (.QN(qn[0]), .D(d), .CLK(left));
  DFFHQNx1_ASAP7_75t_L f1 (.QN(qn[1]), .D(qn[0]), .CLK(left));
  DFFHQNx1_ASAP7_75t_L f2 (.QN(qn[2]), .D(qn[1]), .CLK(right));
  DFFHQNx1_ASAP7_75t_L f3 (.QN(qn[3]), .D(qn[2]), .CLK(right));
  BUFx2_ASAP7_75t_L out (.A(qn[3]), .Y(q));
endmodule
