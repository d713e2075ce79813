// Two scan chains in which the second flip-flop of chain 1 has its scan enable tied low.
module tlsrx_lane (clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0_qn;
  wire a1_qn;
  wire b0_qn;
  wire b0_inverted;
  wire b1_qn;
  wire b2_qn;
  wire low;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L a0 (.QN(a0_qn), .D(rst_core_n), .SE(scan_en), .SI(scan_in[0]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_L a1 (.QN(a1_qn), .D(rst_core_n), .SE(scan_en), .SI(a0_qn), .CLK(clk_core));
  BUFx2_ASAP7_75t_L a_out (.A(a1_qn), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L b0 (.QN(b0_qn), .D(rst_core_n), .SE(scan_en), .SI(scan_in[1]), .CLK(clk_core));
  INVx1_ASAP7_75t_L b_inverter (.A(b0_qn), .Y(b0_inverted));
  SDFHx1_ASAP7_75t_L b1 (.QN(b1_qn), .D(rst_core_n), .SE(low), .SI(b0_inverted), .CLK(clk_core));
  SDFHx1_ASAP7_75t_L b2 (.QN(b2_qn), .D(rst_core_n), .SE(scan_en), .SI(b1_qn), .CLK(clk_core));
  BUFx2_ASAP7_75t_L b_out (.A(b2_qn), .Y(scan_out[1]));
endmodule
