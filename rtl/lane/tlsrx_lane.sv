// Decrypt lane: input queue, segment engine, AES loop, GHASH, fragment table, tag check and output queue.
module tlsrx_lane #(
  parameter int DIGIT = 16,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // LANE BEATS
  input  logic         lin_valid,
  input  logic [127:0] lin_data,
  input  logic [5:0]   lin_entry,
  input  logic         lin_sop,
  input  logic         lin_eop,
  input  logic [3:0]   lin_bytes,
  input  logic [31:0]  lin_seq,
  input  logic [15:0]  lin_dup,
  input  logic [1:0]   lin_desc_count,
  input  logic [3:0]   lin_desc0_start,
  input  logic [1:0]   lin_desc0_kind,
  input  logic [14:0]  lin_desc0_position,
  input  logic [14:0]  lin_desc0_length,
  input  logic [63:0]  lin_desc0_record,
  input  logic [39:0]  lin_desc0_header,
  input  logic [31:0]  lin_desc0_record_seq,
  input  logic         lin_desc0_key256,
  input  logic         lin_desc0_notify,
  input  logic [3:0]   lin_desc1_start,
  input  logic [1:0]   lin_desc1_kind,
  input  logic [14:0]  lin_desc1_position,
  input  logic [14:0]  lin_desc1_length,
  input  logic [63:0]  lin_desc1_record,
  input  logic [39:0]  lin_desc1_header,
  input  logic [31:0]  lin_desc1_record_seq,
  input  logic         lin_desc1_key256,
  input  logic         lin_desc1_notify,
  output logic         lin_beat_pop,
  output logic [1:0]   lin_desc_pop,

  // OUTPUT BEATS
  output logic         lout_valid,
  input  logic         lout_ready,
  output logic [127:0] lout_data,
  output logic         lout_status,
  output logic         lout_sop,
  output logic         lout_eop,
  output logic [3:0]   lout_bytes,
  output logic [5:0]   lout_entry,
  output logic [31:0]  lout_seq,
  output logic [15:0]  lout_plain,
  output logic [15:0]  lout_dup,

  // NOTICES
  output logic         note_valid,
  output logic [5:0]   note_entry,
  output logic [1:0]   note_record,
  output logic [14:0]  note_end,
  output logic         note_open,
  output logic         note_full,
  output logic         note_done,

  // JOINS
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

  // KEY WRITES
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [5:0]   cfg_entry,
  input  logic [255:0] cfg_key,
  input  logic [127:0] cfg_hash,
  input  logic [95:0]  cfg_iv
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  // The layout flow stitches the scan chains, so they are open here.
  assign scan_out = '0;

  // INPUT REGISTERS
  // Beat fields are registered by the input queue's rows themselves.
  logic         in_valid;
  logic [1:0]   in_desc_count;
  logic         rsp_valid;
  logic [127:0] rsp_result;
  logic [7:0]   rsp_id;
  logic         cfg_pending;
  logic [5:0]   cfg_entry_q;

  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rsp_valid <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      in_valid <= lin_valid;
      rsp_valid <= comb_rsp_valid;
      cfg_pending <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_desc_count <= lin_desc_count;
    rsp_result <= comb_rsp_result;
    rsp_id <= comb_rsp_id;
    cfg_entry_q <= cfg_entry;
  end

  // INPUT QUEUE
  logic         plan_valid;
  logic [5:0]   plan_entry;
  logic         plan_sop;
  logic         plan_eop;
  logic [3:0]   plan_bytes;
  logic [1:0]   plan_desc_count;
  logic [5:0]   plan_desc0_head;
  logic [5:0]   plan_desc1_head;
  logic         plan_desc_index;
  logic [173:0] plan_desc;
  logic         plan_pop;
  logic [127:0] stream_data;
  logic [5:0]   stream_entry;
  logic         stream_sop;
  logic         stream_eop;
  logic [3:0]   stream_bytes;
  logic [31:0]  stream_seq;
  logic [15:0]  stream_dup;
  logic         stream_pop;
  logic [173:0] stream_desc;
  logic         stream_desc_pop;
  logic         queue_empty;

  tlsrx_in_fifo u_in_fifo (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .write_valid      (in_valid),
    .write_count      (in_desc_count),
    .write_data       (lin_data),
    .write_entry      (lin_entry),
    .write_sop        (lin_sop),
    .write_eop        (lin_eop),
    .write_bytes      (lin_bytes),
    .write_seq        (lin_seq),
    .write_dup        (lin_dup),
    .write_desc_count (lin_desc_count),
    .write_desc0      ({lin_desc0_start, lin_desc0_kind, lin_desc0_position, lin_desc0_length, lin_desc0_record,
                        lin_desc0_header, lin_desc0_record_seq, lin_desc0_key256, lin_desc0_notify}),
    .write_desc1      ({lin_desc1_start, lin_desc1_kind, lin_desc1_position, lin_desc1_length, lin_desc1_record,
                        lin_desc1_header, lin_desc1_record_seq, lin_desc1_key256, lin_desc1_notify}),
    .plan_valid       (plan_valid),
    .plan_entry       (plan_entry),
    .plan_sop         (plan_sop),
    .plan_eop         (plan_eop),
    .plan_bytes       (plan_bytes),
    .plan_desc_count  (plan_desc_count),
    .plan_desc0_head  (plan_desc0_head),
    .plan_desc1_head  (plan_desc1_head),
    .plan_desc_index  (plan_desc_index),
    .plan_desc        (plan_desc),
    .plan_pop         (plan_pop),
    .stream_data      (stream_data),
    .stream_entry     (stream_entry),
    .stream_sop       (stream_sop),
    .stream_eop       (stream_eop),
    .stream_bytes     (stream_bytes),
    .stream_seq       (stream_seq),
    .stream_dup       (stream_dup),
    .stream_pop       (stream_pop),
    .stream_desc      (stream_desc),
    .stream_desc_pop  (stream_desc_pop),
    .empty            (queue_empty)
  );

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_beat_pop <= 1'b0;
      lin_desc_pop <= '0;
    end else begin
      lin_beat_pop <= stream_pop;
      lin_desc_pop <= {1'b0, stream_desc_pop};
    end
  end

  // KEY AND H/IV RAMS
  // One access a cycle is granted, in the order configuration, tag check, stream, planner. The key,
  // H and IV of a write go straight to the memories' data pins, which register them. They are held
  // from cfg_valid until cfg_ready, and the write comes after cfg_valid has been registered.
  // The write also waits until the lane is drained, because every beat in the input queue and every
  // tag check under way reads its flow's row again, up to the status beat.
  logic         plan_key_request;
  logic [5:0]   plan_key_entry;
  logic         plan_key_grant;
  logic         stream_key_request;
  logic [5:0]   stream_key_entry;
  logic         stream_key_grant;
  logic         tag_key_request;
  logic [5:0]   tag_key_entry;
  logic         tag_key_grant;
  logic         cfg_write;
  logic         cfg_done_late;
  logic         drained;
  logic         key_enable;
  logic         hiv_enable;
  logic         tag_key_wanted;
  logic         key_taken;
  logic [5:0]   key_address;
  logic [255:0] key_word;
  logic [255:0] hiv_word;

  // The request stays visible for two cycles after cfg_ready, so it is taken again only after that.
  assign cfg_write = cfg_pending && !cfg_ready && !cfg_done_late && drained;
  assign tag_key_grant = !cfg_write && tag_key_request;
  assign stream_key_grant = !cfg_write && !tag_key_request && stream_key_request;
  assign plan_key_grant = !cfg_write && !tag_key_request && !stream_key_request && plan_key_request;
  assign hiv_enable = cfg_write || tag_key_request || stream_key_request || plan_key_request;

  // The planner keeps no copy of the key, so the key memory is read only by the planner, by the
  // tag check for its J0 block, and written by a configuration. A tag-check read takes the
  // planner's key away.
  assign key_enable = cfg_write || (tag_key_grant && tag_key_wanted) || plan_key_grant;
  assign key_taken = tag_key_grant && tag_key_wanted;

  always_comb begin
    key_address = plan_key_entry;
    if (stream_key_request) begin
      key_address = stream_key_entry;
    end
    if (tag_key_request) begin
      key_address = tag_key_entry;
    end
    if (cfg_write) begin
      key_address = cfg_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_done_late <= 1'b0;
    end else begin
      cfg_ready <= cfg_write;
      cfg_done_late <= cfg_ready;
    end
  end

  tlsrx_sram_64x256 u_key_ram (
    .clk        (clk),
    .enable     (key_enable),
    .write      (cfg_write),
    .address    (key_address),
    .write_data (cfg_key),
    .read_data  (key_word)
  );

  tlsrx_sram_64x256 u_hiv_ram (
    .clk        (clk),
    .enable     (hiv_enable),
    .write      (cfg_write),
    .address    (key_address),
    .write_data ({cfg_hash, cfg_iv, 32'b0}),
    .read_data  (hiv_word)
  );

  // AES LOOP
  logic         plan_aes_valid;
  logic         plan_aes_ready;
  logic         plan_aes_key256;
  logic [127:0] plan_aes_block;
  logic         tag_aes_valid;
  logic         tag_aes_key256;
  logic [127:0] tag_aes_block;
  logic         aes_start_ready;
  logic         aes_done_valid;
  logic         aes_done_ready;
  logic [127:0] aes_done_block;
  logic [7:0]   aes_done_tag;
  logic         keystream_full;

  assign plan_aes_ready = aes_start_ready && !tag_aes_valid;
  assign aes_done_ready = aes_done_tag[0] || !keystream_full;

  tlsrx_aes u_aes (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (plan_aes_valid || tag_aes_valid),
    .start_ready  (aes_start_ready),
    .start_key    (key_word),
    .start_key256 (tag_aes_valid ? tag_aes_key256 : plan_aes_key256),
    .start_block  (tag_aes_valid ? tag_aes_block : plan_aes_block),
    .start_tag    ({7'b0, tag_aes_valid}),
    .done_valid   (aes_done_valid),
    .done_ready   (aes_done_ready),
    .done_block   (aes_done_block),
    .done_tag     (aes_done_tag)
  );

  // GHASH
  logic         stream_ghash_valid;
  logic [127:0] stream_ghash_y;
  logic [127:0] stream_ghash_x;
  logic [127:0] stream_ghash_h;
  logic         tag_ghash_valid;
  logic [127:0] tag_ghash_y;
  logic [127:0] tag_ghash_x;
  logic [127:0] tag_ghash_h;
  logic         ghash_start_ready;
  logic         ghash_done_valid;
  logic [127:0] ghash_done_y;
  logic         ghash_owner_tag;

  // The tag check has the multiplier first, since it holds the key read for that one cycle.
  logic         stream_ghash_ready;

  assign stream_ghash_ready = ghash_start_ready && !tag_ghash_valid;

  always_ff @(posedge clk) begin
    if (ghash_start_ready && (stream_ghash_valid || tag_ghash_valid)) begin
      ghash_owner_tag <= tag_ghash_valid;
    end
  end

  tlsrx_ghash #(
    .DIGIT (DIGIT)
  ) u_ghash (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (stream_ghash_valid || tag_ghash_valid),
    .start_ready (ghash_start_ready),
    .start_y     (tag_ghash_valid ? tag_ghash_y : stream_ghash_y),
    .start_x     (tag_ghash_valid ? tag_ghash_x : stream_ghash_x),
    .start_h     (tag_ghash_valid ? tag_ghash_h : stream_ghash_h),
    .done_valid  (ghash_done_valid),
    .done_y      (ghash_done_y)
  );

  // FRAGMENT TABLE
  logic [5:0]   flag_read_entry;
  logic [10:0]  flag_read;
  logic         flag_write;
  logic [5:0]   flag_write_entry;
  logic [10:0]  flag_write_data;
  logic         offset_enable;
  logic         offset_write;
  logic [7:0]   offset_address;
  logic [31:0]  offset_write_data;
  logic [31:0]  offset_read_data;
  logic         hash_enable;
  logic         hash_write;
  logic [7:0]   hash_address;
  logic [127:0] hash_write_data;
  logic [127:0] hash_read_data;
  logic         head_enable;
  logic         head_write;
  logic [7:0]   head_address;
  logic [127:0] head_write_data;
  logic [127:0] head_read_data;
  logic         tail_enable;
  logic         tail_write;
  logic [7:0]   tail_address;
  logic [127:0] tail_write_data;
  logic [127:0] tail_read_data;

  tlsrx_frag u_frag (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_entry        (flag_read_entry),
    .read_flags        (flag_read),
    .write             (flag_write),
    .write_entry       (flag_write_entry),
    .write_flags       (flag_write_data),
    .offset_enable     (offset_enable),
    .offset_write      (offset_write),
    .offset_address    (offset_address),
    .offset_write_data (offset_write_data),
    .offset_read_data  (offset_read_data),
    .hash_enable       (hash_enable),
    .hash_write        (hash_write),
    .hash_address      (hash_address),
    .hash_write_data   (hash_write_data),
    .hash_read_data    (hash_read_data),
    .head_enable       (head_enable),
    .head_write        (head_write),
    .head_address      (head_address),
    .head_write_data   (head_write_data),
    .head_read_data    (head_read_data),
    .tail_enable       (tail_enable),
    .tail_write        (tail_write),
    .tail_address      (tail_address),
    .tail_write_data   (tail_write_data),
    .tail_read_data    (tail_read_data)
  );

  // SEGMENT ENGINE
  logic         verdict_valid;
  logic         verdict_idle;
  logic [5:0]   verdict_entry;
  logic [127:0] verdict_hash;
  logic [127:0] verdict_head;
  logic [127:0] verdict_tail;
  logic         stream_out_valid;
  logic         stream_out_ready;
  logic [204:0] stream_out_beat;

  tlsrx_seg u_seg (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .plan_valid         (plan_valid),
    .plan_entry         (plan_entry),
    .plan_sop           (plan_sop),
    .plan_eop           (plan_eop),
    .plan_bytes         (plan_bytes),
    .plan_desc_count    (plan_desc_count),
    .plan_desc0_head    (plan_desc0_head),
    .plan_desc1_head    (plan_desc1_head),
    .plan_desc_index    (plan_desc_index),
    .plan_desc          (plan_desc),
    .plan_pop           (plan_pop),
    .stream_data        (stream_data),
    .stream_entry       (stream_entry),
    .stream_sop         (stream_sop),
    .stream_eop         (stream_eop),
    .stream_bytes       (stream_bytes),
    .stream_seq         (stream_seq),
    .stream_dup         (stream_dup),
    .stream_pop         (stream_pop),
    .stream_desc        (stream_desc),
    .stream_desc_pop    (stream_desc_pop),
    .plan_key_request   (plan_key_request),
    .plan_key_entry     (plan_key_entry),
    .plan_key_grant     (plan_key_grant),
    .stream_key_request (stream_key_request),
    .stream_key_entry   (stream_key_entry),
    .stream_key_grant   (stream_key_grant),
    .hiv_word           (hiv_word),
    .key_taken          (key_taken),
    .cfg_write          (cfg_write),
    .flag_read_entry    (flag_read_entry),
    .flag_read          (flag_read),
    .flag_write         (flag_write),
    .flag_write_entry   (flag_write_entry),
    .flag_write_data    (flag_write_data),
    .offset_enable      (offset_enable),
    .offset_write       (offset_write),
    .offset_address     (offset_address),
    .offset_write_data  (offset_write_data),
    .offset_read_data   (offset_read_data),
    .hash_enable        (hash_enable),
    .hash_write         (hash_write),
    .hash_address       (hash_address),
    .hash_write_data    (hash_write_data),
    .hash_read_data     (hash_read_data),
    .head_enable        (head_enable),
    .head_write         (head_write),
    .head_address       (head_address),
    .head_write_data    (head_write_data),
    .head_read_data     (head_read_data),
    .tail_enable        (tail_enable),
    .tail_write         (tail_write),
    .tail_address       (tail_address),
    .tail_write_data    (tail_write_data),
    .tail_read_data     (tail_read_data),
    .aes_valid          (plan_aes_valid),
    .aes_ready          (plan_aes_ready),
    .aes_key256         (plan_aes_key256),
    .aes_block          (plan_aes_block),
    .keystream_valid    (aes_done_valid && !aes_done_tag[0] && !keystream_full),
    .keystream          (aes_done_block),
    .keystream_full     (keystream_full),
    .ghash_valid        (stream_ghash_valid),
    .ghash_ready        (stream_ghash_ready),
    .ghash_y            (stream_ghash_y),
    .ghash_x            (stream_ghash_x),
    .ghash_h            (stream_ghash_h),
    .ghash_done         (ghash_done_valid && !ghash_owner_tag),
    .ghash_result       (ghash_done_y),
    .comb_req_valid     (comb_req_valid),
    .comb_req_ready     (comb_req_ready),
    .comb_req_g         (comb_req_g),
    .comb_req_g2        (comb_req_g2),
    .comb_req_h         (comb_req_h),
    .comb_req_n         (comb_req_n),
    .comb_req_id        (comb_req_id),
    .comb_rsp_valid     (rsp_valid),
    .comb_rsp_result    (rsp_result),
    .comb_rsp_id        (rsp_id),
    .verdict_valid      (verdict_valid),
    .verdict_idle       (verdict_idle),
    .verdict_entry      (verdict_entry),
    .verdict_hash       (verdict_hash),
    .verdict_head       (verdict_head),
    .verdict_tail       (verdict_tail),
    .out_valid          (stream_out_valid),
    .out_ready          (stream_out_ready),
    .out_beat           (stream_out_beat),
    .note_valid         (note_valid),
    .note_entry         (note_entry),
    .note_record        (note_record),
    .note_end           (note_end),
    .note_open          (note_open),
    .note_full          (note_full),
    .note_done          (note_done)
  );

  // TAG CHECK
  logic         status_valid;
  logic         status_ready;
  logic [204:0] status_beat;

  tlsrx_tag u_tag (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (verdict_valid),
    .idle         (verdict_idle),
    .start_entry  (verdict_entry),
    .start_hash   (verdict_hash),
    .start_head   (verdict_head),
    .start_tail   (verdict_tail),
    .key_request  (tag_key_request),
    .key_wanted   (tag_key_wanted),
    .key_entry    (tag_key_entry),
    .key_grant    (tag_key_grant),
    .hiv_word     (hiv_word),
    .aes_valid    (tag_aes_valid),
    .aes_ready    (aes_start_ready),
    .aes_key256   (tag_aes_key256),
    .aes_block    (tag_aes_block),
    .mask_valid   (aes_done_valid && aes_done_tag[0]),
    .mask         (aes_done_block),
    .ghash_valid  (tag_ghash_valid),
    .ghash_ready  (ghash_start_ready),
    .ghash_y      (tag_ghash_y),
    .ghash_x      (tag_ghash_x),
    .ghash_h      (tag_ghash_h),
    .ghash_done   (ghash_done_valid && ghash_owner_tag),
    .ghash_result (ghash_done_y),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_beat  (status_beat)
  );

  // A verdict or a join leaves its beat in the input queue until the tag check has started.
  assign drained = queue_empty && !in_valid && verdict_idle;

  // OUTPUT QUEUE
  // The queue's head register drives the output ports.
  logic         out_full;
  logic         status_hold;
  logic         status_push;
  logic         data_push;

  // The verdict comes before the end of the beat that completed the record, so its status beat
  // waits until that data beat has entered the queue. A beat completes at most one record, so the
  // held status never blocks a second tag check that the beat waits for.
  assign status_push = status_valid && !status_hold;
  assign data_push = stream_out_valid && stream_out_ready && !stream_out_beat[76];  // bit 76 marks a status beat

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= 1'b0;
    end else if (verdict_valid) begin
      status_hold <= 1'b1;
    end else if (data_push) begin
      status_hold <= 1'b0;
    end
  end

  assign status_ready = !out_full && !status_hold;
  assign stream_out_ready = !out_full && !status_push;

  tlsrx_out_fifo u_out_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        ((status_push || stream_out_valid) && !out_full),
    .push_beat   (status_push ? status_beat : stream_out_beat),
    .pop         (lout_ready),
    .full        (out_full),
    .head_valid  (lout_valid),
    .head        ({lout_data, lout_status, lout_sop, lout_eop, lout_bytes, lout_entry, lout_seq, lout_plain,
                   lout_dup})
  );

endmodule
