// Segment engine: planner, item queue, keystream queue and stream stage.
module tlsrx_seg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // PLANNER VIEW OF THE INPUT QUEUE
  input  logic         plan_valid,
  input  logic [5:0]   plan_entry,
  input  logic         plan_sop,
  input  logic         plan_eop,
  input  logic [3:0]   plan_bytes,
  input  logic [1:0]   plan_desc_count,
  input  logic [5:0]   plan_desc0_head,
  input  logic [5:0]   plan_desc1_head,
  output logic         plan_desc_index,
  input  logic [173:0] plan_desc,
  output logic         plan_pop,

  // STREAM VIEW OF THE INPUT QUEUE
  input  logic [127:0] stream_data,
  input  logic [5:0]   stream_entry,
  input  logic         stream_sop,
  input  logic         stream_eop,
  input  logic [3:0]   stream_bytes,
  input  logic [31:0]  stream_seq,
  input  logic [15:0]  stream_dup,
  output logic         stream_pop,
  input  logic [173:0] stream_desc,
  output logic         stream_desc_pop,

  // KEY RAMS
  output logic         plan_key_request,
  output logic [5:0]   plan_key_entry,
  input  logic         plan_key_grant,
  output logic         stream_key_request,
  output logic [5:0]   stream_key_entry,
  input  logic         stream_key_grant,
  input  logic [255:0] hiv_word,
  input  logic         key_taken,
  input  logic         cfg_write,

  // FRAGMENT TABLE
  output logic [5:0]   flag_read_entry,
  input  logic [10:0]  flag_read,
  output logic         flag_write,
  output logic [5:0]   flag_write_entry,
  output logic [10:0]  flag_write_data,
  output logic         offset_enable,
  output logic         offset_write,
  output logic [7:0]   offset_address,
  output logic [31:0]  offset_write_data,
  input  logic [31:0]  offset_read_data,
  output logic         hash_enable,
  output logic         hash_write,
  output logic [7:0]   hash_address,
  output logic [127:0] hash_write_data,
  input  logic [127:0] hash_read_data,
  output logic         head_enable,
  output logic         head_write,
  output logic [7:0]   head_address,
  output logic [127:0] head_write_data,
  input  logic [127:0] head_read_data,
  output logic         tail_enable,
  output logic         tail_write,
  output logic [7:0]   tail_address,
  output logic [127:0] tail_write_data,
  input  logic [127:0] tail_read_data,

  // AES
  output logic         aes_valid,
  input  logic         aes_ready,
  output logic         aes_key256,
  output logic [127:0] aes_block,
  input  logic         keystream_valid,
  input  logic [127:0] keystream,
  output logic         keystream_full,

  // GHASH
  output logic         ghash_valid,
  input  logic         ghash_ready,
  output logic [127:0] ghash_y,
  output logic [127:0] ghash_x,
  output logic [127:0] ghash_h,
  input  logic         ghash_done,
  input  logic [127:0] ghash_result,

  // COMBINE
  output logic         comb_req_valid,
  input  logic         comb_req_ready,
  output logic [127:0] comb_req_g,
  output logic [127:0] comb_req_g2,
  output logic [127:0] comb_req_h,
  output logic [10:0]  comb_req_n,
  output logic [7:0]   comb_req_id,
  input  logic         comb_rsp_valid,
  input  logic [127:0] comb_rsp_result,
  input  logic [7:0]   comb_rsp_id,

  // TAG CHECK
  output logic         verdict_valid,
  input  logic         verdict_idle,
  output logic [5:0]   verdict_entry,
  output logic [127:0] verdict_hash,
  output logic [127:0] verdict_head,
  output logic [127:0] verdict_tail,

  // OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [204:0] out_beat,

  // NOTICE
  output logic         note_valid,
  output logic [5:0]   note_entry,
  output logic [1:0]   note_record,
  output logic [14:0]  note_end,
  output logic         note_open,
  output logic         note_full,
  output logic         note_done
);

  // Four keystream blocks may be in the loop or queued, so the loop's results always find room.
  localparam int KEYSTREAM_DEPTH = 2;

  logic         item_push;
  logic [55:0]  item_in;
  logic         item_empty;
  logic         item_full;
  logic [55:0]  item_head;
  logic         item_pop;
  logic         queue_empty;
  logic [127:0] queue_head;
  logic         keystream_pop;
  logic [2:0]   keystream_count;
  logic         keystream_room;
  logic         keystream_issue;

  // PLANNER
  tlsrx_plan u_plan (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (plan_valid),
    .beat_entry        (plan_entry),
    .beat_sop          (plan_sop),
    .beat_eop          (plan_eop),
    .beat_bytes        (plan_bytes),
    .beat_desc_count   (plan_desc_count),
    .beat_desc0_head   (plan_desc0_head),
    .beat_desc1_head   (plan_desc1_head),
    .beat_desc_index   (plan_desc_index),
    .beat_desc         (plan_desc),
    .beat_pop          (plan_pop),
    .key_request       (plan_key_request),
    .key_entry         (plan_key_entry),
    .key_grant         (plan_key_grant),
    .hiv_word          (hiv_word),
    .key_taken         (key_taken),
    .cfg_write         (cfg_write),
    .offset_enable     (offset_enable),
    .offset_write      (offset_write),
    .offset_address    (offset_address),
    .offset_write_data (offset_write_data),
    .offset_read_data  (offset_read_data),
    .flag_read_entry   (flag_read_entry),
    .flag_read         (flag_read),
    .flag_write        (flag_write),
    .flag_write_entry  (flag_write_entry),
    .flag_write_data   (flag_write_data),
    .aes_valid         (aes_valid),
    .aes_ready         (aes_ready),
    .aes_key256        (aes_key256),
    .aes_block         (aes_block),
    .keystream_room    (keystream_room),
    .keystream_issue   (keystream_issue),
    .item_valid        (item_push),
    .item_room         (!item_full),
    .item              (item_in),
    .note_valid        (note_valid),
    .note_entry        (note_entry),
    .note_record       (note_record),
    .note_end          (note_end),
    .note_open         (note_open),
    .note_full         (note_full),
    .note_done         (note_done)
  );

  // ITEM QUEUE
  tlsrx_fifo #(
    .WIDTH (56),
    .DEPTH (8)
  ) u_items (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (item_push),
    .push_data   (item_in),
    .pop         (item_pop),
    .empty       (item_empty),
    .full        (item_full),
    .head        (item_head)
  );

  // KEYSTREAM QUEUE
  tlsrx_fifo #(
    .WIDTH (128),
    .DEPTH (KEYSTREAM_DEPTH)
  ) u_keystream (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (keystream_valid),
    .push_data   (keystream),
    .pop         (keystream_pop),
    .empty       (queue_empty),
    .full        (keystream_full),
    .head        (queue_head)
  );

  assign keystream_room = keystream_count < 3'(KEYSTREAM_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keystream_count <= '0;
    end else begin
      keystream_count <= keystream_count + 3'(keystream_issue) - 3'(keystream_pop);
    end
  end

  // STREAM
  tlsrx_stream u_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .item_valid      (!item_empty),
    .item            (item_head),
    .item_pop        (item_pop),
    .beat_data       (stream_data),
    .beat_entry      (stream_entry),
    .beat_sop        (stream_sop),
    .beat_eop        (stream_eop),
    .beat_bytes      (stream_bytes),
    .beat_seq        (stream_seq),
    .beat_dup        (stream_dup),
    .beat_pop        (stream_pop),
    .desc            (stream_desc),
    .desc_pop        (stream_desc_pop),
    .keystream_valid (!queue_empty),
    .keystream       (queue_head),
    .keystream_pop   (keystream_pop),
    .hiv_request     (stream_key_request),
    .hiv_entry       (stream_key_entry),
    .hiv_grant       (stream_key_grant),
    .hiv_word        (hiv_word),
    .cfg_write       (cfg_write),
    .ghash_valid     (ghash_valid),
    .ghash_ready     (ghash_ready),
    .ghash_y         (ghash_y),
    .ghash_x         (ghash_x),
    .ghash_h         (ghash_h),
    .ghash_done      (ghash_done),
    .ghash_result    (ghash_result),
    .hash_enable     (hash_enable),
    .hash_write      (hash_write),
    .hash_address    (hash_address),
    .hash_write_data (hash_write_data),
    .hash_read_data  (hash_read_data),
    .head_enable     (head_enable),
    .head_write      (head_write),
    .head_address    (head_address),
    .head_write_data (head_write_data),
    .head_read_data  (head_read_data),
    .tail_enable     (tail_enable),
    .tail_write      (tail_write),
    .tail_address    (tail_address),
    .tail_write_data (tail_write_data),
    .tail_read_data  (tail_read_data),
    .comb_req_valid  (comb_req_valid),
    .comb_req_ready  (comb_req_ready),
    .comb_req_g      (comb_req_g),
    .comb_req_g2     (comb_req_g2),
    .comb_req_h      (comb_req_h),
    .comb_req_n      (comb_req_n),
    .comb_req_id     (comb_req_id),
    .comb_rsp_valid  (comb_rsp_valid),
    .comb_rsp_result (comb_rsp_result),
    .comb_rsp_id     (comb_rsp_id),
    .verdict_valid   (verdict_valid),
    .verdict_idle    (verdict_idle),
    .verdict_entry   (verdict_entry),
    .verdict_hash    (verdict_hash),
    .verdict_head    (verdict_head),
    .verdict_tail    (verdict_tail),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_beat        (out_beat)
  );

endmodule
