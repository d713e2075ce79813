// Stream stage that decrypts and hashes the planned pieces, joins fragments and forms output beats.
module tlsrx_stream (
  input  logic         clk,
  input  logic         rst_n,

  // ITEMS
  input  logic         item_valid,
  input  logic [55:0]  item,
  output logic         item_pop,

  // BEATS AND DESCRIPTORS
  input  logic [127:0] beat_data,
  input  logic [5:0]   beat_entry,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_bytes,
  input  logic [31:0]  beat_seq,
  input  logic [15:0]  beat_dup,
  output logic         beat_pop,
  input  logic [173:0] desc,
  output logic         desc_pop,

  // KEYSTREAM
  input  logic         keystream_valid,
  input  logic [127:0] keystream,
  output logic         keystream_pop,

  // HASH KEY READ
  output logic         hiv_request,
  output logic [5:0]   hiv_entry,
  input  logic         hiv_grant,
  input  logic [255:0] hiv_word,
  input  logic         cfg_write,

  // GHASH
  output logic         ghash_valid,
  input  logic         ghash_ready,
  output logic [127:0] ghash_y,
  output logic [127:0] ghash_x,
  output logic [127:0] ghash_h,
  input  logic         ghash_done,
  input  logic [127:0] ghash_result,

  // FRAGMENT RAMS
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
  output logic [204:0] out_beat
);

  // ITEM KINDS
  localparam logic [2:0] KIND_END = 3'd0;
  localparam logic [2:0] KIND_NEW = 3'd1;
  localparam logic [2:0] KIND_TAG = 3'd2;
  localparam logic [2:0] KIND_DUP = 3'd3;
  localparam logic [2:0] KIND_RUN = 3'd4;
  localparam logic [2:0] KIND_CLEAR = 3'd5;
  localparam logic [2:0] KIND_JOIN = 3'd6;
  localparam logic [2:0] KIND_VERDICT = 3'd7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HASH_KEY,
    STATE_HASH_CAPTURE,
    STATE_LOAD,
    STATE_JOIN_SECOND,
    STATE_JOIN_WRITE,
    STATE_VERDICT,
    STATE_ABANDON
  } state_t;

  function automatic logic [15:0] byte_range(input logic [3:0] low, input logic [4:0] length);
    logic [16:0] ones;
    ones = (17'd1 << length) - 17'd1;
    return 16'(ones << low);
  endfunction

  function automatic logic [127:0] byte_expand(input logic [15:0] mask);
    logic [127:0] wide;
    for (int i = 0; i < 16; i++) begin
      wide[127 - 8 * i -: 8] = {8{mask[i]}};
    end
    return wide;
  endfunction

  // Byte i of the result is byte i + amount (mod 16) of the input.
  function automatic logic [127:0] rotate_bytes(input logic [127:0] value, input logic [3:0] amount);
    logic [255:0] doubled;
    doubled = {value, value} << {amount, 3'b0};
    return doubled[255:128];
  endfunction

  // ITEM FIELDS
  logic [2:0]   item_kind;
  logic [2:0]   kind;
  logic         piece_last;
  logic         piece_done;
  logic [3:0]   piece_lo;
  logic [4:0]   piece_length;
  logic [3:0]   piece_index;
  logic [1:0]   slot;
  logic [1:0]   second_slot;
  logic         piece_pop;
  logic         piece_create;
  logic         piece_first;
  logic         piece_complete;
  logic         piece_head;
  logic         piece_pad;
  logic [3:0]   pad_from;
  logic [3:0]   clear_freed;
  logic         clear_abandon;
  logic         join_combine;
  logic [10:0]  join_count;
  logic         join_split;
  logic         join_left;
  logic         join_right;
  logic         join_tag;
  logic [3:0]   join_tag_index;

  assign {item_kind, piece_lo, piece_length, piece_index, slot, second_slot, piece_pop, piece_create, piece_first,
          piece_complete, piece_head, piece_pad, pad_from, clear_freed, clear_abandon, join_combine, join_count,
          join_split, join_left, join_right, join_tag, join_tag_index, piece_last} = item;

  // A piece that ends its beat turns into the beat's end once it is done.
  assign kind = piece_done ? KIND_END : item_kind;

  // DESCRIPTOR FIELDS
  logic [14:0]  desc_length;
  logic [63:0]  desc_record;
  logic [39:0]  desc_header;
  logic [31:0]  desc_record_seq;
  logic         desc_key256;

  assign desc_length = desc[152:138];
  assign desc_record = desc[137:74];
  assign desc_header = desc[73:34];
  assign desc_record_seq = desc[33:2];
  assign desc_key256 = desc[1];

  state_t       state;

  // BEAT ACCUMULATION
  logic         beat_init;
  logic [127:0] out_data;
  logic [15:0]  plain;
  logic [15:0]  dup;

  // HASH KEY
  logic         hash_key_valid;
  logic [5:0]   hash_key_entry;
  logic [127:0] hash_key;

  // ASSEMBLER
  // The open block holds the ciphertext bytes received so far and the unused keystream after them,
  // which is the word the tail memory keeps. Past the end of the ciphertext it holds the tag bytes.
  logic         asm_valid;
  logic [1:0]   asm_slot;
  logic [127:0] asm_buf;
  logic [127:0] acc;
  logic         ghash_busy;
  logic         prepared;

  // RUN
  // After a refusal the run fields keep the refused record for its status beat at the segment end.
  logic         refusal;
  logic         abandon_held;
  logic [5:0]   abandon_entry;
  logic [63:0]  run_record;
  logic [31:0]  run_record_seq;
  logic [14:0]  run_length;
  logic [39:0]  run_header;
  logic         run_key256;

  assign refusal = kind == KIND_CLEAR && piece_pop;

  // JOIN
  logic         comb_busy;
  logic         pend_wanted;
  logic [7:0]   pend_id;
  logic         result_write;

  // PIECE DATAPATH
  logic [3:0]   rotation;
  logic [127:0] beat_mask;
  logic [127:0] block_mask;
  logic [127:0] base;
  logic [127:0] beat_keystream;
  logic [127:0] cipher_block;
  logic [127:0] new_buf;
  logic [127:0] keep_mask;
  logic [127:0] hashed_block;
  logic         ghash_free;
  logic [127:0] ghash_chain;

  assign rotation = piece_index - piece_lo;
  assign beat_mask = byte_expand(byte_range(piece_lo, piece_length));
  assign block_mask = byte_expand(byte_range(piece_index, piece_length));
  assign base = piece_pop ? keystream : asm_buf;
  assign beat_keystream = rotate_bytes(base, rotation);
  // Bytes not yet decrypted in this beat are still ciphertext in the accumulator.
  assign cipher_block = rotate_bytes(out_data, 4'd0 - rotation);
  assign new_buf = (cipher_block & block_mask) | (base & ~block_mask);
  assign keep_mask = byte_expand(byte_range(4'd0, {1'b0, pad_from}));
  assign hashed_block = piece_pad ? new_buf & keep_mask : new_buf;
  assign ghash_free = !ghash_busy || ghash_done;
  assign ghash_chain = ghash_done ? ghash_result : acc;

  // JOIN DATAPATH
  logic [127:0] boundary_mask;
  logic [127:0] second_first_word;
  logic [127:0] merged;
  logic [127:0] merged_padded;
  logic [127:0] tag_merged;
  logic [127:0] joined_tail;

  assign boundary_mask = byte_expand(byte_range(4'd0, {1'b0, piece_index}));
  assign second_first_word = join_right ? head_read_data : tail_read_data;
  assign merged = (asm_buf & boundary_mask) | (second_first_word & ~boundary_mask);
  assign merged_padded = piece_pad ? merged & keep_mask : merged;
  assign tag_merged = (asm_buf & byte_expand(byte_range(4'd0, {1'b0, join_tag_index})))
                      | (tail_read_data & ~byte_expand(byte_range(4'd0, {1'b0, join_tag_index})));
  assign joined_tail = (join_split && !join_right) ? merged : (join_tag ? tag_merged : tail_read_data);

  // DISPATCH
  logic         item_piece;
  logic         asm_ready;
  logic         need_save;
  logic         act_pend;
  logic         act_init;
  logic         act_hash_key;
  logic         act_save;
  logic         act_load;
  logic         act_create;
  logic         act_piece;
  logic         act_dup;
  logic         act_end;
  logic         act_run;
  logic         act_clear;
  logic         act_join;
  logic         act_verdict;
  logic         status_out;
  logic         piece_hashes;
  logic         piece_dispatch;
  logic         piece_can;

  // A join result is written in the cycle it arrives, ahead of every other use of the hash memory.
  assign result_write = comb_rsp_valid && comb_busy && pend_wanted && comb_rsp_id == pend_id;
  assign item_piece = kind == KIND_NEW || kind == KIND_TAG;
  assign asm_ready = asm_valid && asm_slot == slot && (!piece_create || prepared);
  assign need_save = asm_valid && (kind == KIND_JOIN || kind == KIND_VERDICT || kind == KIND_CLEAR
                                   || (kind == KIND_END && beat_eop)
                                   || (item_piece && !asm_ready));
  assign piece_hashes = kind == KIND_NEW && piece_complete && !piece_head;
  assign piece_dispatch = state == STATE_IDLE && item_valid && beat_init && !result_write && !need_save && item_piece
                          && asm_ready;
  assign piece_can = (!piece_pop || keystream_valid) && (!piece_hashes || ghash_free);

  always_comb begin
    act_pend = 1'b0;
    act_init = 1'b0;
    act_hash_key = 1'b0;
    act_save = 1'b0;
    act_load = 1'b0;
    act_create = 1'b0;
    act_piece = 1'b0;
    act_dup = 1'b0;
    act_end = 1'b0;
    act_run = 1'b0;
    act_clear = 1'b0;
    act_join = 1'b0;
    act_verdict = 1'b0;
    status_out = 1'b0;
    if (result_write) begin
      act_pend = 1'b1;
    end else if (state == STATE_IDLE && item_valid && !beat_init) begin
      act_init = 1'b1;
      act_hash_key = beat_sop && !(hash_key_valid && hash_key_entry == beat_entry);
      if (act_hash_key && comb_req_valid) begin
        act_init = 1'b0;
        act_hash_key = 1'b0;
      end
    end else if (state == STATE_IDLE && item_valid && need_save) begin
      act_save = !ghash_busy;
    end else if (state == STATE_IDLE && item_valid) begin
      case (kind)
        KIND_NEW, KIND_TAG: begin
          if (piece_create && !prepared) begin
            act_create = !piece_first || ghash_ready;
          end else if (!asm_valid) begin
            act_load = 1'b1;
          end else begin
            act_piece = piece_can && (!piece_hashes || ghash_ready);
          end
        end
        KIND_DUP: begin
          act_dup = 1'b1;
        end
        KIND_RUN: begin
          act_run = 1'b1;
        end
        KIND_CLEAR: begin
          status_out = clear_abandon && !refusal;
          act_clear = !status_out || out_ready;
        end
        KIND_JOIN: begin
          act_join = !comb_busy;
        end
        KIND_VERDICT: begin
          act_verdict = !comb_busy && verdict_idle;
        end
        default: begin
          act_end = out_ready;
        end
      endcase
    end
  end

  assign out_valid = (state == STATE_IDLE && item_valid && beat_init && !need_save && !result_write
                      && (kind == KIND_END || (kind == KIND_CLEAR && clear_abandon && !refusal)))
                     || state == STATE_ABANDON;
  always_comb begin
    if (state == STATE_ABANDON) begin
      out_beat = {run_record, 1'b0, run_length, 40'b0, 8'd3, 1'b1, 1'b0, 1'b0, 4'b0, abandon_entry,
                  run_record_seq, 16'b0, 16'b0};
    end else if (status_out) begin
      out_beat = {desc_record, 1'b0, desc_length, 40'b0, 8'd3, 1'b1, 1'b0, 1'b0, 4'b0, beat_entry,
                  desc_record_seq, 16'b0, 16'b0};
    end else begin
      out_beat = {out_data, 1'b0, beat_sop, beat_eop, beat_bytes, beat_entry, beat_seq, plain, dup};
    end
  end

  assign item_pop = ((act_piece || act_dup) && !piece_last) || act_end || act_run || act_clear || state == STATE_JOIN_WRITE
                    || state == STATE_VERDICT;
  assign beat_pop = act_end;
  assign desc_pop = act_run || act_clear && !refusal;
  assign keystream_pop = act_piece && piece_pop;

  // HASH KEY READ
  assign hiv_request = state == STATE_HASH_KEY;
  assign hiv_entry = beat_entry;

  // GHASH
  logic         header_dispatch;

  assign header_dispatch = state == STATE_IDLE && item_valid && beat_init && !result_write && !need_save && item_piece
                           && piece_create && !prepared && piece_first;
  assign ghash_valid = header_dispatch || (piece_dispatch && piece_can && piece_hashes);
  assign ghash_y = header_dispatch ? 128'b0 : ghash_chain;
  assign ghash_x = header_dispatch ? {run_header, 88'b0} : hashed_block;
  assign ghash_h = hash_key;

  // RAM PORTS
  always_comb begin
    hash_enable = 1'b0;
    hash_write = 1'b0;
    hash_address = {beat_entry, asm_slot};
    hash_write_data = acc;
    head_enable = 1'b0;
    head_write = 1'b0;
    head_address = {beat_entry, slot};
    head_write_data = new_buf;
    tail_enable = 1'b0;
    tail_write = 1'b0;
    tail_address = {beat_entry, asm_slot};
    tail_write_data = asm_buf;
    if (act_pend) begin
      hash_enable = 1'b1;
      hash_write = 1'b1;
      hash_address = pend_id;
      hash_write_data = comb_rsp_result;
    end
    if (act_save) begin
      hash_enable = 1'b1;
      hash_write = 1'b1;
      tail_enable = 1'b1;
      tail_write = 1'b1;
    end
    if (act_load || act_verdict || act_join) begin
      hash_enable = 1'b1;
      hash_address = {beat_entry, slot};
      tail_enable = 1'b1;
      tail_address = {beat_entry, slot};
      head_enable = act_verdict || act_join;
      head_address = {beat_entry, act_join ? second_slot : slot};
    end
    if (act_create && piece_first) begin
      head_enable = 1'b1;
      head_write = 1'b1;
      head_write_data = {run_record, run_record_seq, 1'b0, run_length, 15'b0, run_key256};
    end
    if (act_piece && piece_complete && piece_head) begin
      head_enable = 1'b1;
      head_write = 1'b1;
    end
    if (state == STATE_JOIN_SECOND) begin
      hash_enable = 1'b1;
      hash_address = {beat_entry, second_slot};
      tail_enable = 1'b1;
      tail_address = {beat_entry, second_slot};
    end
    if (state == STATE_JOIN_WRITE) begin
      tail_enable = 1'b1;
      tail_write = 1'b1;
      tail_address = {beat_entry, slot};
      tail_write_data = joined_tail;
      head_enable = join_split && !join_left;
      head_write = 1'b1;
      head_address = {beat_entry, slot};
      head_write_data = merged;
      hash_enable = !join_combine;
      hash_write = 1'b1;
      hash_address = {beat_entry, slot};
      hash_write_data = acc ^ hash_read_data;
    end
  end

  // H stays put while a join request waits, so the request takes it from here.
  assign comb_req_h = hash_key;

  // VERDICT HANDOFF
  assign verdict_valid = state == STATE_VERDICT;
  assign verdict_entry = beat_entry;
  assign verdict_hash = hash_read_data;
  assign verdict_head = head_read_data;
  assign verdict_tail = tail_read_data;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      beat_init <= 1'b0;
      hash_key_valid <= 1'b0;
      asm_valid <= 1'b0;
      ghash_busy <= 1'b0;
      prepared <= 1'b0;
      piece_done <= 1'b0;
      comb_busy <= 1'b0;
      comb_req_valid <= 1'b0;
      pend_wanted <= 1'b0;
      abandon_held <= 1'b0;
    end else begin
      if (cfg_write) begin
        hash_key_valid <= 1'b0;
      end

      // Refused record
      if (act_clear && refusal) begin
        abandon_held <= clear_abandon;
      end

      if (act_end && beat_eop && abandon_held) begin
        state <= STATE_ABANDON;
      end

      if (state == STATE_ABANDON && out_ready) begin
        state <= STATE_IDLE;
        abandon_held <= 1'b0;
      end

      // GHASH
      if (ghash_done) begin
        ghash_busy <= 1'b0;
      end
      if (ghash_valid && ghash_ready) begin
        ghash_busy <= 1'b1;
      end

      // Combine
      if (comb_req_valid && comb_req_ready) begin
        comb_req_valid <= 1'b0;
      end
      if (comb_rsp_valid && comb_busy) begin
        comb_busy <= 1'b0;
        pend_wanted <= 1'b0;
      end

      // Beat start
      if (act_init) begin
        beat_init <= 1'b1;
        if (act_hash_key) begin
          state <= STATE_HASH_KEY;
          hash_key_valid <= 1'b0;
        end
      end

      if (state == STATE_HASH_KEY && hiv_grant) begin
        state <= STATE_HASH_CAPTURE;
      end

      if (state == STATE_HASH_CAPTURE) begin
        state <= STATE_IDLE;
        hash_key_valid <= !cfg_write;
      end

      // Assembler
      if (act_save) begin
        asm_valid <= 1'b0;
      end

      if (act_load) begin
        state <= STATE_LOAD;
        asm_valid <= 1'b1;
      end

      if (state == STATE_LOAD) begin
        state <= STATE_IDLE;
      end

      if (act_create) begin
        prepared <= 1'b1;
        asm_valid <= 1'b1;
      end

      if (act_piece) begin
        prepared <= 1'b0;
      end

      if (act_clear && clear_freed[pend_id[1:0]] && pend_id[7:2] == beat_entry) begin
        pend_wanted <= 1'b0;
      end

      if ((act_piece || act_dup) && piece_last) begin
        piece_done <= 1'b1;
      end

      if (act_end) begin
        beat_init <= 1'b0;
        piece_done <= 1'b0;
      end

      // Joins and tag checks
      if (act_join) begin
        state <= STATE_JOIN_SECOND;
      end

      if (state == STATE_JOIN_SECOND) begin
        state <= STATE_JOIN_WRITE;
      end

      if (state == STATE_JOIN_WRITE) begin
        state <= STATE_IDLE;
        if (join_combine) begin
          comb_busy <= 1'b1;
          comb_req_valid <= 1'b1;
          pend_wanted <= 1'b1;
        end
      end

      if (act_verdict) begin
        state <= STATE_VERDICT;
      end

      if (state == STATE_VERDICT) begin
        state <= STATE_IDLE;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (act_init) begin
      out_data <= beat_data;
      plain <= '0;
      dup <= beat_dup;
      hash_key_entry <= beat_entry;
    end

    if (state == STATE_HASH_CAPTURE) begin
      hash_key <= hiv_word[255:128];
    end

    if (act_load || act_create) begin
      asm_slot <= slot;
    end

    // Accumulated hash and the open block
    if (ghash_done) begin
      acc <= ghash_result;
    end
    if (state == STATE_LOAD || state == STATE_JOIN_SECOND) begin
      acc <= hash_read_data;
      asm_buf <= tail_read_data;
    end
    if (act_create) begin
      acc <= '0;
      asm_buf <= '0;
    end
    if (act_piece) begin
      asm_buf <= (piece_complete && piece_pad) ? 128'b0 : new_buf;
    end

    if (act_piece && kind == KIND_NEW) begin
      out_data <= out_data ^ (beat_keystream & beat_mask);
      plain <= plain | byte_range(piece_lo, piece_length);
    end

    if (act_dup) begin
      dup <= dup | byte_range(piece_lo, piece_length);
    end

    if (act_end && abandon_held) begin
      abandon_entry <= beat_entry;
    end

    if (act_run && !abandon_held) begin
      run_record <= desc_record;
      run_record_seq <= desc_record_seq;
      run_length <= desc_length;
      run_header <= desc_header;
      run_key256 <= desc_key256;
    end

    if (state == STATE_JOIN_WRITE) begin
      comb_req_g <= join_split ? acc ^ merged_padded : acc;
      comb_req_g2 <= hash_read_data;
      comb_req_n <= join_count;
      comb_req_id <= {beat_entry, slot};
      pend_id <= {beat_entry, slot};
    end
  end

endmodule
