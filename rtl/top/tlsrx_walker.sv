// Per-beat record framing, header parsing and header search of one lane's open segment.
module tlsrx_walker
  import tlsrx_context_pkg::*;
(
  input  context_t      context_in,
  input  logic          beat_valid_in,
  input  logic          valid_in,
  input  logic          fragment_in,
  input  logic [15:0]   dup_left_in,
  input  logic [4:0]    dup_head_in,
  input  logic [16:0]   end_left_in,
  input  logic          run_pending_in,
  input  logic          window_valid_in,
  input  logic          notified_in,
  input  logic          restart_in,
  input  logic          resent_in,
  input  logic [127:0]  data,
  input  logic [4:0]    count,
  input  logic [31:0]   seq,
  input  descriptor_t   opening,
  input  logic          resync_room,
  output context_t      context_out,
  output logic [15:0]   dup_left_out,
  output logic [4:0]    dup_head_out,
  output logic [16:0]   end_left_out,
  output logic          run_pending_out,
  output logic          window_valid_out,
  output logic          notified_out,
  output logic          restart_out,
  output logic [15:0]   dup_mask,
  output logic [1:0]    descriptor_count,
  output descriptor_t   descriptor0,
  output descriptor_t   descriptor1,
  output logic          resync_push,
  output logic [31:0]   resync_seq,
  output logic [2:0]    resync_reason,
  output logic          deferred
);

  function automatic logic [7:0] byte_at(input logic [127:0] word, input logic [4:0] index);
    byte_at = word[127 - 8 * index[3:0] -: 8];
  endfunction

  function automatic logic header_plausible(input logic [7:0] kind, input logic [15:0] version,
                                            input logic [15:0] length);
    header_plausible = kind >= 8'd20 && kind <= 8'd23 && version == 16'h0303 && length >= 16'd17 && length <= 16'd16640;
  endfunction

  // BYTE CLASSES
  logic        walking;
  logic        searching;
  logic [4:0]  dup_count;
  logic [4:0]  first_new;
  logic        has_new;

  assign walking = valid_in && !resent_in && (context_in.state == ARMED || context_in.state == OFFLOAD
                                           || context_in.state == CANDIDATE || context_in.state == CONFIRMED);
  assign searching = valid_in && !resent_in && context_in.state == SEARCH;
  // dup_head is min(dup_left, 16), prepared by the stage that wrote dup_left.
  assign dup_count = (dup_head_in < count) ? dup_head_in : count;
  assign first_new = dup_count;
  assign has_new = dup_count < count;

  // Only OFFLOAD marks retransmitted bytes, because only there they were authenticated.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      dup_mask[j] = valid_in && context_in.state == OFFLOAD && 5'(j) < dup_count;
    end
  end

  // RECORD BOUNDARY AND HEADER BYTES
  logic        boundary;
  logic        header_active;
  logic [4:0]  header_position;
  logic [2:0]  header_seen;
  logic [31:0] header_seq;
  logic [4:0]  body_limit;
  logic [7:0]  header_byte [5];
  logic [4:0]  header_need;
  logic [4:0]  header_available;
  logic        header_complete;
  logic [4:0]  body_start;
  logic [15:0] header_length;
  logic        plausible;
  logic [16:0] new_end_left;

  // In the body phase the record end is start + 5 + length. The stored record_end field is not kept
  // up to date there, so the per-beat loop carries no 32-bit sum.
  logic [31:0] record_finish;

  assign record_finish = (context_in.state == ARMED) ? context_in.record_end
                       : context_in.record_start + 32'd5 + 32'(context_in.record_length);

  // A header in progress continues at the first byte of the beat, and a new one starts at the
  // boundary position k. Neither depends on the duplicate count.
  logic [3:0] boundary_position;

  assign boundary = walking && !context_in.header && end_left_in < 17'(count);
  assign boundary_position = end_left_in[3:0];
  assign header_active = walking && (context_in.header || boundary);
  assign header_position = context_in.header ? 5'd0 : {1'b0, boundary_position};
  assign header_seen = context_in.header ? context_in.record_length[2:0] : 3'd0;
  assign header_seq = (context_in.header || restart_in) ? context_in.record_start : record_finish;
  assign body_limit = boundary ? {1'b0, boundary_position} : count;
  assign header_need = 5'd5 - 5'(header_seen);
  assign header_available = context_in.header ? count
                          : ({1'b0, boundary_position} >= count) ? 5'd0 : count - {1'b0, boundary_position};
  assign header_complete = header_active && header_available >= header_need;
  assign body_start = header_position + header_need;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      logic [7:0] continued;
      logic [7:0] started;
      continued = (3'(t) < header_seen) ? context_in.record_end[31 - 8 * t -: 8]
                                        : byte_at(data, 5'(t) - 5'(header_seen));
      started = byte_at(data, {1'b0, boundary_position} + 5'(t));
      header_byte[t] = context_in.header ? continued : started;
    end
  end

  assign header_length = {header_byte[3], header_byte[4]};
  assign plausible = header_plausible(header_byte[0], {header_byte[1], header_byte[2]}, header_length);
  assign new_end_left = 17'(body_start) + 17'(header_length) - 17'd16;

  // HEADER SEARCH
  // Window position q holds byte q - 4 of the beat for q >= 4. Positions 0 to 3 hold saved bytes:
  // in SEARCH the last searched bytes, which end at the beat's first new byte, and after an
  // implausible header the bytes of that header from earlier beats, which end at the beat start.
  // A header may start at any position from lowest on and must end inside the beat.
  logic        implausible;
  logic [5:0]  lowest;
  logic [5:0]  header_window;
  logic [2:0]  saved_count;
  logic [7:0]  window_byte [20];
  logic [15:0] candidate;
  logic        found;
  logic [15:0] found_length;
  logic [16:0] found_end_left;
  logic [31:0] found_seq;
  logic [15:0] first_candidate;
  logic [15:0] earlier;
  logic [6:0]  found_low;
  logic [26:0] seq_up;
  logic [26:0] seq_down;
  logic [31:0] window_next;
  logic [2:0]  window_count_next;
  logic [5:0]  window_span;

  assign implausible = header_complete && !plausible;
  assign saved_count = window_valid_in ? context_in.record_length[2:0] : 3'd0;
  assign header_window = context_in.header ? 6'd4 - 6'(header_seen) : 6'd4 + 6'(boundary_position);
  // dup_head stands in for the first new byte: when it is at or beyond the beat's end, the beat has
  // no new bytes and the search result is not used.
  assign lowest = searching ? 6'd4 + 6'(dup_head_in) - 6'(saved_count) : header_window + 6'd1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [7:0] searched;
      logic [7:0] header_part;
      searched = 8'd0;
      header_part = 8'd0;
      for (int i = 0; i < 4; i++) begin
        if (5'(q) - dup_head_in == 5'(i)) begin
          searched = context_in.record_end[31 - 8 * i -: 8];
        end
        if (5'(q) - 5'd4 + 5'(header_seen) == 5'(i)) begin
          header_part = context_in.record_end[31 - 8 * i -: 8];
        end
      end
      window_byte[q] = searching ? searched : header_part;
    end
    for (int q = 4; q < 20; q++) begin
      window_byte[q] = data[127 - 8 * (q - 4) -: 8];
    end
    for (int q = 0; q < 16; q++) begin
      candidate[q] = 6'(q) >= lowest && 5'(q) < count
                  && window_byte[q] == 8'd23
                  && header_plausible(window_byte[q], {window_byte[q + 1], window_byte[q + 2]},
                                      {window_byte[q + 3], window_byte[q + 4]});
    end
    found = (searching || implausible) && candidate != 16'd0;

    // First candidate by a prefix OR, which stays shallow unlike a subtraction
    for (int q = 0; q < 16; q++) begin
      earlier[q] = (candidate & ((16'd1 << q) - 16'd1)) != 16'd0;
    end
    first_candidate = candidate & ~earlier;
    // The distance to the candidate record's end is prepared for every position, so the choice
    // of the first candidate is not followed by an addition.
    found_length = 16'd0;
    found_end_left = 17'd0;
    found_low = 7'd0;
    for (int q = 0; q < 16; q++) begin
      logic [15:0] length;
      length = {window_byte[q + 3], window_byte[q + 4]};
      found_length = found_length | ({16{first_candidate[q]}} & length);
      found_end_left = found_end_left | ({17{first_candidate[q]}} & (17'(length) + 17'(q) - 17'd15));
      found_low = found_low | ({7{first_candidate[q]}} & ({2'd0, seq[4:0]} + 7'(q) - 7'd4));
    end

    // seq - 4 + index: the low bits from above, and the upper bits either as they are or moved by one
    seq_up = seq[31:5] + 27'd1;
    seq_down = seq[31:5] - 27'd1;
    if (found_low[6]) begin
      found_seq = {seq_down, found_low[4:0]};
    end else if (found_low[5]) begin
      found_seq = {seq_up, found_low[4:0]};
    end else begin
      found_seq = {seq[31:5], found_low[4:0]};
    end

    // The last four bytes of the window wait for a header that continues in the next beat.
    window_next = {window_byte[count], window_byte[count + 5'd1], window_byte[count + 5'd2], window_byte[count + 5'd3]};
    window_span = 6'd4 + 6'(count) - lowest;
    window_count_next = ($signed(window_span) <= 0) ? 3'd0 : (window_span >= 6'd4) ? 3'd4 : 3'(window_span);
  end

  // NEXT STATE AND DESCRIPTORS
  descriptor_t continuation;
  descriptor_t fresh;
  descriptor_t closing;
  logic        continuation_valid;
  logic        fresh_valid;
  logic        closing_valid;

  always_comb begin
    logic [2:0]  state_after;
    logic [63:0] record_after;

    context_out = context_in;
    dup_left_out = dup_left_in - 16'(dup_count);
    dup_head_out = (dup_left_out[15:4] != 12'd0) ? 5'd16 : dup_left_out[4:0];
    end_left_out = (end_left_in == 17'h1FFFF) ? end_left_in : end_left_in - 17'd16;
    run_pending_out = run_pending_in;
    restart_out = restart_in && !boundary;
    window_valid_out = window_valid_in;
    notified_out = notified_in;
    resync_push = 1'b0;
    resync_seq = header_seq;
    deferred = 1'b0;
    continuation_valid = 1'b0;
    fresh_valid = 1'b0;
    closing_valid = 1'b0;

    // The record number, or the count of records walked since the candidate, rises at a header's
    // first byte. A confirmed flow offloads from the first header that starts after the confirm.
    // A restarted header was counted when its first byte came the first time.
    state_after = context_in.state;
    record_after = context_in.record;
    if (boundary && !restart_in) begin
      case (context_in.state)
        ARMED: begin
          state_after = OFFLOAD;
        end
        OFFLOAD, CONFIRMED: begin
          state_after = OFFLOAD;
          record_after = context_in.record + 64'd1;
        end
        CANDIDATE: begin
          record_after[31:0] = context_in.record[31:0] + 32'd1;
        end
        default: begin
        end
      endcase
    end
    resync_reason = (implausible && state_after == OFFLOAD) ? 3'd3 : 3'(context_in.reason) + 3'd1;

    continuation = '0;
    continuation.start = first_new[3:0];
    continuation.kind = KIND_RUN;
    continuation.position = 15'(seq[14:0] + 15'(first_new) - context_in.record_start[14:0]);
    continuation.length = context_in.record_length;
    continuation.record = context_in.record;
    continuation.record_type = context_in.record_type;
    continuation.record_start = context_in.record_start;
    continuation.key256 = context_in.key256;
    continuation.notify = context_in.fragments;

    fresh = '0;
    fresh.start = body_start[3:0];
    fresh.kind = KIND_RUN;
    fresh.position = 15'd5;
    fresh.length = header_length[14:0];
    fresh.record = record_after;
    fresh.record_type = header_byte[0][1:0];
    fresh.record_start = header_seq;
    fresh.key256 = context_in.key256;
    fresh.notify = context_in.fragments;

    closing = '0;
    closing.start = header_position[3:0];
    closing.kind = KIND_CLEAR;
    closing.length = context_in.record_length;
    closing.record = context_in.record;
    closing.record_start = context_in.record_start;
    closing.key256 = context_in.key256;

    // Expected sequence number follows the new bytes, except for data ahead of it.
    if (valid_in && has_new && !fragment_in) begin
      context_out.expected = seq + 32'(count);
    end

    // Run of the current record
    if (walking && context_in.state == OFFLOAD && !context_in.header && run_pending_in && first_new < body_limit) begin
      continuation_valid = 1'b1;
      run_pending_out = 1'b0;
    end

    // Record header
    if (header_active && !header_complete) begin
      context_out.state = state_after;
      context_out.record = record_after;
      context_out.header = 1'b1;
      context_out.ciphered = 1'b0;
      context_out.record_start = header_seq;
      context_out.record_end = {header_byte[0], header_byte[1], header_byte[2], header_byte[3]};
      context_out.record_length = 15'(header_seen) + 15'(header_available);
    end else if (header_complete && plausible) begin
      context_out.state = state_after;
      context_out.record = record_after;
      context_out.header = 1'b0;
      context_out.ciphered = 1'b0;
      context_out.record_start = header_seq;
      context_out.record_length = header_length[14:0];
      context_out.record_type = header_byte[0][1:0];
      end_left_out = new_end_left;
      case (state_after)
        OFFLOAD: begin
          if (body_start < count) begin
            fresh_valid = 1'b1;
            run_pending_out = 1'b0;
          end else begin
            run_pending_out = 1'b1;
          end
        end
        CANDIDATE: begin
          // A pending request moves along with the walk and leaves once the queue has room.
          if (context_in.pending) begin
            context_out.record = {header_seq, 32'd0};
            if (resync_room) begin
              resync_push = 1'b1;
              context_out.pending = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    end else if (header_complete) begin
      context_out.state = SEARCH;
      context_out.record = record_after;
      context_out.header = 1'b0;
      context_out.fragments = 1'b0;
      context_out.ciphered = 1'b0;
      run_pending_out = 1'b0;
      if (state_after == OFFLOAD) begin
        context_out.reason = 2'd2;
        closing_valid = 1'b1;
      end
    end

    // Header search, also from the bytes of an implausible header on
    if (searching && has_new || implausible) begin
      if (found) begin
        context_out.state = CANDIDATE;
        context_out.header = 1'b0;
        context_out.record_start = found_seq;
        context_out.record_length = found_length[14:0];
        context_out.record_type = 2'd3;
        context_out.record = {found_seq, 32'd0};
        end_left_out = found_end_left;
        resync_seq = found_seq;
        if (resync_room) begin
          resync_push = 1'b1;
          context_out.pending = 1'b0;
        end else begin
          context_out.pending = 1'b1;
          deferred = 1'b1;
        end
      end else begin
        context_out.record_end = window_next;
        context_out.record_length = 15'(window_count_next);
        window_valid_out = window_count_next != 3'd0;
      end
    end

    if (continuation_valid && continuation.notify || fresh_valid && fresh.notify) begin
      notified_out = 1'b1;
    end
  end

  // DESCRIPTORS IN BYTE ORDER
  // A beat holds at most two: the opening clear or the run of the current record first, then the run
  // of a new record or the clear at an implausible header. The late header result only picks
  // between the last two, and plausible alone tells them apart where one is present.
  logic        early_present;
  descriptor_t early;
  descriptor_t late;

  assign early_present = opening.kind != 2'd0 || continuation_valid;
  assign early = (opening.kind != 2'd0) ? opening : continuation;
  assign late = plausible ? fresh : closing;

  always_comb begin
    logic late_present;
    late_present = fresh_valid || closing_valid;
    descriptor0 = early_present ? early : late;
    descriptor1 = late;
    descriptor_count = 2'({1'b0, early_present} + {1'b0, late_present});
  end

  // A clear at the segment start leaves the flow outside OFFLOAD, so no run of the current record
  // follows it in the same beat.
  always_comb begin
    assert (!(beat_valid_in && valid_in && opening.kind != 2'd0 && continuation_valid))
      else $error("opening clear and current-record run in one beat");
  end

endmodule
