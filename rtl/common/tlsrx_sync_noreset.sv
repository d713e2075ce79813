// Two-flop synchronizer for one level signal, with no reset: it follows its input while the
// receiving domain is in reset.
module tlsrx_sync_noreset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
