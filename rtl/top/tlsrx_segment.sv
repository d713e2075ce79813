// Segment start: pending commands and lane requests, and the split of a new segment against the flow context.
module tlsrx_segment
  import tlsrx_context_pkg::*;
(
  input  context_t     context_in,
  input  logic [63:0]  abandon_in,
  input  logic         valid_in,
  input  logic [31:0]  segment_seq,
  input  logic [31:0]  segment_end,
  output context_t     context_out,
  output logic         fragment,
  output logic [15:0]  dup_left,
  output logic [4:0]   dup_head,
  output logic [16:0]  end_left,
  output logic         run_pending,
  output logic         window_valid,
  output logic         restart,
  output logic         resent,
  output descriptor_t  opening
);

  // SPLIT
  logic        ahead;
  logic [31:0] behind;
  logic [31:0] to_end;
  logic [31:0] end_margin;
  logic        fits;

  // Each window comparison takes only the sign bit of a difference.
  assign behind = context_in.expected - segment_seq;
  assign ahead = behind[31];
  assign to_end = context_in.record_end - segment_seq;
  assign end_margin = context_in.record_end - segment_end;
  assign fits = !end_margin[31];

  // ARMED: the expected number is already past the armed one
  logic [31:0] armed_passed;

  assign armed_passed = context_in.record_end - context_in.expected;

  // Duplicate bytes at the segment start, whole and as the count for the first beat
  logic [15:0] behind_left;
  logic [4:0]  behind_head;

  assign behind_left = (behind[31:16] != 16'd0) ? 16'hFFFF : behind[15:0];
  assign behind_head = (behind[31:4] != 28'd0) ? 5'd16 : {1'b0, behind[3:0]};

  // HEADER IN PROGRESS
  // The walker continues a header at the first byte of a segment. When the segment starts before
  // the expected number, its own bytes repeat part of the header: from the header's first byte on
  // (restart there), or from header byte into_header on (keep only the bytes before it).
  logic [31:0] into_header;
  logic [31:0] to_header;
  logic [31:0] old_margin;
  logic        only_old;

  assign into_header = segment_seq - context_in.record_start;
  assign to_header = context_in.record_start - segment_seq;
  assign old_margin = context_in.expected - segment_end;
  assign only_old = !old_margin[31];

  always_comb begin
    descriptor_t abandon;
    context_t    c;
    logic        in_order;

    c = context_in;
    abandon = '0;
    abandon.kind = decrypted(c) ? KIND_ABANDON : KIND_CLEAR;
    abandon.length = c.record_length;
    abandon.record = c.stash ? abandon_in : c.record;
    abandon.record_type = c.record_type;
    abandon.record_start = c.record_start;
    abandon.key256 = c.key256;
    opening = '0;

    // Pending clear from a command, or pass-through requested by the lane
    if (valid_in && c.clear != 2'd0) begin
      opening = abandon;
      opening.kind = c.clear;
      c.clear = 2'd0;
      c.stash = 1'b0;
      c.full = 1'b0;
    end else if (valid_in && c.full) begin
      c.full = 1'b0;
      // The lane has sent the code 3 of the record whose range it refused, so this clear carries none.
      if (c.state == OFFLOAD) begin
        opening = abandon;
        opening.kind = KIND_CLEAR;
        c.state = SEARCH;
        c.reason = 2'd1;
        c.fragments = 1'b0;
        c.ciphered = 1'b0;
        c.header = 1'b0;
        c.record_length = 15'd0;
      end
    end

    fragment = 1'b0;
    run_pending = 1'b0;
    window_valid = 1'b0;
    restart = 1'b0;
    resent = 1'b0;
    in_order = 1'b0;
    dup_left = 16'd0;
    dup_head = 5'd0;
    end_left = (to_end[31:17] != 15'd0) ? 17'h1FFFF : to_end[16:0];

    if (valid_in) begin
      c.seen = 1'b1;
      case (c.state)
        // Before the flow's first segment after SET_KEY the expected number belongs to no stream, so
        // every byte of that segment is new. After it, the part of a segment before the expected
        // number is a retransmission, and an older copy does not move the number back.
        IDLE: begin
          if (context_in.seen && !ahead) begin
            dup_left = behind_left;
            dup_head = behind_head;
            in_order = 1'b1;
          end
        end
        ARMED: begin
          if (to_end[31] || context_in.seen && armed_passed[31]) begin
            c.state = SEARCH;
            c.reason = 2'd0;
            c.record_length = 15'd0;
            if (ahead || !context_in.seen) begin
              c.expected = segment_seq;
            end else begin
              dup_left = behind_left;
              dup_head = behind_head;
              in_order = 1'b1;
            end
          end else if (context_in.seen && !ahead) begin
            dup_left = behind_left;
            dup_head = behind_head;
            in_order = 1'b1;
          end
        end
        OFFLOAD: begin
          if (!ahead) begin
            dup_left = behind_left;
            dup_head = behind_head;
            run_pending = !c.header;
            in_order = 1'b1;
          end else if (!c.header && fits) begin
            fragment = 1'b1;
            run_pending = 1'b1;
            c.fragments = 1'b1;
            // A fragment that starts in the tag holds no ciphertext.
            if (to_end > 32'd16) begin
              c.ciphered = 1'b1;
            end
          end else begin
            opening = abandon;
            c.state = SEARCH;
            c.reason = 2'd0;
            c.fragments = 1'b0;
            c.ciphered = 1'b0;
            c.header = 1'b0;
            c.expected = segment_seq;
            c.record_length = 15'd0;
          end
        end
        SEARCH: begin
          if (ahead) begin
            c.expected = segment_seq;
            c.record_length = 15'd0;
          end else begin
            dup_left = behind_left;
            dup_head = behind_head;
            in_order = 1'b1;
            // The saved bytes end at the expected number, which lies inside this segment.
            window_valid = c.record_length[2:0] != 3'd0;
          end
        end
        CANDIDATE, CONFIRMED: begin
          if (ahead) begin
            c.state = SEARCH;
            c.header = 1'b0;
            c.expected = segment_seq;
            c.record_length = 15'd0;
          end else begin
            dup_left = behind_left;
            dup_head = behind_head;
            in_order = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    // Segments of old bytes only are passed, and marked in OFFLOAD, and change no framing. A header
    // in progress is continued or parsed again from the segment's own bytes.
    if (valid_in && in_order && only_old) begin
      resent = 1'b1;
      run_pending = 1'b0;
    end else if (valid_in && in_order && c.header && c.state != SEARCH) begin
      if (!to_header[31]) begin
        restart = 1'b1;
        c.header = 1'b0;
        end_left = (to_header[31:17] != 15'd0) ? 17'h1FFFF : to_header[16:0];
        run_pending = 1'b0;
      end else begin
        c.record_length = 15'(into_header[2:0]);
      end
    end

    context_out = c;
  end

endmodule
