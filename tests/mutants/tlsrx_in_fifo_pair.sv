// The input queue and its mutant side by side behind one feed, compared at every output.
module tlsrx_in_fifo_pair
  import tlsrx_context_pkg::*;
#(
  parameter bit FEED = 1,                // 0: the queue's own inputs are free
  parameter bit RESET_STATE = 0          // 1: the queues' reset registers power up at their reset values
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
  input  logic         plan_desc_index,
  input  logic         free_write_valid,
  input  logic [1:0]   free_write_count,
  input  logic [5:0]   free_write_entry,
  input  logic         free_write_sop,
  input  logic         free_write_eop,
  input  logic [3:0]   free_write_bytes,
  input  logic [1:0]   free_write_desc_count
);

  // QUEUE INPUTS
  logic         lane_ready;
  logic         write_valid;
  logic [1:0]   write_count;
  logic [127:0] write_data;
  logic [5:0]   write_entry;
  logic         write_sop;
  logic         write_eop;
  logic [3:0]   write_bytes;
  logic [31:0]  write_seq;
  logic [15:0]  write_dup;
  logic [1:0]   write_desc_count;
  logic [173:0] write_desc0;
  logic [173:0] write_desc1;
  logic         plan_pop;
  logic         stream_pop;
  logic         stream_desc_pop;

  if (FEED) begin : g_feed
    tlsrx_in_fifo_feed u_feed (.*);
  end else begin : g_free
    assign lane_ready = 1'b0;
    assign write_valid = free_write_valid;
    assign write_count = free_write_count;
    assign write_data = beat_data;
    assign write_entry = free_write_entry;
    assign write_sop = free_write_sop;
    assign write_eop = free_write_eop;
    assign write_bytes = free_write_bytes;
    assign write_seq = beat_seq;
    assign write_dup = beat_dup;
    assign write_desc_count = free_write_desc_count;
    assign write_desc0 = beat_descriptor0;
    assign write_desc1 = beat_descriptor1;
    assign plan_pop = plan_pop_wanted;
    assign stream_pop = stream_pop_wanted;
    assign stream_desc_pop = desc_pop_wanted;
  end

  // BOTH QUEUES
  logic           original_plan_valid;
  logic [5:0]     original_plan_entry;
  logic           original_plan_sop;
  logic           original_plan_eop;
  logic [3:0]     original_plan_bytes;
  logic [1:0]     original_plan_desc_count;
  logic [5:0]     original_plan_desc0_head;
  logic [5:0]     original_plan_desc1_head;
  logic [173:0]   original_plan_desc;
  logic [127:0]   original_stream_data;
  logic [5:0]     original_stream_entry;
  logic           original_stream_sop;
  logic           original_stream_eop;
  logic [3:0]     original_stream_bytes;
  logic [31:0]    original_stream_seq;
  logic [15:0]    original_stream_dup;
  logic [173:0]   original_stream_desc;
  logic           mutant_plan_valid;
  logic [5:0]     mutant_plan_entry;
  logic           mutant_plan_sop;
  logic           mutant_plan_eop;
  logic [3:0]     mutant_plan_bytes;
  logic [1:0]     mutant_plan_desc_count;
  logic [5:0]     mutant_plan_desc0_head;
  logic [5:0]     mutant_plan_desc1_head;
  logic [173:0]   mutant_plan_desc;
  logic [127:0]   mutant_stream_data;
  logic [5:0]     mutant_stream_entry;
  logic           mutant_stream_sop;
  logic           mutant_stream_eop;
  logic [3:0]     mutant_stream_bytes;
  logic [31:0]    mutant_stream_seq;
  logic [15:0]    mutant_stream_dup;
  logic [173:0]   mutant_stream_desc;

  tlsrx_in_fifo u_original (
    .clk,
    .rst_n,
    .test_enable,
    .write_valid,
    .write_count,
    .write_data,
    .write_entry,
    .write_sop,
    .write_eop,
    .write_bytes,
    .write_seq,
    .write_dup,
    .write_desc_count,
    .write_desc0,
    .write_desc1,
    .plan_desc_index,
    .plan_pop,
    .stream_pop,
    .stream_desc_pop,
    .plan_valid      (original_plan_valid),
    .plan_entry      (original_plan_entry),
    .plan_sop        (original_plan_sop),
    .plan_eop        (original_plan_eop),
    .plan_bytes      (original_plan_bytes),
    .plan_desc_count (original_plan_desc_count),
    .plan_desc0_head (original_plan_desc0_head),
    .plan_desc1_head (original_plan_desc1_head),
    .plan_desc       (original_plan_desc),
    .stream_data     (original_stream_data),
    .stream_entry    (original_stream_entry),
    .stream_sop      (original_stream_sop),
    .stream_eop      (original_stream_eop),
    .stream_bytes    (original_stream_bytes),
    .stream_seq      (original_stream_seq),
    .stream_dup      (original_stream_dup),
    .stream_desc     (original_stream_desc)
  );

  tlsrx_in_fifo_mutant u_mutant (
    .clk,
    .rst_n,
    .test_enable,
    .write_valid,
    .write_count,
    .write_data,
    .write_entry,
    .write_sop,
    .write_eop,
    .write_bytes,
    .write_seq,
    .write_dup,
    .write_desc_count,
    .write_desc0,
    .write_desc1,
    .plan_desc_index,
    .plan_pop,
    .stream_pop,
    .stream_desc_pop,
    .plan_valid      (mutant_plan_valid),
    .plan_entry      (mutant_plan_entry),
    .plan_sop        (mutant_plan_sop),
    .plan_eop        (mutant_plan_eop),
    .plan_bytes      (mutant_plan_bytes),
    .plan_desc_count (mutant_plan_desc_count),
    .plan_desc0_head (mutant_plan_desc0_head),
    .plan_desc1_head (mutant_plan_desc1_head),
    .plan_desc       (mutant_plan_desc),
    .stream_data     (mutant_stream_data),
    .stream_entry    (mutant_stream_entry),
    .stream_sop      (mutant_stream_sop),
    .stream_eop      (mutant_stream_eop),
    .stream_bytes    (mutant_stream_bytes),
    .stream_seq      (mutant_stream_seq),
    .stream_dup      (mutant_stream_dup),
    .stream_desc     (mutant_stream_desc)
  );

  // RESET AND POWER-UP
  // Both queues power up alike, in every register and gate latch, which holds until the clock
  // first moves. The reset is asserted until the first rising edge and released after it.
  logic started = 1'b0;
  logic before_rise = 1'b1;
  logic before_fall = 1'b1;
  logic power_up;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    before_rise <= 1'b0;
  end

  always_ff @(negedge clk) begin
    before_fall <= 1'b0;
  end

  assign power_up = before_rise && before_fall;

  always_comb begin
    assume (rst_n == started);
    if (power_up) begin
      assume ({u_original.write_pointer, u_original.plan_pointer, u_original.stream_pointer,
               u_original.desc_write_pointer, u_original.desc_plan_pointer, u_original.desc_stream_pointer,
               u_original.plan_valid, u_original.plan_entry, u_original.plan_sop, u_original.plan_eop,
               u_original.plan_bytes, u_original.plan_desc_count, u_original.plan_desc0_head,
               u_original.plan_desc1_head, u_original.stream_entry, u_original.stream_sop, u_original.stream_eop}
           == {u_mutant.write_pointer, u_mutant.plan_pointer, u_mutant.stream_pointer,
               u_mutant.desc_write_pointer, u_mutant.desc_plan_pointer, u_mutant.desc_stream_pointer,
               u_mutant.plan_valid, u_mutant.plan_entry, u_mutant.plan_sop, u_mutant.plan_eop,
               u_mutant.plan_bytes, u_mutant.plan_desc_count, u_mutant.plan_desc0_head,
               u_mutant.plan_desc1_head, u_mutant.stream_entry, u_mutant.stream_sop, u_mutant.stream_eop});
    end
  end

  // RESET STATE
  // The pointers and plan_valid power up at their reset values, and the mutant's follow by the
  // assumption above. The rows, the view registers, the gate latches and the feed stay free.
  if (RESET_STATE) begin : g_reset_state
    always_comb begin
      if (power_up) begin
        assume ({u_original.write_pointer, u_original.plan_pointer, u_original.stream_pointer,
                 u_original.desc_write_pointer, u_original.desc_plan_pointer, u_original.desc_stream_pointer,
                 u_original.plan_valid} == '0);
      end
    end
  end

  for (genvar row = 0; row < 16; row++) begin : g_beat_alike
    always_comb begin
      if (power_up) begin
        assume (u_original.g_beat[row].word == u_mutant.g_beat[row].word);
        assume (u_original.g_beat[row].u_gate.u_icg.enable_latched
             == u_mutant.g_beat[row].u_gate.u_icg.enable_latched);
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_desc_alike
    always_comb begin
      if (power_up) begin
        assume (u_original.g_desc[row].word == u_mutant.g_desc[row].word);
        assume (u_original.g_desc[row].u_gate.u_icg.enable_latched
             == u_mutant.g_desc[row].u_gate.u_icg.enable_latched);
      end
    end
  end

  // COMPARISON
  always_comb begin
    if (started) begin
      assert ({original_plan_valid, original_plan_entry, original_plan_sop, original_plan_eop,
                original_plan_bytes, original_plan_desc_count, original_plan_desc0_head,
                original_plan_desc1_head, original_plan_desc, original_stream_data,
                original_stream_entry, original_stream_sop, original_stream_eop,
                original_stream_bytes, original_stream_seq, original_stream_dup,
                original_stream_desc}
           == {mutant_plan_valid, mutant_plan_entry, mutant_plan_sop, mutant_plan_eop,
                mutant_plan_bytes, mutant_plan_desc_count, mutant_plan_desc0_head,
                mutant_plan_desc1_head, mutant_plan_desc, mutant_stream_data, mutant_stream_entry,
                mutant_stream_sop, mutant_stream_eop, mutant_stream_bytes, mutant_stream_seq,
                mutant_stream_dup, mutant_stream_desc});
    end
  end

endmodule
