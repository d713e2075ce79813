// Behavioural stand-in for the decrypt lane, for tests of the top-level units alone.
// It decrypts by xor with 0x5A, keeps up to four fragments per entry, joins them at once and
// reports the contiguous end after each segment with notify. Every complete record passes its tag.
module tlsrx_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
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
  output logic         note_valid,
  output logic [5:0]   note_entry,
  output logic [1:0]   note_record,
  output logic [14:0]  note_end,
  output logic         note_open,
  output logic         note_full,
  output logic         note_done,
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
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [5:0]   cfg_entry,
  input  logic [255:0] cfg_key,
  input  logic [127:0] cfg_hash,
  input  logic [95:0]  cfg_iv
);

  typedef struct packed {
    logic [3:0]  start;
    logic [1:0]  kind;
    logic [14:0] position;
    logic [14:0] length;
    logic [63:0] record;
    logic [31:0] record_seq;
    logic        notify;
  } run_t;

  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [5:0]   entry;
    logic [31:0]  seq;
    logic [15:0]  dup;
    logic [1:0]   count;
    run_t         run [2];
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         status;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [5:0]   entry;
    logic [31:0]  seq;
    logic [15:0]  plain;
    logic [15:0]  dup;
  } out_t;

  // FRAGMENTS PER ENTRY
  // The contiguous part starts at the record's first ciphertext byte, position 5.
  logic        record_known [64];
  logic [63:0] record_number [64];
  logic [14:0] contiguous [64];
  int          fragment_count [64];
  logic [14:0] fragment_start [64][4];
  logic [14:0] fragment_end [64][4];
  logic        record_done [64];
  logic        table_full [64];

  beat_t inq [$];
  out_t  outq [$];

  // CURRENT RUN
  logic        run_on;
  logic [14:0] run_position;
  logic [14:0] run_length;
  logic [63:0] run_record;
  logic [31:0] run_seq;
  logic        segment_notify;

  assign scan_out = 4'd0;
  assign comb_req_valid = 1'b0;
  assign comb_req_g = '0;
  assign comb_req_g2 = '0;
  assign comb_req_h = '0;
  assign comb_req_n = '0;
  assign comb_req_id = '0;
  assign cfg_ready = 1'b1;

  function automatic out_t status_beat(input logic [5:0] entry, input logic [31:0] seq, input logic [63:0] record,
                                       input logic [14:0] length, input logic [7:0] code);
    status_beat = '0;
    status_beat.status = 1'b1;
    status_beat.entry = entry;
    status_beat.seq = seq;
    status_beat.data = {record, 1'b0, length, 40'd0, code};
  endfunction

  // A new range starts at position p: extend the fragment ending there or open another.
  task automatic open_range(input logic [5:0] e, input logic [14:0] p);
    logic covered;
    if (p == contiguous[e]) return;
    for (int f = 0; f < fragment_count[e]; f++) begin
      if (fragment_end[e][f] == p) return;
    end
    covered = p < contiguous[e];
    for (int f = 0; f < fragment_count[e]; f++) begin
      if (p >= fragment_start[e][f] && p < fragment_end[e][f]) covered = 1'b1;
    end
    if (covered) return;
    if (fragment_count[e] == 4) begin
      table_full[e] = 1'b1;
      return;
    end
    fragment_start[e][fragment_count[e]] = p;
    fragment_end[e][fragment_count[e]] = p;
    fragment_count[e]++;
  endtask

  task automatic join_fragments(input logic [5:0] e);
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      for (int f = 0; f < fragment_count[e]; f++) begin
        if (fragment_start[e][f] == contiguous[e]) begin
          contiguous[e] = fragment_end[e][f];
          for (int g = f; g < 3; g++) begin
            fragment_start[e][g] = fragment_start[e][g + 1];
            fragment_end[e][g] = fragment_end[e][g + 1];
          end
          fragment_count[e]--;
        end
      end
    end
  endtask

  initial begin
    for (int e = 0; e < 64; e++) begin
      record_known[e] = 1'b0;
      table_full[e] = 1'b0;
      fragment_count[e] = 0;
    end
  end

  always_ff @(posedge clk_core) begin
    lin_beat_pop <= 1'b0;
    lin_desc_pop <= 2'd0;
    note_valid <= 1'b0;
    if (!rst_core_n) begin
      inq.delete();
      outq.delete();
      lout_valid <= 1'b0;
      run_on <= 1'b0;
      segment_notify <= 1'b0;
    end else begin
      // INPUT QUEUE
      if (lin_valid) begin
        beat_t b;
        b.data = lin_data;
        b.sop = lin_sop;
        b.eop = lin_eop;
        b.bytes = lin_bytes;
        b.entry = lin_entry;
        b.seq = lin_seq;
        b.dup = lin_dup;
        b.count = lin_desc_count;
        b.run[0] = {lin_desc0_start, lin_desc0_kind, lin_desc0_position, lin_desc0_length, lin_desc0_record,
                    lin_desc0_record_seq, lin_desc0_notify};
        b.run[1] = {lin_desc1_start, lin_desc1_kind, lin_desc1_position, lin_desc1_length, lin_desc1_record,
                    lin_desc1_record_seq, lin_desc1_notify};
        if (inq.size() >= 16) begin
          $error("lane model input queue overflow");
        end
        inq.push_back(b);
      end

      if (lout_valid && lout_ready) begin
        void'(outq.pop_front());
      end

      // ONE BEAT ABOUT EVERY THIRD CYCLE
      if (inq.size() > 0 && outq.size() < 6 && $urandom % 3 == 0) begin
        beat_t       b;
        out_t        o;
        out_t        statuses [$];
        int          count;
        logic        on;
        logic [14:0] position;
        logic [14:0] length;
        logic [63:0] record;
        logic [31:0] record_seq;
        logic        notify;
        logic [5:0]  e;

        statuses.delete();
        b = inq.pop_front();
        e = b.entry;
        lin_beat_pop <= 1'b1;
        lin_desc_pop <= b.count;
        count = (b.eop && b.bytes != 4'd0) ? int'(b.bytes) : 16;
        on = b.sop ? 1'b0 : run_on;
        position = run_position;
        length = run_length;
        record = run_record;
        record_seq = run_seq;
        notify = b.sop ? 1'b0 : segment_notify;
        o.data = b.data;
        o.status = 1'b0;
        o.sop = b.sop;
        o.eop = b.eop;
        o.bytes = b.bytes;
        o.entry = e;
        o.seq = b.seq;
        o.plain = '0;
        o.dup = b.dup;

        for (int j = 0; j < count; j++) begin
          for (int d = 0; d < 2; d++) begin
            if (d < int'(b.count) && int'(b.run[d].start) == j) begin
              if (b.run[d].kind == 2'd1) begin
                on = 1'b1;
                position = b.run[d].position;
                length = b.run[d].length;
                record = b.run[d].record;
                record_seq = b.run[d].record_seq;
                notify = notify || b.run[d].notify;
                if (!record_known[e] || record_number[e] != record) begin
                  record_known[e] = 1'b1;
                  record_number[e] = record;
                  contiguous[e] = 15'd5;
                  fragment_count[e] = 0;
                  record_done[e] = 1'b0;
                end
                open_range(e, position);
              end else begin
                on = 1'b0;
                if (record_known[e] && !record_done[e] && b.run[d].kind == 2'd3) begin
                  statuses.push_back(status_beat(e, b.run[d].record_seq, b.run[d].record, b.run[d].length, 8'd3));
                end
                if (!record_done[e]) begin
                  record_known[e] = 1'b0;
                end
                fragment_count[e] = 0;
              end
            end
          end

          if (on && position < 15'd5 + length) begin
            logic covered;
            int   grown;
            covered = position < contiguous[e];
            grown = -1;
            for (int f = 0; f < fragment_count[e]; f++) begin
              if (position >= fragment_start[e][f] && position < fragment_end[e][f]) covered = 1'b1;
              if (fragment_end[e][f] == position) grown = f;
            end
            if (covered) begin
              o.dup[j] = 1'b1;
            end else begin
              if (position < 15'd5 + length - 15'd16) begin
                o.plain[j] = 1'b1;
                o.data[127 - 8 * j -: 8] = o.data[127 - 8 * j -: 8] ^ 8'h5A;
              end
              if (position == contiguous[e]) begin
                contiguous[e] = position + 15'd1;
              end else if (grown >= 0) begin
                fragment_end[e][grown] = position + 15'd1;
              end
            end
            position = position + 15'd1;
            join_fragments(e);
            if (contiguous[e] == 15'd5 + length && !record_done[e]) begin
              statuses.push_back(status_beat(e, record_seq, record, length, 8'd1));
              record_done[e] = 1'b1;
            end
            if (position == 15'd5 + length) begin
              on = 1'b0;
            end
          end
        end

        outq.push_back(o);
        foreach (statuses[k]) begin
          outq.push_back(statuses[k]);
        end
        run_on <= on;
        run_position <= position;
        run_length <= length;
        run_record <= record;
        run_seq <= record_seq;
        segment_notify <= notify;
        if (b.eop && notify) begin
          note_valid <= 1'b1;
          note_entry <= e;
          note_record <= record_number[e][1:0];
          note_end <= contiguous[e];
          note_open <= fragment_count[e] != 0;
          note_full <= table_full[e];
          note_done <= 1'b1;
          table_full[e] = 1'b0;
        end
      end

      // OUTPUT REGISTER
      if (outq.size() > 0) begin
        lout_valid <= 1'b1;
        {lout_data, lout_status, lout_sop, lout_eop, lout_bytes, lout_entry, lout_seq, lout_plain, lout_dup} <= outq[0];
      end else begin
        lout_valid <= 1'b0;
      end
    end
  end

endmodule
