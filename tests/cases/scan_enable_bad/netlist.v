module scan_bad (clk, scan_en, scan_in, test_mode, d, q);
 input clk;
 input scan_en;
 input scan_in;
 input test_mode;
 input d;
 output q;
 wire se_buffered;
 wire se_gated;
 wire first;
 BUFx4_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se_buffered));
 OR2x2_ASAP7_75t_L se_or (.A(se_buffered),
    .B(test_mode),
    .Y(se_gated));
 SDFHx1_ASAP7_75t_L good (.CLK(clk),
    .QN(first),
    .D(d),
    .SE(se_buffered),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L bad (.CLK(clk),
    .QN(q),
    .D(first),
    .SE(se_gated),
    .SI(first));
endmodule
