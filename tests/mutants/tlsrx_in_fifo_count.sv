// Lane 0's input queue behind its feed, with the descriptor count that decides desc_room checked.
module tlsrx_in_fifo_count
  import tlsrx_context_pkg::*;
#(
  parameter int LIMIT = 7                // desc_room is high while the count is at most 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         test_enable,
  input  logic         offer,
  input  logic [15:0]  offer_len,
  input  logic [1:0]   count_wanted,
  input  logic [5:0]   beat_entry,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic [31:0]  beat_seq,
  input  logic [15:0]  beat_dup,
  input  descriptor_t  beat_descriptor0,
  input  descriptor_t  beat_descriptor1,
  input  logic         beat_notified,
  input  logic [3:0]   notice_release,
  input  logic [3:0]   start_hold,
  input  logic [3:0]   command_hold,
  input  logic         plan_pop_wanted,
  input  logic         stream_pop_wanted,
  input  logic         desc_pop_wanted,
  input  logic         plan_desc_index
);

  tlsrx_in_fifo_env u_env (
    .clk, .rst_n, .enable, .test_enable, .offer, .offer_len, .count_wanted, .beat_entry, .beat_data,
    .beat_bytes, .beat_seq, .beat_dup, .beat_descriptor0, .beat_descriptor1, .beat_notified,
    .notice_release, .start_hold, .command_hold, .plan_pop_wanted, .stream_pop_wanted, .desc_pop_wanted,
    .plan_desc_index,
    .lane_ready (),
    .plan_valid (), .plan_entry (), .plan_sop (), .plan_eop (), .plan_bytes (), .plan_desc_count (),
    .plan_desc0_head (), .plan_desc1_head (), .plan_desc (), .stream_data (), .stream_entry (),
    .stream_sop (), .stream_eop (), .stream_bytes (), .stream_seq (), .stream_dup (), .stream_desc (),
    .empty ()
  );

  // RESET
  // Asserted until the first rising edge and released after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // COUNT
  // Descriptors held behind the stream's pointer once the beat being committed is counted.
  logic [3:0] held;

  assign held = u_env.u_in_fifo.desc_target - u_env.u_in_fifo.desc_stream_pointer;

  always_comb begin
    if (started) begin
      assert (held <= 4'(LIMIT));
    end
  end

endmodule
