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
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
