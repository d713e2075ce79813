// Two spare flip-flops beside a scanned one, where spare_c000_sdfhx1_2 takes scan_en in place of its tie-low.
module spare_bad (clk, scan_en, scan_in, d, q);
 input clk;
 input scan_en;
 input scan_in;
 input d;
 output q;
 wire se_buffered;
 wire spare_c000_low;
 BUFx4_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se_buffered));
 SDFHx1_ASAP7_75t_L chained (.CLK(clk),
    .QN(q),
    .D(d),
    .SE(se_buffered),
    .SI(scan_in));
 TIELOx1_ASAP7_75t_L spare_c000_tielo (.L(spare_c000_low));
 SDFHx1_ASAP7_75t_L spare_c000_sdfhx1_1 (.CLK(clk),
    .D(spare_c000_low),
    .SE(spare_c000_low),
    .SI(spare_c000_low));
 SDFHx1_ASAP7_75t_L spare_c000_sdfhx1_2 (.CLK(clk),
    .D(spare_c000_low),
    .SE(se_buffered),
    .SI(spare_c000_low));
endmodule
