// Planner that splits lane beats into pieces, keeps each flow's fragment slots and issues counter blocks.
module tlsrx_plan (
  input  logic         clk,
  input  logic         rst_n,

  // BEATS
  input  logic         beat_valid,
  input  logic [5:0]   beat_entry,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [3:0]   beat_bytes,
  input  logic [1:0]   beat_desc_count,
  input  logic [5:0]   beat_desc0_head,
  input  logic [5:0]   beat_desc1_head,
  output logic         beat_desc_index,
  input  logic [173:0] beat_desc,
  output logic         beat_pop,

  // KEY AND IV
  output logic         key_request,
  output logic [5:0]   key_entry,
  input  logic         key_grant,
  input  logic [255:0] hiv_word,
  input  logic         key_taken,
  input  logic         cfg_write,

  // OFFSET RAM
  output logic         offset_enable,
  output logic         offset_write,
  output logic [7:0]   offset_address,
  output logic [31:0]  offset_write_data,
  input  logic [31:0]  offset_read_data,

  // SLOT FLAGS
  output logic [5:0]   flag_read_entry,
  input  logic [10:0]  flag_read,
  output logic         flag_write,
  output logic [5:0]   flag_write_entry,
  output logic [10:0]  flag_write_data,

  // COUNTER BLOCKS
  output logic         aes_valid,
  input  logic         aes_ready,
  output logic         aes_key256,
  output logic [127:0] aes_block,
  input  logic         keystream_room,
  output logic         keystream_issue,

  // ITEMS
  output logic         item_valid,
  input  logic         item_room,
  output logic [55:0]  item,

  // NOTICE
  output logic         note_valid,
  output logic [5:0]   note_entry,
  output logic [1:0]   note_record,
  output logic [14:0]  note_end,
  output logic         note_open,
  output logic         note_full,
  output logic         note_done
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
    STATE_BEAT,
    STATE_LOAD,
    STATE_SCAN_ONE,
    STATE_SCAN_TWO,
    STATE_SCAN_THREE,
    STATE_SCAN_FOUR,
    STATE_NOTE,
    STATE_NOTICE
  } state_t;

  state_t       state;

  // SEGMENT AND CACHE
  logic         loaded;
  logic         cache_valid;
  logic [5:0]   entry;
  logic         key_valid;
  logic         key_fresh;
  logic [95:0]  iv;
  logic [14:0]  slot_start [4];
  logic [14:0]  slot_stop [4];
  logic [1:0]   slot_record [4];
  logic [3:0]   frag_valid;
  logic [3:0]   frag_open;
  logic         checked;
  logic [1:0]   checked_record;
  logic         flag_dirty;
  logic [5:0]   flag_dirty_entry;

  // BEAT POSITION
  logic [4:0]   cursor;
  logic [1:0]   desc_index;

  // RUN
  logic         run_active;
  logic         run_full;
  logic         new_range;
  logic [14:0]  offset;
  logic [14:0]  record_length;
  logic [14:0]  cipher_length;
  logic [1:0]   run_record;
  logic         run_key256;
  logic [95:0]  nonce;

  // COUNTER BLOCK WAITING FOR THE LOOP
  logic         issue_valid;
  logic [5:0]   issue_entry;
  logic         issue_key256;
  logic [127:0] issue_block;

  // SEGMENT NOTICE
  logic         seg_notify;
  logic         seg_full;
  logic         seg_done;
  logic [1:0]   seg_record;
  logic [14:0]  seg_length;

  // LOAD AND WALK
  logic         load_first;
  logic [3:0]   load_pending;
  logic [3:0]   load_mask;
  logic [1:0]   load_slot;
  logic         load_capture;
  logic [1:0]   load_capture_slot;
  logic         key_capture;
  logic         capture_load;
  logic [1:0]   walk_step;
  logic [14:0]  walk_end;

  // CURRENT DESCRIPTOR
  logic [3:0]   desc_start;
  logic [1:0]   desc_kind;
  logic [14:0]  desc_position;
  logic [14:0]  desc_length;
  logic [63:0]  desc_record;
  logic         desc_key256;
  logic         desc_notify;
  logic         desc_here;
  logic [4:0]   beat_length;
  logic [4:0]   region_end;
  logic         at_desc;
  logic         beat_done;
  logic         run_live;

  assign beat_desc_index = desc_index[0];
  assign desc_start = desc_index[0] ? beat_desc1_head[5:2] : beat_desc0_head[5:2];
  assign desc_kind = desc_index[0] ? beat_desc1_head[1:0] : beat_desc0_head[1:0];
  assign desc_position = beat_desc[167:153];
  assign desc_length = beat_desc[152:138];
  assign desc_record = beat_desc[137:74];
  assign desc_key256 = beat_desc[1];
  assign desc_notify = beat_desc[0];

  assign desc_here = desc_index < beat_desc_count;
  assign beat_length = (beat_eop && beat_bytes != 4'd0) ? {1'b0, beat_bytes} : 5'd16;
  assign region_end = desc_here ? {1'b0, desc_start} : beat_length;
  assign at_desc = desc_here && cursor == {1'b0, desc_start};
  assign beat_done = !desc_here && cursor == beat_length;
  assign run_live = run_active && !run_full && offset != record_length;

  // The piece decision runs in three steps (distances, limits, commit), so a piece takes three
  // cycles, which keeps every step near 15 gate levels.

  // STEP ONE: DISTANCES
  logic         one_valid;
  logic [4:0]   one_available;
  logic [3:0]   one_enclosing;
  logic [3:0]   one_ahead;
  logic [3:0]   one_extendable;
  logic [3:0]   one_stale;
  logic [3:0]   one_head;
  logic [4:0]   one_cover [4];
  logic [5:0]   one_gap [4];
  logic [4:0]   one_record_left;
  logic         one_record_exact;
  logic [4:0]   one_cipher_left;
  logic         one_cipher_exact;
  logic         one_in_cipher;
  logic [14:0]  one_run_offset;
  logic [14:0]  one_run_cipher;

  function automatic logic [4:0] min5(input logic [4:0] a, input logic [4:0] b);
    return (a < b) ? a : b;
  endfunction

  // The distance from the offset to a position ahead of it, saturated at 16, is taken from the block
  // numbers and the low four bits alone, which avoids a 15-bit subtraction. The top bit of the result
  // tells that the distance is at most 16.
  logic [10:0]  block;
  logic [10:0]  block_next;

  assign block = offset[14:4];
  assign block_next = offset[14:4] + 11'd1;

  function automatic logic [5:0] distance(input logic [14:0] value, input logic [10:0] here,
                                          input logic [10:0] next, input logic [3:0] low);
    logic same_block;
    logic next_block;
    logic near;
    same_block = value[14:4] == here;
    next_block = value[14:4] == next;
    near = (same_block && value[3:0] > low) || (next_block && value[3:0] <= low);
    return near ? {1'b1, next_block && value[3:0] == low, value[3:0] - low} : 6'b010000;
  endfunction

  always_ff @(posedge clk) begin
    logic [5:0] record_distance;
    logic [5:0] cipher_distance;
    record_distance = distance(record_length, block, block_next, offset[3:0]);
    cipher_distance = distance(cipher_length, block, block_next, offset[3:0]);
    one_available <= region_end - cursor;
    one_run_offset <= desc_position - 15'd5;
    one_run_cipher <= desc_length - 15'd16;
    one_record_left <= record_distance[4:0];
    one_record_exact <= record_distance[5];
    one_cipher_left <= cipher_distance[4:0];
    one_cipher_exact <= cipher_distance[5];
    one_in_cipher <= offset < cipher_length;
    for (int k = 0; k < 4; k++) begin
      logic same;
      logic [5:0] stop_distance;
      logic [5:0] start_distance;
      same = frag_valid[k] && slot_record[k] == run_record;
      stop_distance = distance(slot_stop[k], block, block_next, offset[3:0]);
      start_distance = distance(slot_start[k], block, block_next, offset[3:0]);
      one_enclosing[k] <= same && slot_start[k] <= offset && offset < slot_stop[k];
      one_ahead[k] <= same && slot_start[k] > offset;
      one_extendable[k] <= same && frag_open[k] && slot_stop[k] == offset;
      one_stale[k] <= same && frag_open[k] && slot_stop[k] < offset;
      one_head[k] <= slot_start[k][14:4] > block || (slot_start[k][14:4] == block && slot_start[k][3:0] != 4'd0);
      one_cover[k] <= stop_distance[4:0];
      one_gap[k] <= start_distance[5] ? {1'b0, start_distance[4:0]} : 6'd32;
    end
  end

  // STEP TWO: LIMITS
  logic         two_valid;
  logic [4:0]   two_available;
  logic         two_covered;
  logic [4:0]   two_dup_limit;
  logic [4:0]   two_new_limit;
  logic [4:0]   two_gap;
  logic         two_gap_exact;
  logic         two_extend_hit;
  logic         two_free_hit;
  logic [1:0]   two_target;
  logic         two_pop;
  logic         two_head;
  logic [3:0]   two_stale;
  logic [4:0]   two_record_left;
  logic         two_record_exact;
  logic [4:0]   two_cipher_left;
  logic         two_cipher_exact;
  logic [4:0]   two_block_left;
  logic         two_in_cipher;

  logic         covered;
  logic [4:0]   cover_length;
  logic [4:0]   gap_length;
  logic         gap_exact;
  logic         extend_hit;
  logic [1:0]   extend_slot;
  logic         free_hit;
  logic [1:0]   free_slot_index;
  logic [4:0]   block_left;

  always_comb begin
    covered = 1'b0;
    cover_length = 5'd16;
    extend_hit = 1'b0;
    extend_slot = 2'd0;
    free_hit = 1'b0;
    free_slot_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (one_enclosing[k]) begin
        covered = 1'b1;
        cover_length = one_cover[k];
      end
      if (one_extendable[k]) begin
        extend_hit = 1'b1;
        extend_slot = 2'(k);
      end
      if (!frag_valid[k]) begin
        free_hit = 1'b1;
        free_slot_index = 2'(k);
      end
    end
  end

  // Nearest fragment ahead, found by comparing every pair at once. A distance beyond 16 counts as 32,
  // so that a fragment exactly 16 bytes ahead wins over a far one.
  always_comb begin
    gap_length = 5'd16;
    gap_exact = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic smallest;
      smallest = one_ahead[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k && one_ahead[j] && one_gap[j] <= one_gap[k]) begin
          smallest = 1'b0;
        end
        if (j > k && one_ahead[j] && one_gap[j] < one_gap[k]) begin
          smallest = 1'b0;
        end
      end
      if (smallest && !one_gap[k][5]) begin
        gap_length = one_gap[k][4:0];
        gap_exact = 1'b1;
      end
    end
  end

  assign block_left = 5'd16 - {1'b0, offset[3:0]};

  always_ff @(posedge clk) begin
    two_available <= one_available;
    two_covered <= covered;
    two_dup_limit <= min5(one_record_left, cover_length);
    two_new_limit <= min5(gap_length, one_in_cipher ? min5(block_left, one_cipher_left) : one_record_left);
    two_gap <= gap_length;
    two_gap_exact <= gap_exact;
    two_extend_hit <= extend_hit;
    two_free_hit <= free_hit;
    two_target <= extend_hit ? extend_slot : free_slot_index;
    // A block that the fragment has begun keeps its keystream in the tail word, so only a fresh
    // block costs a pass through the loop.
    two_pop <= one_in_cipher && !(extend_hit && offset[3:0] != 4'd0);
    two_head <= one_in_cipher && (extend_hit ? one_head[extend_slot] : offset[3:0] != 4'd0);
    two_stale <= one_stale;
    two_record_left <= one_record_left;
    two_record_exact <= one_record_exact;
    two_cipher_left <= one_cipher_left;
    two_cipher_exact <= one_cipher_exact;
    two_block_left <= block_left;
    two_in_cipher <= one_in_cipher;
  end

  // STEP THREE: PIECE
  logic [4:0]   dup_length;
  logic [4:0]   new_length;
  logic [4:0]   low_sum;
  logic [4:0]   dup_sum;
  logic [14:0]  new_stop;
  logic [14:0]  dup_stop;
  logic [1:0]   target;
  logic [14:0]  target_start;
  logic         reach_next;
  logic         closes;
  logic         piece_complete;
  logic         piece_pad;
  logic [3:0]   tag_index;

  assign dup_length = min5(two_available, two_dup_limit);
  assign new_length = min5(two_available, two_new_limit);

  // Ends of the piece, from the low four bits and the block number
  assign low_sum = {1'b0, offset[3:0]} + new_length;
  assign new_stop = {low_sum[4] ? block_next : block, low_sum[3:0]};
  assign dup_sum = {1'b0, offset[3:0]} + dup_length;
  assign dup_stop = {dup_sum[4] ? block_next : block, dup_sum[3:0]};

  assign target = two_target;
  assign target_start = two_extend_hit ? slot_start[target] : offset;
  assign reach_next = two_gap_exact && new_length == two_gap;
  assign closes = (two_record_exact && new_length == two_record_left) || reach_next;
  assign piece_complete = two_in_cipher && (new_length == two_block_left
                                            || (two_cipher_exact && new_length == two_cipher_left));
  assign piece_pad = two_in_cipher && two_cipher_exact && new_length == two_cipher_left
                     && cipher_length[3:0] != 4'd0;
  assign tag_index = offset[3:0] - cipher_length[3:0];

  // JOIN SEARCH
  logic         pair_hit;
  logic [1:0]   pair_first;
  logic [1:0]   pair_second;
  logic         verdict_hit;
  logic [1:0]   verdict_slot;

  always_ff @(posedge clk) begin
    pair_hit <= 1'b0;
    verdict_hit <= 1'b0;
    for (int a = 3; a >= 0; a--) begin
      for (int b = 3; b >= 0; b--) begin
        if (a != b && frag_valid[a] && frag_valid[b] && slot_record[a] == run_record
            && slot_record[b] == run_record && !frag_open[b] && slot_stop[a] == slot_start[b]) begin
          pair_hit <= 1'b1;
          pair_first <= 2'(a);
          pair_second <= 2'(b);
        end
      end
      if (frag_valid[a] && slot_record[a] == run_record && slot_start[a] == 15'd0
          && slot_stop[a] == record_length) begin
        verdict_hit <= 1'b1;
        verdict_slot <= 2'(a);
      end
    end
  end

  // JOIN PARAMETERS
  logic [14:0]  join_point;
  logic [14:0]  first_start;
  logic [14:0]  second_start;
  logic [14:0]  second_stop;
  logic         second_open;
  logic [10:0]  cipher_blocks;
  logic [10:0]  second_first;
  logic [10:0]  second_last;
  logic         second_hashed;
  logic         join_split;
  logic         join_left;
  logic         join_right;
  logic         join_tag;
  logic         join_pad;
  logic         join_combine;
  logic [10:0]  join_blocks;

  assign join_point = slot_stop[pair_first];
  assign first_start = slot_start[pair_first];
  assign second_start = slot_start[pair_second];
  assign second_stop = slot_stop[pair_second];
  assign second_open = frag_open[pair_second];
  assign cipher_blocks = cipher_length[14:4] + {10'b0, cipher_length[3:0] != 4'd0};

  // The boundary block ends at the next multiple of 16 or at the end of the ciphertext.
  always_ff @(posedge clk) begin
    second_first <= second_start[14:4] + {10'b0, second_start[3:0] != 4'd0};
    second_last <= (second_stop >= cipher_length) ? cipher_blocks : second_stop[14:4];
    second_hashed <= second_start < cipher_length;
    join_split <= join_point < cipher_length && join_point[3:0] != 4'd0;
    join_left <= first_start <= {join_point[14:4], 4'b0};
    join_right <= second_stop >= {join_point[14:4] + 11'd1, 4'b0} || second_stop >= cipher_length;
    join_tag <= join_point >= cipher_length;
    join_pad <= cipher_length[14:4] == join_point[14:4] && cipher_length[3:0] != 4'd0;
  end

  // Blocks of the second fragment, and the boundary block when it is split
  always_ff @(posedge clk) begin
    logic counted;
    counted = second_hashed && second_last > second_first;
    join_blocks <= (counted ? second_last - second_first : 11'd0) + {10'b0, join_split};
    join_combine <= join_split ? (join_left && join_right) : counted;
  end

  // ACTIONS
  logic         do_load;
  logic         do_run;
  logic         do_clear;
  logic         do_end;
  logic         do_pass;
  logic         do_dup;
  logic         do_new;
  logic         do_full;
  logic         do_join;
  logic         do_verdict;
  logic         do_walk;
  logic         invalidate;
  logic         walk_match;
  logic [14:0]  walk_next;
  logic         walk_open;
  logic         clear_abandon;
  logic [3:0]   clear_freed;

  always_comb begin
    do_load = 1'b0;
    do_run = 1'b0;
    do_clear = 1'b0;
    do_end = 1'b0;
    do_pass = 1'b0;
    do_dup = 1'b0;
    do_new = 1'b0;
    do_full = 1'b0;
    do_join = 1'b0;
    do_verdict = 1'b0;
    do_walk = 1'b0;
    case (state)
      STATE_BEAT: begin
        if (beat_valid && beat_sop && !loaded) begin
          do_load = 1'b1;
        end else if (beat_valid && at_desc) begin
          do_run = item_room && one_valid && desc_kind == 2'd1;
          do_clear = item_room && desc_kind[1];
        end else if (beat_valid && beat_done) begin
          do_end = item_room;
        end else if (beat_valid && !run_live) begin
          do_pass = 1'b1;
        end else if (beat_valid && two_valid && two_covered) begin
          do_dup = item_room;
        end else if (beat_valid && two_valid && !two_extend_hit && !two_free_hit) begin
          do_full = item_room;
        end else if (beat_valid && two_valid) begin
          do_new = item_room && (!two_pop || (keystream_room && !issue_valid));
        end
      end
      STATE_SCAN_FOUR: begin
        do_join = pair_hit && item_room;
        do_verdict = !pair_hit && verdict_hit && item_room;
      end
      STATE_NOTE: begin
        do_walk = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // A piece that reaches the end of the beat also ends it, which saves a step of both stages, unless
  // it closes a fragment and the join search must run first.
  logic         piece_last;
  logic         beat_finish;

  assign piece_last = !desc_here && (do_dup ? two_available <= two_dup_limit
                                            : (two_available <= two_new_limit
                                               && !(two_record_exact && two_available == two_record_left)
                                               && !(two_gap_exact && two_available == two_gap)
                                               && !(new_range && two_stale != 4'b0000)));
  assign beat_finish = do_end || ((do_new || do_dup) && piece_last);

  assign invalidate = state != STATE_BEAT || do_run || do_clear || do_end || do_pass || do_dup || do_new || do_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
      two_valid <= 1'b0;
    end else begin
      one_valid <= !invalidate && beat_valid;
      two_valid <= one_valid && !invalidate && beat_valid;
    end
  end

  always_comb begin
    walk_match = 1'b0;
    walk_next = walk_end;
    walk_open = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (frag_valid[k] && slot_record[k] == seg_record && slot_start[k] == walk_end && slot_stop[k] > walk_end) begin
        walk_match = 1'b1;
        walk_next = slot_stop[k];
      end
      if (frag_valid[k] && slot_record[k] == seg_record && slot_start[k] > walk_end) begin
        walk_open = 1'b1;
      end
    end
  end

  // A record already sent to the tag check has fully arrived and keeps its verdict, and a record
  // that was refused a range got its status then. Code 3 also needs a slot of the record, because
  // the tracker walks a refused segment on into records that the lane passed unchanged.
  logic         record_held;
  logic         refused_cipher;

  always_comb begin
    record_held = 1'b0;
    refused_cipher = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (frag_valid[k] && slot_record[k] == desc_record[1:0]) begin
        record_held = 1'b1;
      end
      if (frag_valid[k] && slot_record[k] == run_record && slot_start[k] < cipher_length) begin
        refused_cipher = 1'b1;
      end
    end
  end

  assign clear_freed = do_full ? 4'b0000 : frag_valid;
  assign clear_abandon = do_full ? refused_cipher
                       : desc_kind == 2'd3 && !(checked && checked_record == desc_record[1:0]) && record_held;

  // ITEM
  logic [2:0]   item_kind;
  logic [4:0]   item_length;
  logic [3:0]   item_index;
  logic [1:0]   item_slot;

  always_comb begin
    item_kind = KIND_END;
    item_length = new_length;
    item_index = two_in_cipher ? offset[3:0] : tag_index;
    item_slot = target;
    if (do_run) begin
      item_kind = KIND_RUN;
    end
    if (do_clear || do_full) begin
      item_kind = KIND_CLEAR;
    end
    if (do_dup) begin
      item_kind = KIND_DUP;
      item_length = dup_length;
    end
    if (do_new) begin
      item_kind = two_in_cipher ? KIND_NEW : KIND_TAG;
    end
    if (do_join) begin
      item_kind = KIND_JOIN;
      item_slot = pair_first;
      item_index = join_point[3:0];
    end
    if (do_verdict) begin
      item_kind = KIND_VERDICT;
      item_slot = verdict_slot;
    end
  end

  assign item_valid = do_run || do_clear || do_end || do_dup || do_new || do_join || do_verdict || do_full;
  assign item = {
    item_kind,
    cursor[3:0],
    item_length,
    item_index,
    item_slot,
    pair_second,
    // A clear with this bit set is the refusal, whose status the stream sends at the segment end
    two_pop && do_new || do_full,
    !two_extend_hit,
    !two_extend_hit && offset == 15'd0,
    piece_complete,
    two_head,
    do_join ? join_split && join_pad : piece_pad,
    cipher_length[3:0],
    clear_freed,
    clear_abandon,
    join_combine,
    join_blocks,
    join_split,
    join_left,
    join_right,
    join_tag,
    join_point[3:0] - cipher_length[3:0],
    (do_new || do_dup) && piece_last
  };

  // COUNTER BLOCK
  // One counter block waits here for the loop, so the planner goes on to the next piece or segment.
  // The key of a new flow is taken only once that block has left.
  assign keystream_issue = do_new && two_pop;
  // The key comes straight from the key memory's read data, which holds it until another unit reads
  // that memory. The planner then reads it again before the waiting block may leave.
  assign aes_valid = issue_valid && key_fresh;
  assign aes_key256 = issue_key256;
  assign aes_block = issue_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (keystream_issue) begin
      issue_valid <= 1'b1;
    end else if (aes_valid && aes_ready) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (keystream_issue) begin
      issue_entry <= entry;
      issue_key256 <= run_key256;
      issue_block <= {nonce, 21'b0, offset[14:4] + 11'd2};
    end
  end

  // KEY READ
  // A read for a new flow waits until the last block of the old one has left. A block that waits
  // while the key was taken away reads its own flow's key again.
  logic         load_read;
  logic         reread;

  assign load_read = state == STATE_LOAD && !key_valid && !issue_valid && !key_capture;
  assign reread = issue_valid && !key_fresh && !key_capture;
  assign key_request = load_read || reread;
  assign key_entry = issue_valid ? issue_entry : entry;

  // OFFSET RAM PORT
  // Only the slots in use are read when a flow's segment starts.
  logic         offset_read;

  assign load_mask = load_first ? flag_read[10:7] : load_pending;

  always_comb begin
    load_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (load_mask[k]) begin
        load_slot = 2'(k);
      end
    end
  end

  // A slot's new offsets are written in the cycle after its commit. A flow's reads start at least two
  // cycles after the last commit, so the two never meet on the port.
  logic         offset_pending;
  logic [7:0]   pending_address;
  logic [31:0]  pending_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
    end else begin
      offset_pending <= do_new || do_join;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= {entry, do_join ? pair_first : target};
    pending_word <= do_join ? {run_record, first_start, second_stop} : {run_record, target_start, new_stop};
  end

  assign offset_read = state == STATE_LOAD && load_mask != 4'b0000;
  assign offset_enable = offset_read || offset_pending;
  assign offset_write = !offset_read;
  assign offset_address = offset_read ? {entry, load_slot} : pending_address;
  assign offset_write_data = pending_word;

  // FLAG WRITE-THROUGH
  assign flag_read_entry = entry;
  assign flag_write = flag_dirty;
  assign flag_write_entry = flag_dirty_entry;
  assign flag_write_data = {frag_valid, frag_open, checked, checked_record};

  assign beat_pop = beat_finish;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_BEAT;
      loaded <= 1'b0;
      cache_valid <= 1'b0;
      key_valid <= 1'b0;
      key_fresh <= 1'b0;
      key_capture <= 1'b0;
      frag_valid <= '0;
      flag_dirty <= 1'b0;
      cursor <= '0;
      desc_index <= '0;
      run_active <= 1'b0;
      run_full <= 1'b0;
      seg_notify <= 1'b0;
      seg_full <= 1'b0;
      seg_done <= 1'b0;
      load_first <= 1'b0;
      load_pending <= '0;
      load_capture <= 1'b0;
      walk_step <= '0;
      note_valid <= 1'b0;
    end else begin
      note_valid <= 1'b0;
      flag_dirty <= do_clear || do_new || do_join || do_verdict || do_full;
      flag_dirty_entry <= entry;

      if (cfg_write) begin
        key_valid <= 1'b0;
      end

      key_capture <= key_request && key_grant;
      capture_load <= load_read && key_grant;
      if (key_capture) begin
        key_fresh <= 1'b1;
      end
      if (key_taken) begin
        key_fresh <= 1'b0;
      end

      // Segment start
      if (do_load) begin
        state <= STATE_LOAD;
        entry <= beat_entry;
        load_first <= !(cache_valid && beat_entry == entry);
        if (beat_entry != entry) begin
          key_valid <= 1'b0;
        end
      end

      if (state == STATE_LOAD) begin
        load_first <= 1'b0;
        load_pending <= load_mask & ~(4'b0001 << load_slot);
        load_capture <= offset_read;
        load_capture_slot <= load_slot;
        if (load_first) begin
          frag_valid <= flag_read[10:7];
          frag_open <= flag_read[6:3];
          checked <= flag_read[2];
          checked_record <= flag_read[1:0];
        end
        if (load_capture) begin
          slot_record[load_capture_slot] <= offset_read_data[31:30];
          slot_start[load_capture_slot] <= offset_read_data[29:15];
          slot_stop[load_capture_slot] <= offset_read_data[14:0];
        end
        if (key_capture && capture_load) begin
          iv <= hiv_word[127:32];
          key_valid <= !cfg_write;
        end
        if (!load_first && load_mask == 4'b0000 && !load_capture && key_valid && !key_capture) begin
          state <= STATE_BEAT;
          loaded <= 1'b1;
          cache_valid <= 1'b1;
        end
      end

      // Descriptors
      // A refusal holds for the rest of the segment, later records included.
      if (do_run) begin
        run_active <= 1'b1;
        run_full <= seg_full;
        new_range <= 1'b1;
        offset <= one_run_offset;
        record_length <= desc_length;
        cipher_length <= one_run_cipher;
        run_record <= desc_record[1:0];
        run_key256 <= desc_key256;
        nonce <= iv ^ {32'b0, desc_record};
        seg_notify <= seg_notify || desc_notify;
        seg_record <= desc_record[1:0];
        seg_length <= desc_length;
        seg_done <= 1'b0;
        desc_index <= desc_index + 2'd1;
      end

      // A clear that asks for a notice gets one, so that a held segment is never left waiting.
      if (do_clear) begin
        run_active <= 1'b0;
        frag_valid <= '0;
        frag_open <= '0;
        checked <= 1'b0;
        seg_notify <= seg_notify || desc_notify;
        seg_record <= desc_record[1:0];
        seg_length <= desc_length;
        seg_done <= 1'b0;
        desc_index <= desc_index + 2'd1;
      end

      // Bytes outside runs
      if (do_pass) begin
        cursor <= region_end;
        if (run_active && offset == record_length) begin
          run_active <= 1'b0;
        end
      end

      if (do_full) begin
        run_full <= 1'b1;
        seg_full <= 1'b1;
        checked <= 1'b1;
        checked_record <= run_record;
      end

      if (do_dup) begin
        cursor <= cursor + dup_length;
        offset <= dup_stop;
        new_range <= 1'b1;
      end

      // New bytes
      if (do_new) begin
        cursor <= cursor + new_length;
        offset <= new_stop;
        new_range <= 1'b0;
        slot_stop[target] <= new_stop;
        if (!two_extend_hit) begin
          slot_start[target] <= offset;
          slot_record[target] <= run_record;
        end
        frag_valid <= frag_valid | (4'b0001 << target);
        frag_open <= ((frag_open | (4'b0001 << target)) & ~(new_range ? two_stale : 4'b0000))
                     & ~((closes ? 4'b0001 : 4'b0000) << target);
        if (closes || (new_range && two_stale != 4'b0000)) begin
          state <= STATE_SCAN_ONE;
        end
      end

      // Joins and verdicts
      if (state == STATE_SCAN_ONE) begin
        state <= STATE_SCAN_TWO;
      end

      if (state == STATE_SCAN_TWO) begin
        state <= STATE_SCAN_THREE;
      end

      if (state == STATE_SCAN_THREE) begin
        state <= STATE_SCAN_FOUR;
      end

      if (state == STATE_SCAN_FOUR && (do_join || do_verdict)) begin
        state <= STATE_SCAN_ONE;
      end

      if (state == STATE_SCAN_FOUR && !pair_hit && !verdict_hit) begin
        state <= STATE_BEAT;
      end

      if (do_join) begin
        slot_stop[pair_first] <= second_stop;
        frag_open[pair_first] <= second_open;
        frag_valid <= frag_valid & ~(4'b0001 << pair_second);
      end

      // The stream reads the slot for the tag check before any later item reuses it, so it is free at once.
      if (do_verdict) begin
        frag_valid <= frag_valid & ~(4'b0001 << verdict_slot);
        checked <= 1'b1;
        checked_record <= run_record;
        seg_done <= 1'b1;
      end

      // Beat and segment end
      if (beat_finish) begin
        cursor <= '0;
        desc_index <= '0;
        if (beat_eop) begin
          loaded <= 1'b0;
          run_active <= 1'b0;
          walk_step <= '0;
          walk_end <= '0;
          if (seg_notify || seg_full) begin
            state <= STATE_NOTE;
          end
        end
      end

      // Contiguous end for the notice
      if (do_walk) begin
        walk_step <= walk_step + 2'd1;
        walk_end <= walk_next;
        if (walk_step == 2'd3 || !walk_match) begin
          state <= STATE_NOTICE;
          walk_end <= seg_done ? seg_length : walk_next;
          note_open <= !seg_done && walk_open;
        end
      end

      if (state == STATE_NOTICE) begin
        state <= STATE_BEAT;
        note_valid <= 1'b1;
        note_entry <= entry;
        note_record <= seg_record;
        note_end <= walk_end + 15'd5;
        note_full <= seg_full;
        note_done <= seg_notify;
        seg_notify <= 1'b0;
        seg_full <= 1'b0;
        seg_done <= 1'b0;
      end
    end
  end

endmodule
