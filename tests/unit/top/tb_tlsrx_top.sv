// Top-level bench of the tracker path: record framing, descriptors, egress, host interface.
`timescale 1ps / 1ps
module tb_tlsrx_top;

  // ==========================================================================
  // SETTINGS
  // ==========================================================================
  // +scenario=N picks a test, +seed=N the random seed. With +stub the lane is the behavioural
  // stand-in, which marks decrypted bytes by xor with 0x5A and passes every tag.
  int scenario;
  int seed;
  bit stub;
  bit inject;
  int errors;
  int checks;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [79:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_bytes = '0;
  logic [7:0]   in_flow = '0;
  logic [31:0]  in_seq = '0;
  logic [15:0]  in_len = '0;
  logic [3:0]   in_lane_ready;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_status;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_bytes;
  logic [7:0]   out_flow;
  logic [31:0]  out_seq;
  logic [15:0]  out_plain;
  logic [15:0]  out_dup;
  logic         rsync_valid;
  logic         rsync_ready = 1'b1;
  logic [63:0]  rsync_data;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  always #471 clk_core = !clk_core;
  always #1250 clk_fabric = !clk_fabric;

  tlsrx dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (80'd0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_bytes      (in_bytes),
    .in_flow       (in_flow),
    .in_seq        (in_seq),
    .in_len        (in_len),
    .in_lane_ready (in_lane_ready),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_status    (out_status),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_flow      (out_flow),
    .out_seq       (out_seq),
    .out_plain     (out_plain),
    .out_dup       (out_dup),
    .rsync_valid   (rsync_valid),
    .rsync_ready   (rsync_ready),
    .rsync_data    (rsync_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata)
  );

  task automatic check(input bit good, input string message);
    checks++;
    if (!good) fail(message);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // AHB-LITE MASTER
  // ==========================================================================
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] value,
                            input logic [2:0] size, output logic [31:0] read_value, output logic error);
    @(negedge clk_fabric);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge clk_fabric);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    error = 1'b0;
    while (1) begin
      if (hresp) error = 1'b1;
      if (hreadyout) break;
      @(negedge clk_fabric);
    end
    read_value = hrdata;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    ahb_access(1'b1, address, value, 3'd2, ignored, error);
    if (error) fail($sformatf("write to 0x%03h got ERROR", address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    logic error;
    ahb_access(1'b0, address, 32'd0, 3'd2, value, error);
    if (error) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic command(input int op, input int flow, input logic [31:0] seq, input logic [63:0] record);
    reg_write(32'h060, seq);
    reg_write(32'h064, record[31:0]);
    reg_write(32'h068, record[63:32]);
    reg_write(32'h070, {20'd0, 4'(op), 8'(flow)});
  endtask

  bit key256 [256];

  task automatic set_key(input int flow);
    key256[flow] = flow % 3 == 0;
    for (int k = 0; k < 8; k++) reg_write(32'h020 + 4 * k, 32'h1000_0000 * flow + k);
    for (int k = 0; k < 4; k++) reg_write(32'h040 + 4 * k, 32'h2000_0000 + k);
    for (int k = 0; k < 3; k++) reg_write(32'h050 + 4 * k, 32'h3000_0000 + k);
    reg_write(32'h070, {15'd0, 1'(key256[flow]), 4'd0, 4'd1, 8'(flow)});
  endtask

  // ==========================================================================
  // FLOW MODEL
  // ==========================================================================
  // Each flow has a byte stream starting at sequence number base. The model marks every byte with
  // its class: 0 passed, 1 ciphertext of an offloaded record.
  typedef struct {
    logic [7:0]  stream [$];
    logic [1:0]  kind [$];
    int          base;
  } flow_t;

  flow_t flows [256];

  typedef struct {
    logic [63:0] record;
    logic [15:0] length;
    logic [31:0] seq;
    logic [7:0]  code;
    bit          optional;
  } status_t;

  status_t expected_status [256][$];

  // A TLS record of payload length L as it appears on the wire
  task automatic add_record(input int flow, input int length, input logic offloaded, input logic [63:0] number,
                            input logic [7:0] record_type = 8'd23);
    int start;
    start = flows[flow].stream.size();
    flows[flow].stream.push_back(record_type);
    flows[flow].stream.push_back(8'h03);
    flows[flow].stream.push_back(8'h03);
    flows[flow].stream.push_back(8'(length >> 8));
    flows[flow].stream.push_back(8'(length));
    for (int k = 0; k < 5; k++) flows[flow].kind.push_back(2'd0);
    for (int k = 0; k < length; k++) begin
      flows[flow].stream.push_back(8'($urandom));
      flows[flow].kind.push_back((offloaded && k < length - 16) ? 2'd1 : 2'd0);
    end
    if (offloaded) begin
      status_t s;
      s.record = number;
      s.length = 16'(length);
      s.seq = 32'(flows[flow].base + start);
      s.code = 8'd1;
      s.optional = 1'b0;
      expected_status[flow].push_back(s);
    end
  endtask

  task automatic add_bytes(input int flow, input int count);
    for (int k = 0; k < count; k++) begin
      flows[flow].stream.push_back(8'($urandom));
      flows[flow].kind.push_back(2'd0);
    end
  endtask

  // ==========================================================================
  // SOURCE
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [7:0]   flow;
    logic [31:0]  seq;
    logic [15:0]  len;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  plain;
    logic [15:0]  dup;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [31:0]  seq;
    logic [15:0]  care;
  } expect_t;

  beat_t   lane_beats [4][$];
  expect_t expected_beats [256][$];
  int      source_total;

  // A segment of flow bytes [offset, offset + length), with the bytes before dup_end expected as
  // duplicates.
  task automatic send_segment(input int flow, input int offset, input int length, input int dup_end = -1);
    int beats;
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      beat_t   beat;
      expect_t e;
      int      count;
      count = (b == beats - 1) ? length - 16 * b : 16;
      beat.data = '0;
      e.plain = '0;
      e.dup = '0;
      e.care = 16'hFFFF;
      for (int j = 0; j < count; j++) begin
        int   index;
        logic [7:0] value;
        index = offset + 16 * b + j;
        value = flows[flow].stream[index];
        beat.data[127 - 8 * j -: 8] = value;
        if (flows[flow].kind[index] == 2'd2) begin
          e.care[j] = 1'b0;
        end else if (index < dup_end) begin
          e.dup[j] = 1'b1;
        end else if (flows[flow].kind[index] == 2'd1) begin
          e.plain[j] = 1'b1;
          if (stub) value = value ^ 8'h5A;
        end
        e.data[127 - 8 * j -: 8] = value;
      end
      for (int j = count; j < 16; j++) e.data[127 - 8 * j -: 8] = 8'd0;
      beat.sop = b == 0;
      beat.eop = b == beats - 1;
      beat.bytes = beat.eop ? 4'(count) : 4'd0;
      beat.flow = 8'(flow);
      beat.seq = 32'(flows[flow].base + offset);
      beat.len = 16'(length);
      if (inject && source_total == 20) e.plain[0] = !e.plain[0];
      e.sop = beat.sop;
      e.eop = beat.eop;
      e.bytes = beat.bytes;
      e.seq = 32'(flows[flow].base + offset + 16 * b);
      lane_beats[flow % 4].push_back(beat);
      expected_beats[flow].push_back(e);
      source_total++;
    end
  endtask

  // Beats of a lane go in order; the lane to serve is picked at random among ready ones.
  int accepted;

  always @(posedge clk_core) begin
    if (in_valid && in_ready) begin
      void'(lane_beats[in_flow % 4].pop_front());
      accepted++;
    end
    #1;
    in_valid = 1'b0;
    begin
      int order [4];
      int start;
      start = $urandom % 4;
      for (int k = 0; k < 4; k++) begin
        int lane;
        lane = (start + k) % 4;
        if (!in_valid && in_lane_ready[lane] && lane_beats[lane].size() > 0 && ($urandom % 8 != 0)) begin
          beat_t beat;
          beat = lane_beats[lane][0];
          in_valid = 1'b1;
          in_data = beat.data;
          in_sop = beat.sop;
          in_eop = beat.eop;
          in_bytes = beat.bytes;
          in_flow = beat.flow;
          in_seq = beat.seq;
          in_len = beat.len;
        end
      end
    end
  end

  // ==========================================================================
  // SINK
  // ==========================================================================
  int received;
  int statuses;
  int out_ready_percent = 90;

  always @(posedge clk_core) begin
    if (out_valid && out_ready) begin
      if (out_status) begin
        int found;
        found = -1;
        statuses++;
        foreach (expected_status[out_flow][k]) begin
          if (found < 0 && expected_status[out_flow][k].seq == out_seq) found = k;
        end
        if (found < 0) begin
          fail($sformatf("flow %0d: unexpected status seq %0h code %0d", out_flow, out_seq, out_data[7:0]));
        end else begin
          status_t s;
          s = expected_status[out_flow][found];
          expected_status[out_flow].delete(found);
          checks++;
          if (out_data[127:64] != s.record || out_data[63:48] != s.length || out_data[47:8] != 40'd0
              || !(out_data[7:0] == s.code || !stub && s.code == 8'd1 && out_data[7:0] == 8'd2
                   || s.optional && out_data[7:0] == 8'd3)) begin
            fail($sformatf("flow %0d status seq %0h: got record %0d length %0d code %0d, expected %0d %0d %0d",
                           out_flow, out_seq, out_data[127:64], out_data[63:48], out_data[7:0],
                           s.record, s.length, s.code));
          end
        end
      end else begin
        received++;
        if (expected_beats[out_flow].size() == 0) begin
          fail($sformatf("flow %0d: unexpected data beat seq %0h", out_flow, out_seq));
        end else begin
          expect_t e;
          logic [127:0] mask;
          e = expected_beats[out_flow].pop_front();
          mask = '0;
          for (int j = 0; j < 16; j++) begin
            if (e.care[j] && (stub || !e.plain[j])) mask[127 - 8 * j -: 8] = 8'hFF;
          end
          checks++;
          if (out_seq != e.seq || out_sop != e.sop || out_eop != e.eop || out_bytes != e.bytes
              || (out_plain & e.care) != e.plain || (out_dup & e.care) != e.dup || (out_data & mask) != (e.data & mask)) begin
            fail($sformatf("flow %0d beat seq %0h: plain %04h dup %04h (expected %04h %04h) seq %0h sop %0d eop %0d data %032h exp %032h",
                           out_flow, out_seq, out_plain, out_dup, e.plain, e.dup, e.seq, out_sop, out_eop,
                           out_data, e.data));
          end
        end
      end
    end
    #1;
    out_ready = ($urandom % 100) < out_ready_percent;
  end

  // Run descriptors carry the header as authenticated data and the flow's key size.
  always @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.lin_valid[i]) begin
        int f;
        f = {dut.lin_entry, 2'(i)};
        if (dut.lin_desc_count >= 2'd1 && dut.lin_desc0_kind == 2'd1) begin
          checks++;
          if (dut.lin_desc0_header[31:16] != 16'h0303 || dut.lin_desc0_header[15:0] != {1'b0, dut.lin_desc0_length}
              || dut.lin_desc0_header[39:32] != 8'd23 || dut.lin_desc0_key256 != key256[f]) begin
            fail($sformatf("flow %0d: descriptor header %010h length %0d key256 %0d", f, dut.lin_desc0_header,
                           dut.lin_desc0_length, dut.lin_desc0_key256));
          end
        end
        if (dut.lin_desc_count == 2'd2 && dut.lin_desc1_kind == 2'd1) begin
          checks++;
          if (dut.lin_desc1_header[31:16] != 16'h0303 || dut.lin_desc1_header[15:0] != {1'b0, dut.lin_desc1_length}
              || dut.lin_desc1_header[39:32] != 8'd23 || dut.lin_desc1_key256 != key256[f]) begin
            fail($sformatf("flow %0d: descriptor header %010h length %0d key256 %0d", f, dut.lin_desc1_header,
                           dut.lin_desc1_length, dut.lin_desc1_key256));
          end
        end
      end
    end
  end

  // Walker trace with +tracewalk
  always @(posedge clk_core) begin
    if ($test$plusargs("tracewalk") && dut.u_tracker.walk_valid) begin
      $display("TRACEWALK %0t flow %0d seq %08h sop %0d count %0d state %0d->%0d dup_head %0d saved %0d lowest %0d cand %04h found %0d win %08h",
               $time, dut.u_tracker.walk_flow, dut.u_tracker.walk_seq, dut.u_tracker.walk_sop, dut.u_tracker.walk_count,
               dut.u_tracker.walker_context.state, dut.u_tracker.walked.state, dut.u_tracker.walker_dup_head,
               dut.u_tracker.u_walker.saved_count, dut.u_tracker.u_walker.lowest, dut.u_tracker.u_walker.candidate,
               dut.u_tracker.u_walker.found, dut.u_tracker.walker_context.record_end);
    end
  end

  // Lane input trace with +tracelin
  always @(posedge clk_core) begin
    if ($test$plusargs("tracelin")) begin
      for (int i = 0; i < 4; i++) begin
        if (dut.lin_valid[i]) begin
          $display("TRACELIN %0t lane %0d entry %0d sop %0d eop %0d bytes %0d seq %08h dup %04h n %0d | %0d k%0d p%0d l%0d r%0d s%08h n%0d | %0d k%0d p%0d l%0d r%0d s%08h n%0d",
                   $time, i, dut.lin_entry, dut.lin_sop, dut.lin_eop, dut.lin_bytes, dut.lin_seq, dut.lin_dup,
                   dut.lin_desc_count, dut.lin_desc0_start, dut.lin_desc0_kind, dut.lin_desc0_position,
                   dut.lin_desc0_length, dut.lin_desc0_record, dut.lin_desc0_record_seq, dut.lin_desc0_notify,
                   dut.lin_desc1_start, dut.lin_desc1_kind, dut.lin_desc1_position, dut.lin_desc1_length,
                   dut.lin_desc1_record, dut.lin_desc1_record_seq, dut.lin_desc1_notify);
        end
        if (dut.lout_valid[i] && dut.lout_ready[i]) begin
          $display("TRACEOUT %0t lane %0d entry %0d status %0d sop %0d eop %0d seq %08h plain %04h dup %04h",
                   $time, i, dut.lout_entry[i], dut.lout_status[i], dut.lout_sop[i], dut.lout_eop[i], dut.lout_seq[i],
                   dut.lout_plain[i], dut.lout_dup[i]);
        end
      end
    end
  end

  // ==========================================================================
  // RESYNC REQUESTS
  // ==========================================================================
  logic [63:0] requests [$];

  always @(posedge clk_core) begin
    if (rsync_valid && rsync_ready) begin
      requests.push_back(rsync_data);
    end
  end

  // ==========================================================================
  // SCENARIOS
  // ==========================================================================
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (20) @(posedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_drain(input int limit = 200000);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      int pending;
      pending = 0;
      for (int f = 0; f < 256; f++) pending += expected_beats[f].size();
      for (int l = 0; l < 4; l++) pending += lane_beats[l].size();
      if (pending == 0) break;
      @(posedge clk_core);
      cycles++;
    end
    repeat (400) @(posedge clk_core);
    for (int f = 0; f < 256; f++) begin
      if (expected_beats[f].size() != 0) fail($sformatf("flow %0d: %0d data beats missing", f, expected_beats[f].size()));
    end
  endtask

  task automatic check_status_done();
    for (int f = 0; f < 256; f++) begin
      for (int k = expected_status[f].size() - 1; k >= 0; k--) begin
        if (expected_status[f][k].optional) expected_status[f].delete(k);
      end
      if (expected_status[f].size() != 0) begin
        fail($sformatf("flow %0d: %0d status beats missing, first seq %0h", f, expected_status[f].size(),
                       expected_status[f][0].seq));
      end
    end
  endtask

  // In-order records on several flows, segments cut at random sizes.
  task automatic scenario_in_order(input int flow_count, input int records, input int max_length,
                                   input int max_segment);
    int flow_list [$];
    for (int f = 0; f < flow_count; f++) flow_list.push_back((f * 37 + 5) % 256);
    foreach (flow_list[i]) begin
      int f;
      f = flow_list[i];
      flows[f].base = $urandom;
      set_key(f);
      command(2, f, 32'(flows[f].base + 7), 64'd100 + 64'(f));
      add_bytes(f, 7);
      for (int r = 0; r < records; r++) begin
        add_record(f, 17 + $urandom % (max_length - 16), 1'b1, 64'd100 + 64'(f) + 64'(r));
      end
    end
    foreach (flow_list[i]) begin
      int f;
      int offset;
      f = flow_list[i];
      offset = 0;
      while (offset < flows[f].stream.size()) begin
        int length;
        length = 1 + $urandom % max_segment;
        if (offset + length > flows[f].stream.size()) length = flows[f].stream.size() - offset;
        send_segment(f, offset, length);
        offset += length;
      end
    end
    wait_drain();
    check_status_done();
  endtask

  // Host interface: identity, error responses, read-back of staged values and of a context.
  task automatic scenario_host();
    logic [31:0] value;
    logic        error;
    reg_read(32'h000, value);
    check(value == 32'h544C5331, $sformatf("ID read %08h", value));
    ahb_access(1'b0, 32'h0F0, 32'd0, 3'd2, value, error);
    check(error, "unmapped read did not get ERROR");
    ahb_access(1'b0, 32'h002, 32'd0, 3'd2, value, error);
    check(error, "unaligned read did not get ERROR");
    ahb_access(1'b0, 32'h000, 32'd0, 3'd1, value, error);
    check(error, "halfword read did not get ERROR");
    reg_write(32'h060, 32'hCAFE_0001);
    reg_read(32'h060, value);
    check(value == 32'hCAFE_0001, $sformatf("ARG_SEQ read back %08h", value));
    reg_read(32'h020, value);
    check(value == 32'd0, "KEY0 read is not 0");
    reg_read(32'h004, value);
    check(value == 32'd0, $sformatf("STATUS after reset %08h", value));
    reg_read(32'h010, value);
    check(value == 32'd0, $sformatf("CORE_RESET %08h while running", value));
    set_key(9);
    command(2, 9, 32'h0000_1234, 64'h0000_0005_0000_0007);
    reg_write(32'h070, {20'd0, 4'd5, 8'd9});
    reg_read(32'h080, value);
    check(value == 32'h8000_0009, $sformatf("CTX0 after ARM %08h", value));
    reg_read(32'h088, value);
    check(value == 32'h0000_1234, $sformatf("CTX2 after ARM %08h", value));
    reg_read(32'h08C, value);
    check(value == 32'h0000_0007, $sformatf("CTX3 after ARM %08h", value));
    reg_write(32'h070, {20'd0, 4'd5, 8'd10});
    reg_read(32'h080, value);
    check(value == 32'h0000_0000, $sformatf("CTX0 of a flow without key %08h", value));
    command(4, 9, 32'h0000_1234, 64'd0);
    reg_read(32'h004, value);
    check(value == 32'h0000_0002, $sformatf("STATUS after ignored CONFIRM %08h", value));
    reg_write(32'h008, 32'h2);
    reg_read(32'h004, value);
    check(value == 32'h0000_0000, $sformatf("STATUS after clear %08h", value));
  endtask

  // Start offset of every record of a flow, and the expected status entry of each
  int record_starts [256][$];

  task automatic build_flow(input int f, input int records, input int min_length, input int max_length,
                            input logic [63:0] first_record);
    flows[f].base = $urandom;
    add_bytes(f, 3);
    for (int r = 0; r < records; r++) begin
      record_starts[f].push_back(flows[f].stream.size());
      add_record(f, min_length + $urandom % (max_length - min_length + 1), 1'b1, first_record + 64'(r));
    end
  endtask

  task automatic arm_flow(input int f, input logic [63:0] first_record);
    set_key(f);
    command(2, f, 32'(flows[f].base + record_starts[f][0]), first_record);
  endtask

  // Cut [first, last) into segments of 1 to max_segment bytes
  task automatic cut(input int first, input int last, input int max_segment, inout int pieces [$]);
    int offset;
    offset = first;
    while (offset < last) begin
      int length;
      length = 1 + $urandom % max_segment;
      if (offset + length > last) length = last - offset;
      pieces.push_back(offset);
      pieces.push_back(length);
      offset += length;
    end
  endtask

  // Out of order: adjacent segments swapped when both lie inside one record's ciphertext and tag.
  task automatic scenario_swaps(input int flow_count);
    int flow_list [$];
    for (int n = 0; n < flow_count; n++) flow_list.push_back((n * 53 + 2) % 256);
    foreach (flow_list[n]) begin
      build_flow(flow_list[n], 6, 300, 1500, 64'd40);
      arm_flow(flow_list[n], 64'd40);
    end
    foreach (flow_list[n]) begin
      int f;
      int pieces [$];
      int k;
      f = flow_list[n];
      cut(0, flows[f].stream.size(), 120, pieces);
      k = 0;
      while (k < pieces.size()) begin
        bit swap;
        swap = 1'b0;
        if (k + 3 < pieces.size() && ($urandom % 2 == 0)) begin
          // both pieces must lie after the header and inside one record
          foreach (record_starts[f][r]) begin
            int body;
            int finish;
            body = record_starts[f][r] + 5;
            finish = (r + 1 < record_starts[f].size()) ? record_starts[f][r + 1] : flows[f].stream.size();
            if (pieces[k] >= body && pieces[k + 2] + pieces[k + 3] <= finish) swap = 1'b1;
          end
        end
        if (swap) begin
          send_segment(f, pieces[k + 2], pieces[k + 3]);
          send_segment(f, pieces[k], pieces[k + 1]);
          k += 4;
        end else begin
          send_segment(f, pieces[k], pieces[k + 1]);
          k += 2;
        end
      end
    end
    wait_drain();
    check_status_done();
  endtask

  // Retransmissions: whole old segments, go-back-N and segments that straddle the expected number.
  task automatic scenario_resend(input int flow_count);
    int flow_list [$];
    for (int n = 0; n < flow_count; n++) flow_list.push_back((n * 29 + 11) % 256);
    foreach (flow_list[n]) begin
      build_flow(flow_list[n], 8, 17, 600, 64'd7);
      arm_flow(flow_list[n], 64'd7);
    end
    foreach (flow_list[n]) begin
      int f;
      int pieces [$];
      int sent;
      f = flow_list[n];
      // the bytes before the armed record belong to a flow that is not offloaded yet
      send_segment(f, 0, record_starts[f][0]);
      cut(record_starts[f][0], flows[f].stream.size(), 90, pieces);
      sent = record_starts[f][0];
      for (int k = 0; k < pieces.size(); k += 2) begin
        int choice;
        choice = $urandom % 6;
        if (choice == 0 && k >= 6) begin
          // go back three segments and resend them
          send_segment(f, pieces[k - 6], pieces[k - 6 + 1], sent);
          send_segment(f, pieces[k - 4], pieces[k - 4 + 1], sent);
          send_segment(f, pieces[k - 2], pieces[k - 2 + 1], sent);
        end
        if (choice == 1 && k >= 2) begin
          // straddle: the previous segment again with this one
          send_segment(f, pieces[k - 2], pieces[k - 1] + pieces[k + 1], sent);
          sent = pieces[k] + pieces[k + 1];
          continue;
        end
        send_segment(f, pieces[k], pieces[k + 1], sent);
        sent = pieces[k] + pieces[k + 1];
      end
    end
    wait_drain();
    check_status_done();
  endtask

  // Loss: a segment is never sent. The flow falls back to SEARCH, finds the next header, asks for
  // resync, and the bench confirms while the flow is paused. Records from the pause on decrypt again.
  task automatic scenario_loss(input int flow_count, input int disturbance = 0);
    int flow_list [$];
    int pause [256];
    int kept [256][$];
    for (int n = 0; n < flow_count; n++) flow_list.push_back((n * 71 + 3) % 256);
    foreach (flow_list[n]) begin
      if (disturbance == 3) begin
        // a stray byte 0x17 before record 3: the walker reads 17 17 03 03 .. there, which is
        // implausible, and the true header starts one byte later
        int f;
        f = flow_list[n];
        flows[f].base = $urandom;
        add_bytes(f, 3);
        for (int r = 0; r < 10; r++) begin
          if (r == 3) begin
            flows[f].stream.push_back(8'h17);
            flows[f].kind.push_back(2'd0);
          end
          record_starts[f].push_back(flows[f].stream.size());
          add_record(f, 300 + $urandom % 401, 1'b1, 64'd1000 + 64'(r));
        end
      end else begin
        build_flow(flow_list[n], 10, (disturbance == 1) ? 1200 : 300, (disturbance == 1) ? 1800 : 700, 64'd1000);
      end
      if (disturbance == 2) flows[flow_list[n]].stream[record_starts[flow_list[n]][3] + 2] = 8'h02;
      arm_flow(flow_list[n], 64'd1000);
    end
    foreach (flow_list[n]) begin
      int f;
      int pieces [$];
      int lost;
      int lost_record;
      f = flow_list[n];
      cut(0, flows[f].stream.size(), 100, pieces);
      // lose a piece inside record 3, resume sending until the middle of record 6, then pause
      lost = -1;
      for (int k = 0; k < pieces.size(); k += 2) begin
        if (lost < 0 && pieces[k] > record_starts[f][3] + 5 && pieces[k] + pieces[k + 1] < record_starts[f][4]) lost = k;
      end
      if (disturbance == 0 && lost < 0) fail($sformatf("flow %0d: no segment to lose", f));
      pause[f] = pieces.size();
      for (int k = 0; k < pieces.size(); k += 2) begin
        if (pieces[k] >= record_starts[f][6] + 50 && pause[f] == pieces.size()) pause[f] = k;
      end
      // bytes from record 3 to the pause are passed through; record 3 may be abandoned
      begin
        int resume;
        resume = flows[f].stream.size();
        for (int r = 9; r >= 3; r--) if (record_starts[f][r] >= pieces[pause[f]]) resume = record_starts[f][r];
        for (int b = record_starts[f][3]; b < resume; b++) flows[f].kind[b] = 2'd2;
      end
      for (int r = 3; r < 10; r++) begin
        if (record_starts[f][r] < pieces[pause[f]]) expected_status[f][r].optional = 1'b1;
      end
      if (disturbance == 2) expected_status[f].delete(3);
      if (disturbance == 3) begin
        // record 2 ends at the stray byte, so its tag holds the wrong bytes for the lane model only
        // as far as positions go; record 3 and later are not offloaded until the confirm
        expected_status[f][3].optional = 1'b1;
      end
      if (disturbance == 0) begin
        for (int k = 0; k < pause[f]; k += 2) begin
          if (k != lost) send_segment(f, pieces[k], pieces[k + 1]);
        end
      end else if (disturbance == 1) begin
        // five separate ranges ahead in record 3 need a fifth fragment
        int interior [$];
        for (int k = 0; k < pause[f]; k += 2) begin
          if (pieces[k] > record_starts[f][3] + 5 && pieces[k] + pieces[k + 1] < record_starts[f][4]) interior.push_back(k);
        end
        for (int k = 0; k < pause[f]; k += 2) begin
          if (k == interior[0]) begin
            for (int m = 1; m < 11 && m < interior.size(); m += 2) send_segment(f, pieces[interior[m]], pieces[interior[m] + 1]);
          end
          send_segment(f, pieces[k], pieces[k + 1]);
        end
      end else begin
        for (int k = 0; k < pause[f]; k += 2) send_segment(f, pieces[k], pieces[k + 1]);
      end
      for (int k = pause[f]; k < pieces.size(); k++) kept[f].push_back(pieces[k]);
    end
    // answer the requests
    foreach (flow_list[n]) begin
      int f;
      int waited;
      logic [63:0] request;
      f = flow_list[n];
      waited = 0;
      while (waited < 100000) begin
        int found;
        found = -1;
        foreach (requests[k]) if (requests[k][63:56] == 8'(f)) found = k;
        if (found >= 0) begin
          request = requests[found];
          requests.delete(found);
          break;
        end
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 100000) begin
        logic [31:0] c0, c1, c2, c3;
        reg_write(32'h070, {20'd0, 4'd5, 8'(f)});
        reg_read(32'h080, c0);
        reg_read(32'h084, c1);
        reg_read(32'h088, c2);
        reg_read(32'h08C, c3);
        fail($sformatf("flow %0d: no resync request, context %08h %08h %08h %08h, records at %0h %0h %0h", f, c0, c1, c2,
                       c3, 32'(flows[f].base + record_starts[f][3]), 32'(flows[f].base + record_starts[f][4]),
                       32'(flows[f].base + record_starts[f][5])));
      end else begin
        int r;
        r = -1;
        foreach (record_starts[f][k]) if (32'(flows[f].base + record_starts[f][k]) == request[55:24]) r = k;
        if (request[23:16] != 8'((disturbance == 3) ? 3 : disturbance + 1)) begin
          fail($sformatf("flow %0d: resync reason %0d", f, request[23:16]));
        end
        if (disturbance == 3 && r != 3) fail($sformatf("flow %0d: candidate is record %0d, not 3", f, r));
        if (r < 0) begin
          fail($sformatf("flow %0d: candidate %0h is not a record header", f, request[55:24]));
        end else begin
          checks++;
          command(4, f, request[55:24], 64'd1000 + 64'(r));
          if ($test$plusargs("trace")) begin
            logic [31:0] c0, c1, c2, c3;
            reg_write(32'h070, {20'd0, 4'd5, 8'(f)});
            reg_read(32'h080, c0);
            reg_read(32'h084, c1);
            reg_read(32'h088, c2);
            reg_read(32'h08C, c3);
            $display("TRACE flow %0d request %016h record %0d pause at %0h: ctx %08h %08h %08h %08h", f, request, r,
                     32'(flows[f].base + kept[f][0]), c0, c1, c2, c3);
          end
        end
      end
    end
    repeat (200) @(posedge clk_core);
    foreach (flow_list[n]) begin
      int f;
      f = flow_list[n];
      for (int k = 0; k < kept[f].size(); k += 2) send_segment(f, kept[f][k], kept[f][k + 1]);
    end
    wait_drain();
    check_status_done();
  endtask

  // Resync queue overflow: twelve flows meet an implausible header while rsync_ready is low.
  task automatic scenario_overflow();
    int flow_list [$];
    logic [31:0] value;
    int total;
    for (int n = 0; n < 12; n++) flow_list.push_back(n * 13 + 1);
    rsync_ready = 1'b0;
    foreach (flow_list[n]) begin
      int f;
      f = flow_list[n];
      build_flow(f, 8, 60, 200, 64'd0);
      flows[f].stream[record_starts[f][3]] = 8'h30;
      for (int b = record_starts[f][3]; b < flows[f].stream.size(); b++) flows[f].kind[b] = 2'd0;
      for (int r = 7; r >= 3; r--) expected_status[f].delete(r);
      arm_flow(f, 64'd0);
    end
    foreach (flow_list[n]) begin
      int pieces [$];
      int f;
      f = flow_list[n];
      cut(0, record_starts[f][5] + 2, 70, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    end
    wait_drain();
    reg_read(32'h004, value);
    if (value[0] != 1'b1) fail("STATUS[0] not set after the resync queue filled");
    reg_read(32'h00C, value);
    if (value != 32'd4) fail($sformatf("RESYNC_DEFERRED is %0d, expected 4", value));
    if (requests.size() != 0) fail("requests left while rsync_ready was low");
    // the queue drains with rsync_ready going up and down, and gives each request exactly once
    repeat (60) begin
      @(negedge clk_core);
      rsync_ready = $urandom % 3 != 0;
    end
    rsync_ready = 1'b1;
    repeat (20) @(posedge clk_core);
    if (requests.size() != 8) fail($sformatf("%0d requests after release, expected 8", requests.size()));
    foreach (requests[k]) begin
      for (int j = 0; j < k; j++) begin
        if (requests[j][63:56] == requests[k][63:56]) fail($sformatf("flow %0d requested twice", requests[k][63:56]));
      end
      checks++;
    end
    total = requests.size();
    requests.delete();
    // the deferred flows ask at their next walked header
    foreach (flow_list[n]) begin
      int pieces [$];
      int f;
      f = flow_list[n];
      cut(record_starts[f][5] + 2, flows[f].stream.size(), 70, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    end
    wait_drain();
    if (requests.size() != 4) fail($sformatf("%0d deferred requests, expected 4", requests.size()));
    foreach (requests[k]) begin
      int f;
      f = requests[k][63:56];
      if (requests[k][23:16] != 8'd3) fail("deferred request reason is not 3");
      if (requests[k][55:24] != 32'(flows[f].base + record_starts[f][5])) begin
        fail($sformatf("flow %0d deferred candidate %0h is not the next header %0h (record 4 at %0h)", f,
                       requests[k][55:24], 32'(flows[f].base + record_starts[f][5]), 32'(flows[f].base + record_starts[f][4])));
      end
      checks++;
    end
    check_status_done();
  endtask

  // Core reset in mid-traffic, then fabric reset in mid-traffic.
  task automatic scenario_reset();
    int flow_list [$];
    logic [31:0] value;
    logic        error;
    int          waited;
    for (int n = 0; n < 6; n++) flow_list.push_back(n * 41 + 6);
    foreach (flow_list[n]) begin
      build_flow(flow_list[n], 30, 40, 400, 64'd3);
      arm_flow(flow_list[n], 64'd3);
    end
    foreach (flow_list[n]) begin
      int pieces [$];
      cut(0, flows[flow_list[n]].stream.size(), 200, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(flow_list[n], pieces[k], pieces[k + 1]);
    end
    repeat (300) @(posedge clk_core);

    // a command that waits behind an open segment when the core reset comes
    fork
      begin
        ahb_access(1'b1, 32'h070, {20'd0, 4'd5, 8'(flow_list[0])}, 3'd2, value, error);
        if (!error) fail("command waiting during core reset did not end with ERROR");
        checks++;
      end
      begin
        repeat (3) @(posedge clk_fabric);
        #7;
        rst_core_n = 1'b0;
        #1;
        check(!in_ready && in_lane_ready == 4'd0 && !out_valid && !rsync_valid,
              "ports not idle at the core reset assertion");
      end
    join
    repeat (2) @(posedge clk_core);
    #1;
    if (in_ready || in_lane_ready != 4'd0 || out_valid || rsync_valid) fail("ports not idle in core reset");
    reg_read(32'h010, value);
    if (value != 32'd1) fail("CORE_RESET does not show the core reset");
    ahb_access(1'b0, 32'h004, 32'd0, 3'd2, value, error);
    if (!error) fail("core-side read in core reset did not get ERROR");
    reg_read(32'h000, value);
    if (value != 32'h544C5331) fail("ID read failed during core reset");
    checks += 4;
    repeat (20) @(posedge clk_fabric);
    for (int l = 0; l < 4; l++) lane_beats[l].delete();
    for (int f = 0; f < 256; f++) begin
      expected_beats[f].delete();
      expected_status[f].delete();
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    waited = 0;
    while (!in_ready) begin
      @(posedge clk_core);
      #1;
      waited++;
    end
    if (waited < 16) fail($sformatf("in_ready rose %0d cycles after the core reset", waited));
    checks++;
    repeat (20) @(posedge clk_fabric);

    // contexts are invalid after the core reset: traffic passes unchanged
    reg_write(32'h070, {20'd0, 4'd5, 8'(flow_list[1])});
    reg_read(32'h080, value);
    if (value != 32'd0) fail($sformatf("CTX0 after core reset %08h", value));
    foreach (flow_list[n]) begin
      int f;
      int pieces [$];
      f = flow_list[n];
      for (int b = 0; b < flows[f].stream.size(); b++) flows[f].kind[b] = 2'd0;
      cut(0, record_starts[f][6], 150, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    end
    wait_drain();

    // armed again, the flows decrypt from record 6 on; a fabric reset in the middle changes nothing
    foreach (flow_list[n]) begin
      int f;
      f = flow_list[n];
      for (int r = 6; r < 30; r++) begin
        status_t st;
        int finish;
        finish = (r + 1 < 30) ? record_starts[f][r + 1] : flows[f].stream.size();
        for (int b = record_starts[f][r] + 5; b < finish - 16; b++) flows[f].kind[b] = 2'd1;
        st.record = 64'd3 + 64'(r);
        st.length = 16'(finish - record_starts[f][r] - 5);
        st.seq = 32'(flows[f].base + record_starts[f][r]);
        st.code = 8'd1;
        st.optional = 1'b0;
        expected_status[f].push_back(st);
      end
      set_key(f);
      command(2, f, 32'(flows[f].base + record_starts[f][6]), 64'd9);
    end
    foreach (flow_list[n]) begin
      int f;
      int pieces [$];
      f = flow_list[n];
      cut(record_starts[f][6], flows[f].stream.size(), 150, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    end
    repeat (500) @(posedge clk_core);
    reg_write(32'h060, 32'h1234_5678);
    // the reset falls into the data phase of an error response
    fork
      begin
        logic [31:0] ignored;
        logic        error_cut;
        ahb_access(1'b0, 32'h0F0, 32'd0, 3'd2, ignored, error_cut);
      end
      begin
        @(negedge clk_fabric);
        @(negedge clk_fabric);
        #300;
        rst_fabric_n = 1'b0;
        #1;
        check(hreadyout && !hresp, "hreadyout or hresp not idle at the fabric reset assertion");
      end
    join
    repeat (3) @(posedge clk_fabric);
    // an access to an unmapped address in reset gets the reset state's OKAY
    begin
      logic [31:0] ignored;
      logic        error_in_reset;
      ahb_access(1'b0, 32'h0F0, 32'd0, 3'd2, ignored, error_in_reset);
      check(!error_in_reset, "access in fabric reset did not get OKAY");
      repeat (2) @(negedge clk_fabric);
      check(hreadyout && !hresp, "hreadyout or hresp moved in fabric reset");
    end
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    // the first access starts in the first fabric cycle after the release
    reg_write(32'h064, 32'h5EC0_A55A);
    reg_read(32'h064, value);
    check(value == 32'h5EC0_A55A, $sformatf("write in the first cycle after the fabric reset: read %08h", value));
    reg_read(32'h060, value);
    check(value == 32'd0, "ARG_SEQ survived the fabric reset");
    reg_write(32'h064, 32'd0);
    reg_read(32'h000, value);
    if (value != 32'h544C5331) fail("ID read failed after fabric reset");
    wait_drain();
    check_status_done();
  endtask

  // Update queue stress: one-beat segments on many flows, ahead segments with notices, and host
  // READ commands on other flows in between.
  task automatic scenario_stress();
    int flow_list [$];
    for (int n = 0; n < 24; n++) flow_list.push_back(n * 11 + 4);
    foreach (flow_list[n]) begin
      build_flow(flow_list[n], 5, 60, 300, 64'd77);
      arm_flow(flow_list[n], 64'd77);
    end
    fork
      begin
        int pieces [256][$];
        int next [256];
        int left;
        foreach (flow_list[n]) begin
          cut(0, flows[flow_list[n]].stream.size(), 16, pieces[flow_list[n]]);
          next[flow_list[n]] = 0;
        end
        left = 1;
        while (left) begin
          left = 0;
          foreach (flow_list[n]) begin
            int f;
            int k;
            f = flow_list[n];
            k = next[f];
            if (k < pieces[f].size()) begin
              bit swap;
              swap = 1'b0;
              left = 1;
              if (k + 3 < pieces[f].size() && ($urandom % 3 == 0)) begin
                foreach (record_starts[f][r]) begin
                  int finish;
                  finish = (r + 1 < record_starts[f].size()) ? record_starts[f][r + 1] : flows[f].stream.size();
                  if (pieces[f][k] >= record_starts[f][r] + 5 && pieces[f][k + 2] + pieces[f][k + 3] <= finish) swap = 1'b1;
                end
              end
              if (swap) begin
                send_segment(f, pieces[f][k + 2], pieces[f][k + 3]);
                send_segment(f, pieces[f][k], pieces[f][k + 1]);
                next[f] = k + 4;
              end else begin
                send_segment(f, pieces[f][k], pieces[f][k + 1]);
                next[f] = k + 2;
              end
            end
          end
        end
      end
      begin
        logic [31:0] value;
        repeat (200) @(posedge clk_core);
        for (int c = 0; c < 40; c++) begin
          reg_write(32'h070, {20'd0, 4'd5, 8'(flow_list[c % 24])});
          reg_read(32'h080, value);
          if (value[31] != 1'b1) fail($sformatf("READ under traffic: flow %0d not valid (%08h)", flow_list[c % 24], value));
          checks++;
        end
      end
    join
    wait_drain();
    check_status_done();
  endtask

  // Key change under traffic: PASS, SET_KEY and ARM at a later record while segments keep coming.
  task automatic scenario_rearm();
    int flow_list [$];
    int target;
    for (int n = 0; n < 4; n++) flow_list.push_back(n * 17 + 8);
    foreach (flow_list[n]) begin
      int f;
      f = flow_list[n];
      build_flow(f, 10, 1500, 2000, 64'd500);
      arm_flow(f, 64'd500);
      // records 2 to 5 may be abandoned or passed, records from 6 on use the new numbering
      for (int b = record_starts[f][2]; b < record_starts[f][6]; b++) flows[f].kind[b] = 2'd2;
      for (int r = 2; r < 6; r++) expected_status[f][r].optional = 1'b1;
      for (int r = 6; r < 10; r++) expected_status[f][r].record = 64'd20 + 64'(r - 6);
    end
    foreach (flow_list[n]) begin
      int pieces [$];
      int f;
      f = flow_list[n];
      cut(0, record_starts[f][2] + 300, 100, pieces);
      for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    end
    wait_drain();
    fork
      foreach (flow_list[n]) begin
        int pieces [$];
        int f;
        f = flow_list[n];
        cut(record_starts[f][2] + 300, flows[f].stream.size(), 100, pieces);
        for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
      end
      foreach (flow_list[n]) begin
        int f;
        f = flow_list[n];
        command(3, f, 32'd0, 64'd0);
        set_key(f);
        command(2, f, 32'(flows[f].base + record_starts[f][6]), 64'd20);
      end
    join
    wait_drain();
    check_status_done();
  endtask

  // A flow armed at a record whose header never arrives in order: the first segment starts beyond
  // it, so the flow searches (reason 1) and asks for resync at the next header.
  task automatic scenario_armed_gap();
    int f;
    int pieces [$];
    logic [31:0] value;
    f = 77;
    build_flow(f, 6, 100, 400, 64'd50);
    arm_flow(f, 64'd50);
    for (int b = 0; b < flows[f].stream.size(); b++) flows[f].kind[b] = 2'd0;
    expected_status[f].delete();
    cut(record_starts[f][0] + 9, flows[f].stream.size(), 60, pieces);
    for (int k = 0; k < pieces.size(); k += 2) send_segment(f, pieces[k], pieces[k + 1]);
    wait_drain();
    if (requests.size() != 1) begin
      fail($sformatf("%0d resync requests, expected 1", requests.size()));
    end else begin
      checks++;
      if (requests[0][23:16] != 8'd1) fail($sformatf("reason %0d, expected 1", requests[0][23:16]));
      if (requests[0][55:24] != 32'(flows[f].base + record_starts[f][1])) begin
        fail($sformatf("candidate %0h, expected record 1 at %0h", requests[0][55:24],
                       32'(flows[f].base + record_starts[f][1])));
      end
    end
    reg_write(32'h070, {20'd0, 4'd5, 8'(f)});
    reg_read(32'h080, value);
    if (value[2:0] != 3'd4) fail($sformatf("state %0d after the search, expected CANDIDATE", value[2:0]));
    check_status_done();
  endtask

  // A searching flow whose segment ends two bytes into a record header, followed by a segment that
  // starts six bytes earlier: the saved bytes and the new ones make the header, so the candidate is
  // that record.
  task automatic scenario_search_overlap();
    int f;
    int split;
    f = 90;
    build_flow(f, 6, 100, 300, 64'd70);
    arm_flow(f, 64'd70);
    for (int b = 0; b < flows[f].stream.size(); b++) flows[f].kind[b] = 2'd0;
    expected_status[f].delete();
    split = record_starts[f][2] + 2;
    send_segment(f, record_starts[f][1] + 9, split - record_starts[f][1] - 9);
    send_segment(f, split - 6, 50);
    wait_drain();
    if (requests.size() != 1) begin
      logic [31:0] c0, c1, c2;
      reg_write(32'h070, {20'd0, 4'd5, 8'(f)});
      reg_read(32'h080, c0);
      reg_read(32'h084, c1);
      reg_read(32'h088, c2);
      fail($sformatf("%0d resync requests, expected 1; context %08h %08h %08h; records at %0h %0h %0h", requests.size(),
                     c0, c1, c2, 32'(flows[f].base + record_starts[f][0]), 32'(flows[f].base + record_starts[f][1]),
                     32'(flows[f].base + record_starts[f][2])));
    end else begin
      checks++;
      if (requests[0][55:24] != 32'(flows[f].base + record_starts[f][2])) begin
        fail($sformatf("candidate %0h, expected record 2 at %0h", requests[0][55:24],
                       32'(flows[f].base + record_starts[f][2])));
      end
    end
    check_status_done();
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================
  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stub = $test$plusargs("stub");
    inject = $test$plusargs("inject");
    void'($urandom(seed));
    reset_all();
    case (scenario)
      0: scenario_host();
      1: scenario_in_order(1, 6, 60, 40);
      2: scenario_in_order(8, 10, 300, 200);
      3: scenario_in_order(16, 8, 2000, 1500);
      4: scenario_swaps(8);
      5: scenario_resend(8);
      6: scenario_loss(4);
      7: scenario_loss(4, 1);
      8: scenario_loss(4, 2);
      14: scenario_loss(4, 3);
      15: scenario_search_overlap();
      9: scenario_overflow();
      10: scenario_reset();
      11: scenario_stress();
      12: scenario_rearm();
      13: scenario_armed_gap();
      default: fail("unknown scenario");
    endcase
    $display("RESULT scenario %0d seed %0d: %0d checks, %0d errors, %0d beats in, %0d data beats out, %0d status beats",
             scenario, seed, checks, errors, accepted, received, statuses);
    if (errors != 0) $display("FAIL");
    else $display("PASS");
    $finish;
  end

  initial begin
    #2000000000;
    fail("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
