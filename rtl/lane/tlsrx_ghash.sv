// GHASH block update that multiplies the chaining value xor the block by H.
module tlsrx_ghash #(
  parameter int DIGIT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [127:0] start_y,
  input  logic [127:0] start_x,
  input  logic [127:0] start_h,
  output logic         done_valid,
  output logic [127:0] done_y
);

  tlsrx_gf128_mul #(
    .DIGIT (DIGIT)
  ) u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (start_valid),
    .start_ready (start_ready),
    .a           (start_y ^ start_x),
    .b           (start_h),
    .done_valid  (done_valid),
    .product     (done_y)
  );

endmodule
