module tlsrx_lane (clk_core, din, dout);
  input clk_core;
  input din;
  output dout;

  wire mid;
  wire captured;

  BUFx2_ASAP7_75t_L u_buffer (.A(din), .Y(mid));
  DFFHQNx1_ASAP7_75t_L u_capture (.QN(captured), .D(mid), .CLK(clk_core));
  BUFx2_ASAP7_75t_L u_out (.A(captured), .Y(dout));
endmodule
