// Reset synchronizer with asynchronous assertion and two-flop release.
module tlsrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In test mode the pin drives the reset directly, so the tester controls it without the unscanned flops.
  // The bypass is built from kit cells that synthesis keeps. Written as a plain mux, it was merged
  // with the synchronous resets behind it and kept a consensus term, which gave the pin a path past
  // the first stage even with test_mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_test_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (second),
    .Y  (rst_out_n)
  );

endmodule
