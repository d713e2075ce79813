// The AES loop and its mutant side by side on the same inputs, compared at every output.
module tlsrx_aes_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  input  logic [255:0] start_key,
  input  logic         start_key256,
  input  logic [127:0] start_block,
  input  logic [7:0]   start_tag,
  input  logic         done_ready
);

  // BOTH LOOPS
  logic         original_start_ready;
  logic         original_done_valid;
  logic [127:0] original_done_block;
  logic [7:0]   original_done_tag;
  logic         mutant_start_ready;
  logic         mutant_done_valid;
  logic [127:0] mutant_done_block;
  logic [7:0]   mutant_done_tag;

  tlsrx_aes u_original (
    .clk, .rst_n, .start_valid, .start_key, .start_key256, .start_block, .start_tag, .done_ready,
    .start_ready (original_start_ready),
    .done_valid  (original_done_valid),
    .done_block  (original_done_block),
    .done_tag    (original_done_tag)
  );

  tlsrx_aes_mutant u_mutant (
    .clk, .rst_n, .start_valid, .start_key, .start_key256, .start_block, .start_tag, .done_ready,
    .start_ready (mutant_start_ready),
    .done_valid  (mutant_done_valid),
    .done_block  (mutant_done_block),
    .done_tag    (mutant_done_tag)
  );

  // RESET AND POWER-UP
  // Both loops power up alike, and the reset is asserted in the first cycle and released after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
    if (!started) begin
      assume ({u_original.phase, u_original.head, u_original.busy, u_original.running, u_original.finished,
               u_original.round, u_original.wide, u_original.tag, u_original.result, u_original.key_one,
               u_original.key_two, u_original.state, u_original.substituted, u_original.key_substituted}
           == {u_mutant.phase, u_mutant.head, u_mutant.busy, u_mutant.running, u_mutant.finished,
               u_mutant.round, u_mutant.wide, u_mutant.tag, u_mutant.result, u_mutant.key_one,
               u_mutant.key_two, u_mutant.state, u_mutant.substituted, u_mutant.key_substituted});
    end
  end

  // COMPARISON
  always_comb begin
    if (started) begin
      assert ({original_start_ready, original_done_valid, original_done_block, original_done_tag}
           == {mutant_start_ready, mutant_done_valid, mutant_done_block, mutant_done_tag});
    end
  end

endmodule
