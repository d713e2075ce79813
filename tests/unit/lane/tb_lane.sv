module tb_lane;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT PORTS
  logic         lin_valid = 1'b0;
  logic [127:0] lin_data = '0;
  logic [5:0]   lin_entry = '0;
  logic         lin_sop = 1'b0;
  logic         lin_eop = 1'b0;
  logic [3:0]   lin_bytes = '0;
  logic [31:0]  lin_seq = '0;
  logic [15:0]  lin_dup = '0;
  logic [1:0]   lin_desc_count = '0;
  logic [173:0] desc_word [2];
  logic         lin_beat_pop;
  logic [1:0]   lin_desc_pop;
  logic         lout_valid;
  logic         lout_ready = 1'b0;
  logic [127:0] lout_data;
  logic         lout_status;
  logic         lout_sop;
  logic         lout_eop;
  logic [3:0]   lout_bytes;
  logic [5:0]   lout_entry;
  logic [31:0]  lout_seq;
  logic [15:0]  lout_plain;
  logic [15:0]  lout_dup;
  logic         note_valid;
  logic [5:0]   note_entry;
  logic [1:0]   note_record;
  logic [14:0]  note_end;
  logic         note_open;
  logic         note_full;
  logic         note_done;
  logic         comb_req_valid;
  logic         comb_req_ready = 1'b0;
  logic [127:0] comb_req_g;
  logic [127:0] comb_req_g2;
  logic [127:0] comb_req_h;
  logic [10:0]  comb_req_n;
  logic [7:0]   comb_req_id;
  logic         comb_rsp_valid = 1'b0;
  logic [127:0] comb_rsp_result = '0;
  logic [7:0]   comb_rsp_id = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [5:0]   cfg_entry = '0;
  logic [255:0] cfg_key = '0;
  logic [127:0] cfg_hash = '0;
  logic [95:0]  cfg_iv = '0;
  logic [3:0]   scan_out;

  initial begin
    desc_word[0] = '0;
    desc_word[1] = '0;
  end

  tlsrx_lane u_dut (
    .clk_core             (clk),
    .rst_core_n           (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (4'b0),
    .scan_out             (scan_out),
    .lin_valid            (lin_valid),
    .lin_data             (lin_data),
    .lin_entry            (lin_entry),
    .lin_sop              (lin_sop),
    .lin_eop              (lin_eop),
    .lin_bytes            (lin_bytes),
    .lin_seq              (lin_seq),
    .lin_dup              (lin_dup),
    .lin_desc_count       (lin_desc_count),
    .lin_desc0_start      (desc_word[0][173:170]),
    .lin_desc0_kind       (desc_word[0][169:168]),
    .lin_desc0_position   (desc_word[0][167:153]),
    .lin_desc0_length     (desc_word[0][152:138]),
    .lin_desc0_record     (desc_word[0][137:74]),
    .lin_desc0_header     (desc_word[0][73:34]),
    .lin_desc0_record_seq (desc_word[0][33:2]),
    .lin_desc0_key256     (desc_word[0][1]),
    .lin_desc0_notify     (desc_word[0][0]),
    .lin_desc1_start      (desc_word[1][173:170]),
    .lin_desc1_kind       (desc_word[1][169:168]),
    .lin_desc1_position   (desc_word[1][167:153]),
    .lin_desc1_length     (desc_word[1][152:138]),
    .lin_desc1_record     (desc_word[1][137:74]),
    .lin_desc1_header     (desc_word[1][73:34]),
    .lin_desc1_record_seq (desc_word[1][33:2]),
    .lin_desc1_key256     (desc_word[1][1]),
    .lin_desc1_notify     (desc_word[1][0]),
    .lin_beat_pop         (lin_beat_pop),
    .lin_desc_pop         (lin_desc_pop),
    .lout_valid           (lout_valid),
    .lout_ready           (lout_ready),
    .lout_data            (lout_data),
    .lout_status          (lout_status),
    .lout_sop             (lout_sop),
    .lout_eop             (lout_eop),
    .lout_bytes           (lout_bytes),
    .lout_entry           (lout_entry),
    .lout_seq             (lout_seq),
    .lout_plain           (lout_plain),
    .lout_dup             (lout_dup),
    .note_valid           (note_valid),
    .note_entry           (note_entry),
    .note_record          (note_record),
    .note_end             (note_end),
    .note_open            (note_open),
    .note_full            (note_full),
    .note_done            (note_done),
    .comb_req_valid       (comb_req_valid),
    .comb_req_ready       (comb_req_ready),
    .comb_req_g           (comb_req_g),
    .comb_req_g2          (comb_req_g2),
    .comb_req_h           (comb_req_h),
    .comb_req_n           (comb_req_n),
    .comb_req_id          (comb_req_id),
    .comb_rsp_valid       (comb_rsp_valid),
    .comb_rsp_result      (comb_rsp_result),
    .comb_rsp_id          (comb_rsp_id),
    .cfg_valid            (cfg_valid),
    .cfg_ready            (cfg_ready),
    .cfg_entry            (cfg_entry),
    .cfg_key              (cfg_key),
    .cfg_hash             (cfg_hash),
    .cfg_iv               (cfg_iv)
  );

  // VECTORS
  typedef struct {
    logic [5:0]   entry;
    logic [255:0] key;
    logic [127:0] hash;
    logic [95:0]  iv;
  } key_t;

  typedef struct {
    logic [5:0]   entry;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [31:0]  seq;
    logic [15:0]  dup;
    logic [1:0]   count;
    logic [127:0] data;
    logic [173:0] desc [2];
  } beat_t;

  typedef struct {
    logic [5:0]   entry;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [31:0]  seq;
    logic [15:0]  plain;
    logic [15:0]  dup;
    logic [127:0] data;
  } out_t;

  typedef struct {
    logic [5:0]   entry;
    logic [63:0]  record;
    logic [15:0]  length;
    logic [7:0]   code;
    logic [31:0]  seq;
  } status_t;

  typedef struct {
    logic [5:0]   entry;
    logic [1:0]   record;
    logic [14:0]  stop;
    logic         open;
    logic         full;
    logic         done;
  } note_t;

  key_t    keys [$];
  beat_t   beats [$];
  out_t    outs [$];
  status_t statuses [$];
  note_t   notes [$];
  int      errors = 0;
  int      seed = 1;
  int      ready_percent = 80;
  int      gap_percent = 90;

  task automatic load_vectors();
    string   stimulus_path;
    string   expected_path;
    int      file;
    string   tag;
    int      code;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "expected.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("send=%d", gap_percent));
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus_path);
    while ($fscanf(file, "%s", tag) == 1) begin
      if (tag == "K") begin
        key_t k;
        code = $fscanf(file, "%h %h %h %h", k.entry, k.key, k.hash, k.iv);
        keys.push_back(k);
      end else if (tag == "B") begin
        beat_t b;
        code = $fscanf(file, "%h %h %h %h %h %h %h %h", b.entry, b.sop, b.eop, b.bytes, b.seq, b.dup, b.count, b.data);
        b.desc[0] = '0;
        b.desc[1] = '0;
        beats.push_back(b);
      end else if (tag == "D") begin
        logic [3:0] start;
        logic [1:0] kind;
        logic [14:0] position;
        logic [14:0] length;
        logic [63:0] record;
        logic [39:0] header;
        logic [31:0] record_seq;
        logic key256;
        logic notify;
        int index;
        code = $fscanf(file, "%h %h %h %h %h %h %h %h %h", start, kind, position, length, record, header, record_seq,
                       key256, notify);
        index = (beats[$].desc[0] == '0) ? 0 : 1;
        beats[$].desc[index] = {start, kind, position, length, record, header, record_seq, key256, notify};
      end
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", expected_path);
    while ($fscanf(file, "%s", tag) == 1) begin
      if (tag == "O") begin
        out_t o;
        code = $fscanf(file, "%h %h %h %h %h %h %h %h", o.entry, o.sop, o.eop, o.bytes, o.seq, o.plain, o.dup, o.data);
        outs.push_back(o);
      end else if (tag == "S") begin
        status_t s;
        code = $fscanf(file, "%h %h %h %h %h", s.entry, s.record, s.length, s.code, s.seq);
        statuses.push_back(s);
      end else if (tag == "N") begin
        note_t n;
        code = $fscanf(file, "%h %h %h %h %h %h", n.entry, n.record, n.stop, n.open, n.full, n.done);
        notes.push_back(n);
      end
    end
    $fclose(file);
  endtask

  // COMBINE MODEL
  function automatic logic [127:0] gf_multiply(logic [127:0] x, logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) z ^= v;
      v = v[0] ? (v >> 1) ^ {8'hE1, 120'b0} : v >> 1;
    end
    return z;
  endfunction

  typedef struct {
    int           due;
    logic [127:0] result;
    logic [7:0]   id;
  } response_t;

  response_t responses [$];
  int        cycle = 0;
  int        joins = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (comb_req_valid && comb_req_ready) begin
      response_t r;
      logic [127:0] power;
      power = 128'h8000_0000_0000_0000_0000_0000_0000_0000;
      for (int i = 0; i < comb_req_n; i++) power = gf_multiply(power, comb_req_h);
      r.result = gf_multiply(comb_req_g, power) ^ comb_req_g2;
      r.id = comb_req_id;
      r.due = cycle + 20 + $urandom_range(0, 200);
      responses.push_back(r);
      joins++;
    end
  end

  always @(negedge clk) begin
    comb_req_ready <= $urandom_range(0, 99) < 70;
    comb_rsp_valid <= 1'b0;
    if (responses.size() != 0 && responses[0].due <= cycle) begin
      comb_rsp_valid <= 1'b1;
      comb_rsp_result <= responses[0].result;
      comb_rsp_id <= responses[0].id;
      void'(responses.pop_front());
    end
  end

  // EGRESS CHECK
  int data_seen = 0;
  longint payload_bytes = 0;
  int first_in = -1;
  int last_out = 0;
  int status_seen = 0;
  int notes_seen = 0;

  always @(negedge clk) begin
    lout_ready <= $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && lout_valid && lout_ready) begin
      if (lout_status) begin
        int found;
        found = -1;
        for (int i = 0; i < statuses.size(); i++) begin
          if (found < 0 && statuses[i].entry == lout_entry && statuses[i].record == lout_data[127:64]
              && statuses[i].length == lout_data[63:48] && statuses[i].code == lout_data[7:0]
              && statuses[i].seq == lout_seq && lout_data[47:8] == '0) begin
            found = i;
          end
        end
        if (found < 0) begin
          $display("ERROR unexpected status entry %h record %h length %h code %h seq %h", lout_entry,
                   lout_data[127:64], lout_data[63:48], lout_data[7:0], lout_seq);
          errors++;
        end else begin
          statuses.delete(found);
        end
        status_seen++;
      end else if (outs.size() == 0) begin
        $display("ERROR unexpected data beat seq %h", lout_seq);
        errors++;
      end else begin
        out_t o;
        o = outs.pop_front();
        if (o.entry != lout_entry || o.sop != lout_sop || o.eop != lout_eop || o.bytes != lout_bytes
            || o.seq != lout_seq || o.plain != lout_plain || o.dup != lout_dup || o.data != lout_data) begin
          $display("ERROR beat %0d seq %h entry %h", data_seen, lout_seq, lout_entry);
          $display("  got  %h %h %h %h plain %h dup %h", lout_data, lout_sop, lout_eop, lout_bytes, lout_plain, lout_dup);
          $display("  want %h %h %h %h plain %h dup %h", o.data, o.sop, o.eop, o.bytes, o.plain, o.dup);
          errors++;
        end
        data_seen++;
        payload_bytes += (lout_eop && lout_bytes != 0) ? lout_bytes : 16;
        last_out = cycle;
      end
    end
    if (rst_n && note_valid) begin
      if (notes.size() == 0) begin
        $display("ERROR unexpected notice entry %h end %h", note_entry, note_end);
        errors++;
      end else begin
        note_t n;
        n = notes.pop_front();
        if (n.entry != note_entry || n.record != note_record || n.stop != note_end || n.open != note_open
            || n.full != note_full || n.done != note_done) begin
          $display("ERROR notice %0d got %h %h %h %h %h %h want %h %h %h %h %h %h", notes_seen, note_entry,
                   note_record, note_end, note_open, note_full, note_done, n.entry, n.record, n.stop, n.open,
                   n.full, n.done);
          errors++;
        end
      end
      notes_seen++;
    end
  end

  // INGRESS DRIVER
  int beats_sent = 0;
  int descs_sent = 0;
  int beats_returned = 0;
  int descs_returned = 0;

  initial begin
    int sent;
    load_vectors();
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    foreach (keys[i]) begin
      cfg_valid = 1'b1;
      cfg_entry = keys[i].entry;
      cfg_key = keys[i].key;
      cfg_hash = keys[i].hash;
      cfg_iv = keys[i].iv;
      do @(negedge clk); while (!cfg_ready);
      cfg_valid = 1'b0;
      cfg_entry = '0;
      cfg_key = {8{$urandom()}};
      cfg_hash = {4{$urandom()}};
      cfg_iv = {3{$urandom()}};
      @(negedge clk);
    end
    sent = 0;
    while (sent < beats.size()) begin
      lin_valid = 1'b0;
      if (beats_sent - beats_returned < 16 && descs_sent - descs_returned + int'(beats[sent].count) <= 8
          && $urandom_range(0, 99) < gap_percent) begin
        lin_valid = 1'b1;
        if (first_in < 0) first_in = cycle;
        lin_entry = beats[sent].entry;
        lin_sop = beats[sent].sop;
        lin_eop = beats[sent].eop;
        lin_bytes = beats[sent].bytes;
        lin_seq = beats[sent].seq;
        lin_dup = beats[sent].dup;
        lin_desc_count = beats[sent].count;
        lin_data = beats[sent].data;
        desc_word[0] = beats[sent].desc[0];
        desc_word[1] = beats[sent].desc[1];
        beats_sent++;
        descs_sent += int'(beats[sent].count);
        sent++;
      end
      @(negedge clk);
    end
    lin_valid = 1'b0;
    repeat (200000) begin
      @(negedge clk);
      if (outs.size() == 0 && statuses.size() == 0 && notes.size() == 0) break;
    end
    repeat (200) @(negedge clk);
    if (outs.size() != 0 || statuses.size() != 0 || notes.size() != 0) begin
      $display("ERROR missing %0d data beats, %0d status beats, %0d notices", outs.size(), statuses.size(),
               notes.size());
      foreach (statuses[i]) begin
        $display("  missing status entry %h record %h length %h code %h seq %h", statuses[i].entry,
                 statuses[i].record, statuses[i].length, statuses[i].code, statuses[i].seq);
      end
      errors++;
    end
    if (beats_sent != beats_returned || descs_sent != descs_returned) begin
      $display("ERROR credits not returned: %0d beats, %0d descriptors", beats_sent - beats_returned,
               descs_sent - descs_returned);
      errors++;
    end
    $display("RATE payload %0d bytes in %0d cycles: %0.3f bits per cycle", payload_bytes, last_out - first_in,
             8.0 * payload_bytes / (last_out - first_in));
    $display("RESULT beats %0d status %0d notices %0d joins %0d cycles %0d errors %0d", data_seen, status_seen,
             notes_seen, joins, cycle, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  int watchdog = 2000000;

  initial void'($value$plusargs("watchdog=%d", watchdog));

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $display("ERROR watchdog after %0d cycles: %0d data beats, %0d status beats, %0d notices missing", cycle,
               outs.size(), statuses.size(), notes.size());
      $fatal(1, "FAIL");
    end
  end

  always @(posedge clk) begin
    if (rst_n && lin_beat_pop) beats_returned <= beats_returned + 1;
    if (rst_n && lin_desc_pop != 2'd0) descs_returned <= descs_returned + int'(lin_desc_pop);
  end

endmodule
