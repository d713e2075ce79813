module tlsrx_tb;

  // REGISTERS AND CODES
  localparam logic [31:0] ADDR_ID           = 32'h000;
  localparam logic [31:0] ADDR_STATUS       = 32'h004;
  localparam logic [31:0] ADDR_STATUS_CLEAR = 32'h008;
  localparam logic [31:0] ADDR_DEFERRED     = 32'h00C;
  localparam logic [31:0] ADDR_CORE_RESET   = 32'h010;
  localparam logic [31:0] ADDR_TAG_FAILURES = 32'h014;
  localparam logic [31:0] ADDR_KEY0         = 32'h020;
  localparam logic [31:0] ADDR_IV0          = 32'h050;
  localparam logic [31:0] ADDR_ARG_SEQ      = 32'h060;
  localparam logic [31:0] ADDR_ARG_RECORD_LO = 32'h064;
  localparam logic [31:0] ADDR_ARG_RECORD_HI = 32'h068;
  localparam logic [31:0] ADDR_COMMAND      = 32'h070;
  localparam logic [31:0] ADDR_CTX0         = 32'h080;
  localparam logic [31:0] ID_VALUE          = 32'h544C5331;
  localparam int          OP_SET_KEY        = 1;
  localparam int          OP_ARM            = 2;
  localparam int          OP_CONFIRM        = 4;
  localparam int          OP_READ           = 5;
  localparam int          CODE_TAG_WRONG    = 2;
  localparam int          TAG_FAILURES_MAX  = 16'hFFFF;

  localparam int STEP_SEGMENT = 1;
  localparam int STEP_WRITE   = 2;
  localparam int STEP_READ    = 3;
  localparam int STEP_FENCE   = 4;
  localparam int STEP_BARRIER = 5;
  localparam int STEP_WAIT    = 6;
  localparam int STEP_MEASURE = 7;
  localparam int STEP_NAME    = 8;
  localparam int STEP_EXPECT  = 9;
  localparam int STEP_RESET   = 10;
  localparam int STEP_END     = 11;
  localparam int STEP_PARAM   = 12;

  localparam int ITEM_DATA    = 1;
  localparam int ITEM_STATUS  = 2;
  localparam int ITEM_RESYNC  = 3;

  localparam int RESET_CORE   = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH   = 3;

  localparam real RESET_MIN_NS = 20.0;
  localparam int  STALL_CYCLES = 20000;
  localparam int  AHB_GUARD    = 2000;

  // A lane with room takes the beats of an open segment in consecutive cycles until its descriptor
  // credits run short, after three or four beats when nothing else is sent. So a lane that gets a
  // segment of BURST_BEATS or more must hold its ready high for BURST_READY cycles in a row.
  localparam int  BURST_BEATS  = 32;
  localparam int  BURST_READY  = 3;

  // Data beats of a flow kept for the status order check, enough for a 16 KB record with resends.
  localparam int  DEPARTED_BEATS = 4096;

  // CLOCKS AND RESETS
  real  period_ns;
  real  fabric_ns;
  real  core_drive_ns;
  real  fabric_drive_ns;
  logic clk_core;
  logic clk_fabric;
  realtime core_rise;
  realtime fabric_rise;
  logic rst_core_n;
  logic rst_fabric_n;

  // DUT PORTS
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_bytes;
  logic [7:0]   in_flow;
  logic [31:0]  in_seq;
  logic [15:0]  in_len;
  logic [3:0]   in_lane_ready;
  logic         out_valid;
  logic         out_ready;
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
  logic         rsync_ready;
  logic [63:0]  rsync_data;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         ports_failed;

  assign hready = hreadyout;

  tlsrx dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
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
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata)
  );

  tlsrx_tb_ports u_ports (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_eop        (in_eop),
    .in_flow       (in_flow),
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
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .failed        (ports_failed)
  );

  // RUN SETTINGS
  string       test_name;
  string       cases_dir;
  int unsigned seed;
  int unsigned ingress_random;
  int unsigned idle_random;
  int unsigned egress_random;
  int unsigned host_random;
  int          out_ready_pct;
  int          rsync_ready_pct;
  int          timeout_cycles;
  bit          idle_fields;              // ingress fields random while in_valid is low
  int          named_flows [$];
  int          idle_flow;                // flow of the last COMMAND written

  // CASE STEPS
  int          step_kind [$];
  int unsigned step_a [$];
  int unsigned step_b [$];
  int          step_flags [$];
  int          step_bound [$];
  int          step_line [$];
  int          step_size [$];
  string       step_name [$];

  // SEGMENTS
  int          segment_flow [$];
  int unsigned segment_seq [$];
  int          segment_len [$];
  int          segment_first [$];
  int          segment_beats [$];
  logic [127:0] beat_store [$];

  // EXPECTED ITEMS
  int           item_kind [$];
  int           item_flow [$];
  int unsigned  item_seq [$];
  int           item_bytes [$];
  logic         item_sop [$];
  logic         item_eop [$];
  logic [15:0]  item_plain [$];
  logic [15:0]  item_dup [$];
  logic [127:0] item_data [$];
  logic [63:0]  item_record [$];
  int           item_length [$];
  int           item_code [$];
  int           item_line [$];

  // SECTIONS
  int section_first [$];
  int section_end [$];
  int section_reset [$];
  int section_beats [$];
  int section_beats_after_access [$];

  // LIVE EXPECTATIONS
  int  live_item [$];
  int  live_need [$];
  bit  live_done [$];
  int  live_lowest;
  int  data_queue [256][$];
  int  status_pending [256][$];
  int  resync_queue [256][$];
  int  data_registered [256];
  int  data_received [256];

  // INGRESS SHADOW
  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  seq;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
  } shadow_t;

  shadow_t shadow_queue [256][$];

  // INGRESS DRIVER STATE
  int  pushed_segment [$];
  bit  pushed_done [$];
  int  pushed_prefix;
  int  lane_queue [4][$];
  int  lane_segment [4];
  int  lane_beat [4];
  bit  lane_open [4];
  int  presented_lane;
  bit  ingress_enable;
  int  section_accepted;
  longint beats_accepted;

  // MONITOR STATE
  longint core_cycle;
  int     lane_ready_run [4];
  int     lane_ready_longest [4];
  int     lane_longest_segment [4];
  longint progress_cycle;
  longint grace_edge;
  bit     quiet;
  bit     monitor_enable;
  longint data_beats_seen;
  longint status_beats_seen;
  longint resync_seen;
  int unsigned departed_seq [256][$];
  int     departed_count [256][$];
  bit     measuring;
  longint measure_bytes;
  longint measure_start;
  string  figure_name;
  real    figure_floor;
  real    figure_ceiling;
  int     figure_count;
  string  figure_short;
  int     mark_start [$];
  int     mark_bound [$];
  string  mark_name [$];
  real    mark_floor [$];
  real    mark_ceiling [$];

  // HOST STATE
  bit     ahb_busy;
  bit     ahb_started;
  bit     inject_hold;
  bit     abort_section;
  bit     flow_valid [256];
  bit     flow_named [256];
  bit     flow_active [256];
  bit     flow_free [256];
  int unsigned flow_next_seq [256];
  int     failures;
  int     misses;

  // TAG FAILURE STATE
  typedef struct packed {
    logic [63:0] record;
    logic [15:0] length;
    logic [31:0] seq;
  } made_status_t;

  made_status_t made_status [256][$];
  bit          made_flow [256];
  logic [63:0] made_record [256];
  longint      made_total;
  longint      made_left;
  longint      tag_seen;                 // code 2 beats at the pins since the core reset
  bit          tag_sticky;
  bit          probe_hold;
  longint      probe_release;

  // FAILURE
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // A miss is listed and the run goes on, so that the checks behind it still run. The run fails at its end.
  function automatic void miss(input string message);
    misses++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
  endfunction

  // NAMES
  function automatic string answer_name(input bit error);
    string text;
    text = error ? "ERROR" : "OKAY";
    return text;
  endfunction

  function automatic string direction_name(input bit write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  function automatic string reset_name(input int kind);
    string text;
    text = (kind == RESET_CORE) ? "core" : (kind == RESET_FABRIC) ? "fabric" : "both";
    return text;
  endfunction

  // RANDOM NUMBERS
  // Each process draws from its own stream, so the order in which processes run at one time step changes nothing.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // PARSING HELPERS
  function automatic void split_words(input string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      // Space, tab, line feed and carriage return
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic logic [127:0] hex_value(input string word);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < word.len(); i++) begin
      byte character;
      character = word.getc(i);
      value = value << 4;
      if (character >= "0" && character <= "9") begin
        value[3:0] = 4'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        value[3:0] = 4'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        value[3:0] = 4'(character - "A" + 10);
      end
    end
    return value;
  endfunction

  function automatic int decimal_value(input string word);
    return word.atoi();
  endfunction

  // CASE FILE
  task automatic read_case(input string path);
    int    file;
    string line;
    string words[$];
    int    line_number;
    int    beats_left;
    int    section_items;
    bit    access_pending;
    int    current;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    line_number = 0;
    beats_left = 0;
    section_items = 0;
    access_pending = 1'b0;
    section_first.push_back(0);
    section_beats.push_back(0);
        section_beats_after_access.push_back(0);

    while ($fgets(line, file) > 0) begin
      string tag;
      line_number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      tag = words[0];
      if (tag.getc(0) == "#") begin
        continue;
      end

      if (beats_left > 0) begin
        if (tag != "D" || words.size() < 2) begin
          fail($sformatf("case line %0d: D line expected", line_number));
        end
        beat_store.push_back(hex_value(words[1]));
        beats_left--;
        continue;
      end

      if (tag == "P") begin
        // Ready percentages change where they stand in the file.
        if (words[1] == "out_ready_pct") begin
          add_step(STEP_PARAM, 1, decimal_value(words[2]), 0, line_number, section_items);
        end else if (words[1] == "rsync_ready_pct") begin
          add_step(STEP_PARAM, 2, decimal_value(words[2]), 0, line_number, section_items);
        end else if (words[1] == "timeout") begin
          timeout_cycles = decimal_value(words[2]);
        end else if (words[1] == "idle_fields") begin
          idle_fields = decimal_value(words[2]) != 0;
        end
      end else if (tag == "S") begin
        segment_flow.push_back(decimal_value(words[1]));
        segment_seq.push_back(hex_value(words[2]));
        segment_len.push_back(decimal_value(words[3]));
        segment_first.push_back(beat_store.size());
        segment_beats.push_back((decimal_value(words[3]) + 15) / 16);
        beats_left = (decimal_value(words[3]) + 15) / 16;
        flow_named[decimal_value(words[1])] = 1'b1;
        current = section_beats.size() - 1;
        section_beats[current] = section_beats[current] + beats_left;
        // The fabric reset in mid-traffic falls in the last run of segments that follows a host access.
        if (access_pending) begin
          section_beats_after_access[current] = 0;
          access_pending = 1'b0;
        end
        section_beats_after_access[current] = section_beats_after_access[current] + beats_left;
        add_step(STEP_SEGMENT, segment_flow.size() - 1, 0, 0, line_number, section_items);
      end else if (tag == "W" || tag == "W!" || tag == "WE" || tag == "WE!") begin
        logic [31:0] address;
        logic [31:0] value;
        address = hex_value(words[1]);
        value = hex_value(words[2]);
        if (address[11:0] == ADDR_COMMAND[11:0]) begin
          flow_named[value[7:0]] = 1'b1;
        end
        add_step(STEP_WRITE, address, value, (tag.getc(1) == "E" ? 1 : 0) | (tag.getc(tag.len() - 1) == "!" ? 2 : 0),
                 line_number, section_items);
        if (words.size() > 3) begin
          step_size[step_size.size() - 1] = decimal_value(words[3]);
        end
        access_pending = 1'b1;
      end else if (tag == "R" || tag == "R!") begin
        add_step(STEP_READ, hex_value(words[1]), 0, (tag == "R!") ? 2 : 0, line_number, section_items);
        step_name[step_name.size() - 1] = $sformatf("%s %s", words[2], words[3]);
        access_pending = 1'b1;
      end else if (tag == "RE" || tag == "RE!") begin
        add_step(STEP_READ, hex_value(words[1]), 0, 1 | ((tag == "RE!") ? 2 : 0), line_number, section_items);
        if (words.size() > 2) begin
          step_size[step_size.size() - 1] = decimal_value(words[2]);
        end
        access_pending = 1'b1;
      end else if (tag == "F") begin
        add_step(STEP_FENCE, 0, 0, 0, line_number, section_items);
      end else if (tag == "B") begin
        add_step(STEP_BARRIER, 0, 0, 0, line_number, section_items);
      end else if (tag == "C") begin
        add_step(STEP_WAIT, decimal_value(words[1]), 0, 0, line_number, section_items);
      end else if (tag == "M") begin
        add_step(STEP_MEASURE, decimal_value(words[1]), 0, 0, line_number, section_items);
      end else if (tag == "K") begin
        // An optional floor and ceiling follow the name, and the run fails when the figure comes out
        // below the floor or above the ceiling.
        add_step(STEP_NAME, 0, 0, 0, line_number, section_items);
        step_name[step_name.size() - 1] = words[1];
        for (int i = 2; i < words.size() && i < 4; i++) begin
          step_name[step_name.size() - 1] = {step_name[step_name.size() - 1], " ", words[i]};
        end
      end else if (tag == "X") begin
        add_item(ITEM_DATA, decimal_value(words[1]), line_number);
        item_seq[item_seq.size() - 1] = hex_value(words[2]);
        item_bytes[item_bytes.size() - 1] = decimal_value(words[3]);
        item_sop[item_sop.size() - 1] = decimal_value(words[4]) != 0;
        item_eop[item_eop.size() - 1] = decimal_value(words[5]) != 0;
        item_plain[item_plain.size() - 1] = hex_value(words[6]);
        item_dup[item_dup.size() - 1] = hex_value(words[7]);
        item_data[item_data.size() - 1] = hex_value(words[8]);
        add_step(STEP_EXPECT, item_kind.size() - 1, 0, 0, line_number, section_items);
        section_items++;
      end else if (tag == "T") begin
        add_item(ITEM_STATUS, decimal_value(words[1]), line_number);
        item_record[item_record.size() - 1] = hex_value(words[2]);
        item_length[item_length.size() - 1] = decimal_value(words[3]);
        item_code[item_code.size() - 1] = decimal_value(words[4]);
        item_seq[item_seq.size() - 1] = hex_value(words[5]);
        add_step(STEP_EXPECT, item_kind.size() - 1, 0, 0, line_number, section_items);
        section_items++;
      end else if (tag == "Q") begin
        add_item(ITEM_RESYNC, decimal_value(words[1]), line_number);
        item_seq[item_seq.size() - 1] = hex_value(words[2]);
        item_code[item_code.size() - 1] = decimal_value(words[3]);
        add_step(STEP_EXPECT, item_kind.size() - 1, 0, 0, line_number, section_items);
        section_items++;
      end else if (tag == "Z") begin
        int kind;
        kind = (words[1] == "core") ? RESET_CORE : (words[1] == "fabric") ? RESET_FABRIC : (words[1] == "both") ? RESET_BOTH : 0;
        if (kind == 0) begin
          fail($sformatf("case line %0d: unknown reset %s", line_number, words[1]));
        end
        add_step(STEP_RESET, kind, 0, 0, line_number, section_items);
        section_end.push_back(step_kind.size() - 1);
        section_reset.push_back(kind);
        section_first.push_back(step_kind.size());
        section_beats.push_back(0);
                section_beats_after_access.push_back(0);
        section_items = 0;
        access_pending = 1'b0;
      end else if (tag == "E") begin
        add_step(STEP_END, 0, 0, 0, line_number, section_items);
        break;
      end else begin
        fail($sformatf("case line %0d: unknown line %s", line_number, tag));
      end
    end
    $fclose(file);

    if (beats_left != 0) begin
      fail("case file ends inside a segment");
    end
    if (step_kind.size() == 0 || step_kind[step_kind.size() - 1] != STEP_END) begin
      fail("case file has no E line");
    end
    section_end.push_back(step_kind.size() - 1);
    section_reset.push_back(0);
    for (int flow = 0; flow < 256; flow++) begin
      if (flow_named[flow]) begin
        named_flows.push_back(flow);
      end
    end
  endtask

  function automatic void add_step(input int kind, input int unsigned a, input int unsigned b, input int flags,
                                   input int line_number, input int bound);
    step_kind.push_back(kind);
    step_a.push_back(a);
    step_b.push_back(b);
    step_flags.push_back(flags);
    step_line.push_back(line_number);
    step_size.push_back(2);
    step_bound.push_back(bound);
    step_name.push_back("");
  endfunction

  function automatic void add_item(input int kind, input int flow, input int line_number);
    item_kind.push_back(kind);
    item_flow.push_back(flow);
    item_seq.push_back(0);
    item_bytes.push_back(0);
    item_sop.push_back(1'b0);
    item_eop.push_back(1'b0);
    item_plain.push_back('0);
    item_dup.push_back('0);
    item_data.push_back('0);
    item_record.push_back('0);
    item_length.push_back(0);
    item_code.push_back(0);
    item_line.push_back(line_number);
  endfunction

  // EXPECTATIONS
  function automatic bit beat_holds(input int item, input int unsigned byte_seq);
    int unsigned offset;
    int count;
    offset = byte_seq - item_seq[item];
    count = (item_bytes[item] == 0) ? 16 : item_bytes[item];
    return offset < count && !item_dup[item][offset];
  endfunction

  // Items of a section are made live in file order, and each status learns which data beat of its flow must leave first.
  task automatic register_section(input int section, output int base);
    int first_live;
    base = live_item.size();
    first_live = base;
    for (int step = section_first[section]; step < section_end[section]; step++) begin
      int item;
      int flow;
      if (step_kind[step] != STEP_EXPECT) begin
        continue;
      end
      item = step_a[step];
      flow = item_flow[item];
      live_item.push_back(item);
      live_done.push_back(1'b0);
      live_need.push_back(0);
      if (item_kind[item] == ITEM_DATA) begin
        data_registered[flow]++;
        live_need[live_need.size() - 1] = data_registered[flow];
        data_queue[flow].push_back(live_item.size() - 1);
      end else if (item_kind[item] == ITEM_RESYNC) begin
        resync_queue[flow].push_back(live_item.size() - 1);
      end else begin
        status_pending[flow].push_back(live_item.size() - 1);
      end
    end

    for (int live = first_live; live < live_item.size(); live++) begin
      int item;
      int unsigned last_byte;
      item = live_item[live];
      if (item_kind[item] != ITEM_STATUS || item_code[item] == 3) begin
        continue;
      end
      last_byte = item_seq[item] + 5 + item_length[item] - 1;
      for (int other = first_live; other < live_item.size(); other++) begin
        int candidate;
        candidate = live_item[other];
        if (item_kind[candidate] == ITEM_DATA && item_flow[candidate] == item_flow[item] && beat_holds(candidate, last_byte)) begin
          live_need[live] = live_need[other];
          break;
        end
      end
    end
  endtask

  function automatic void mark_done(input int live);
    live_done[live] = 1'b1;
    while (live_lowest < live_done.size() && live_done[live_lowest]) begin
      live_lowest++;
    end
  endfunction

  function automatic void drop_expectations();
    for (int live = live_lowest; live < live_done.size(); live++) begin
      live_done[live] = 1'b1;
    end
    live_lowest = live_done.size();
    for (int flow = 0; flow < 256; flow++) begin
      data_queue[flow].delete();
      status_pending[flow].delete();
      resync_queue[flow].delete();
      shadow_queue[flow].delete();
      data_received[flow] = data_registered[flow];
    end
  endfunction

  // CLOCK GENERATION
  // Half periods are whole picoseconds, so the period is exact at the 1 ps precision.
  initial begin
    int total_ps;
    clk_core = 1'b0;
    wait (period_ns > 0.0);
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((total_ps / 2) / 1000.0);
      core_rise = $realtime;
      clk_core = 1'b1;
      #((total_ps - total_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    int total_ps;
    clk_fabric = 1'b0;
    wait (fabric_ns > 0.0);
    total_ps = $rtoi(fabric_ns * 1000.0 + 0.5);
    #(0.31);
    forever begin
      #((total_ps / 2) / 1000.0);
      fabric_rise = $realtime;
      clk_fabric = 1'b1;
      #((total_ps - total_ps / 2) / 1000.0);
      clk_fabric = 1'b0;
    end
  end

  // INGRESS DRIVER
  function automatic void drive_beat(input int lane);
    int segment;
    int beat;
    int last;
    int remainder;
    segment = pushed_segment[lane_segment[lane]];
    beat = lane_beat[lane];
    last = segment_beats[segment] - 1;
    remainder = segment_len[segment] % 16;
    in_valid = 1'b1;
    in_data = beat_store[segment_first[segment] + beat];
    in_sop = beat == 0;
    in_eop = beat == last;
    in_bytes = (beat == last) ? 4'(remainder) : 4'd0;
    in_flow = 8'(segment_flow[segment]);
    // Sideband that only counts with in_sop carries noise on other beats.
    if (beat == 0) begin
      in_seq = segment_seq[segment];
      in_len = 16'(segment_len[segment]);
    end else begin
      in_seq = next_random(ingress_random);
      in_len = 16'(next_random(ingress_random));
    end
  endfunction

  function automatic void accept_beat();
    int lane;
    int segment;
    int beat;
    shadow_t entry;
    lane = presented_lane;
    segment = pushed_segment[lane_segment[lane]];
    beat = lane_beat[lane];
    entry.data = in_data;
    entry.seq = segment_seq[segment] + 16 * beat;
    entry.sop = in_sop;
    entry.eop = in_eop;
    entry.bytes = in_bytes;
    shadow_queue[segment_flow[segment]].push_back(entry);
    lane_beat[lane]++;
    if (in_eop) begin
      lane_open[lane] = 1'b0;
      segment_finished(lane_segment[lane]);
    end
    presented_lane = -1;
    section_accepted++;
    beats_accepted++;
    progress_cycle = core_cycle;
    quiet = 1'b0;
  endfunction

  function automatic void choose_beat();
    int candidates[$];
    if (presented_lane >= 0 && (!ingress_enable || in_lane_ready[presented_lane] !== 1'b1)) begin
      presented_lane = -1;
    end
    if (presented_lane < 0 && ingress_enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ((lane_open[lane] || lane_queue[lane].size() > 0) && in_lane_ready[lane] === 1'b1) begin
          candidates.push_back(lane);
        end
      end
      if (candidates.size() > 0) begin
        int lane;
        lane = candidates[next_random(ingress_random) % candidates.size()];
        if (!lane_open[lane]) begin
          lane_segment[lane] = lane_queue[lane].pop_front();
          lane_beat[lane] = 0;
          lane_open[lane] = 1'b1;
        end
        presented_lane = lane;
        drive_beat(lane);
      end
    end
    if (presented_lane < 0) begin
      in_valid = 1'b0;
      if (idle_fields) begin
        drive_idle_fields();
      end
    end
  endfunction

  // Half the idle beats name the flow of the last command, and a quarter another flow of the case,
  // so that they meet valid contexts.
  function automatic void drive_idle_fields();
    for (int word = 0; word < 4; word++) begin
      in_data[32 * word +: 32] = next_random(idle_random);
    end
    in_sop = next_random(idle_random) % 2;
    in_eop = next_random(idle_random) % 2;
    in_bytes = 4'(next_random(idle_random));
    in_flow = 8'(next_random(idle_random));
    if (next_random(idle_random) % 2 == 0) begin
      in_flow = 8'(idle_flow);
    end else if (named_flows.size() > 0 && next_random(idle_random) % 2 == 0) begin
      in_flow = 8'(named_flows[next_random(idle_random) % named_flows.size()]);
    end
    in_seq = next_random(idle_random);
    in_len = 16'(next_random(idle_random));
  endfunction

  function automatic void segment_finished(input int ordinal);
    pushed_done[ordinal] = 1'b1;
    while (pushed_prefix < pushed_done.size() && pushed_done[pushed_prefix]) begin
      pushed_prefix++;
    end
  endfunction

  function automatic void push_segment(input int segment);
    flow_active[segment_flow[segment]] = 1'b1;
    flow_next_seq[segment_flow[segment]] = segment_seq[segment] + segment_len[segment];
    pushed_segment.push_back(segment);
    pushed_done.push_back(1'b0);
    lane_queue[segment_flow[segment] % 4].push_back(pushed_segment.size() - 1);
  endfunction

  function automatic void flush_ingress();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_open[lane] = 1'b0;
    end
    for (int ordinal = pushed_prefix; ordinal < pushed_done.size(); ordinal++) begin
      pushed_done[ordinal] = 1'b1;
    end
    pushed_prefix = pushed_done.size();
    presented_lane = -1;
    in_valid = 1'b0;
  endfunction

  // Throughput marks take effect once every segment queued ahead of them has been accepted.
  function automatic void apply_marks();
    while (mark_start.size() > 0 && pushed_prefix >= mark_bound[0]) begin
      int    start;
      string name;
      real   floor;
      real   ceiling;
      start = mark_start.pop_front();
      name = mark_name.pop_front();
      floor = mark_floor.pop_front();
      ceiling = mark_ceiling.pop_front();
      void'(mark_bound.pop_front());
      if (start != 0) begin
        measuring = 1'b1;
        measure_bytes = 0;
        measure_start = core_cycle;
      end else if (measuring) begin
        real figure;
        measuring = 1'b0;
        figure = (measure_bytes * 8.0) / ((core_cycle > measure_start) ? (core_cycle - measure_start) : 1);
        if (name == "") begin
          name = $sformatf("window%0d", figure_count);
        end
        $display("FIGURE %s %0.2f", name, figure);
        $display("BENCH INFO window %s: %0d bytes in %0d core cycles", name, measure_bytes, core_cycle - measure_start);
        if (figure < floor) begin
          figure_short = $sformatf("FIGURE %s %0.2f is below its floor %0.2f", name, figure, floor);
        end
        if (ceiling > 0.0 && figure > ceiling) begin
          figure_short = $sformatf("FIGURE %s %0.2f is above its ceiling %0.2f", name, figure, ceiling);
        end
        figure_count++;
      end
    end
  endfunction

  function automatic bit ingress_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_open[lane] || lane_queue[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return presented_lane < 0;
  endfunction

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk_core);
      if (ingress_enable && presented_lane >= 0 && in_valid === 1'b1 && in_ready === 1'b1) begin
        accept_beat();
      end
      #(core_drive_ns);
      choose_beat();
    end
  end

  // EGRESS MONITOR
  function automatic string beat_text(input logic [7:0] flow, input logic [31:0] seq, input logic [3:0] bytes,
                                      input logic sop, input logic eop, input logic [15:0] plain,
                                      input logic [15:0] dup, input logic [127:0] data);
    return $sformatf("flow %0d seq %h bytes %0d sop %0d eop %0d plain %h dup %h data %h", flow, seq, bytes, sop, eop, plain, dup, data);
  endfunction

  task automatic check_data_beat();
    int flow;
    int count;
    int live;
    int item;
    shadow_t entry;
    logic [15:0] valid_mask;
    string got;

    flow = out_flow;
    count = (out_eop && out_bytes != 0) ? int'(out_bytes) : 16;
    valid_mask = '0;
    for (int i = 0; i < count; i++) begin
      valid_mask[i] = 1'b1;
    end
    got = beat_text(out_flow, out_seq, out_bytes, out_sop, out_eop, out_plain, out_dup, out_data);

    // Framing against the ingress
    if (shadow_queue[flow].size() == 0) begin
      fail($sformatf("data beat with no ingress beat left to match: %s", got));
    end
    entry = shadow_queue[flow].pop_front();
    if (entry.sop !== out_sop || entry.eop !== out_eop || entry.bytes !== out_bytes || entry.seq !== out_seq) begin
      fail($sformatf("data beat framing differs from its ingress beat (seq %h sop %0d eop %0d bytes %0d): %s",
                     entry.seq, entry.sop, entry.eop, entry.bytes, got));
    end
    for (int i = 0; i < count; i++) begin
      if (!out_plain[i] && out_data[127 - 8 * i -: 8] !== entry.data[127 - 8 * i -: 8]) begin
        fail($sformatf("byte %0d not plaintext but changed (ingress %h): %s", i, entry.data, got));
      end
    end

    // Expected beat in flow order
    if (flow_free[flow]) begin
      data_beats_seen++;
      return;
    end
    if (data_queue[flow].size() == 0) begin
      fail($sformatf("unexpected data beat: %s", got));
    end
    live = data_queue[flow].pop_front();
    item = live_item[live];
    begin
      bit same;
      same = out_seq == item_seq[item] && out_bytes == 4'(item_bytes[item]) && out_sop == item_sop[item] &&
             out_eop == item_eop[item] && (out_plain & valid_mask) == (item_plain[item] & valid_mask) &&
             (out_dup & valid_mask) == (item_dup[item] & valid_mask);
      for (int i = 0; i < count; i++) begin
        if (out_data[127 - 8 * i -: 8] !== item_data[item][127 - 8 * i -: 8]) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        logic [127:0] difference;
        difference = out_data ^ item_data[item];
        fail($sformatf("data beat %0d of flow %0d differs (case line %0d)\n  expected %s\n  got      %s\n  data xor %h",
                       data_received[flow], flow, item_line[item],
                       beat_text(8'(flow), item_seq[item], 4'(item_bytes[item]), item_sop[item], item_eop[item],
                                 item_plain[item], item_dup[item], item_data[item]), got, difference));
      end
    end
    data_received[flow]++;
    mark_done(live);
    data_beats_seen++;
    if (measuring) begin
      measure_bytes += count;
    end
  endtask

  task automatic check_status_beat();
    int flow;
    int found;
    logic [63:0] record;
    logic [15:0] length;
    logic [7:0]  code;
    string got;

    flow = out_flow;
    record = out_data[127:64];
    length = out_data[63:48];
    code = out_data[7:0];
    got = $sformatf("flow %0d record %h length %0d code %0d record_seq %h", flow, record, length, code, out_seq);
    if (flow_free[flow]) begin
      if (made_flow[flow]) begin
        check_made_status(got);
      end
      status_beats_seen++;
      return;
    end
    if (out_data[47:8] !== '0) begin
      fail($sformatf("status beat reserved bits %h not zero: %s", out_data[47:8], got));
    end
    if (out_sop !== 1'b0 || out_eop !== 1'b0 || out_bytes !== 4'd0) begin
      fail($sformatf("status beat framing sop %b eop %b bytes %0d not zero: %s", out_sop, out_eop, out_bytes, got));
    end
    found = -1;
    for (int i = 0; i < status_pending[flow].size(); i++) begin
      int item;
      item = live_item[status_pending[flow][i]];
      if (item_record[item] == record && item_length[item] == int'(length) && item_code[item] == int'(code) &&
          item_seq[item] == out_seq) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      string pending;
      pending = "";
      for (int i = 0; i < status_pending[flow].size() && i < 4; i++) begin
        int item;
        item = live_item[status_pending[flow][i]];
        pending = {pending, $sformatf("\n  pending record %h length %0d code %0d record_seq %h (case line %0d)",
                                      item_record[item], item_length[item], item_code[item], item_seq[item], item_line[item])};
      end
      fail($sformatf("unexpected status beat: %s%s", got, pending));
    end
    begin
      int live;
      live = status_pending[flow][found];
      if (data_received[flow] < live_need[live]) begin
        fail($sformatf("status beat before the data beat holding the record's last byte (%0d of %0d data beats out): %s",
                       data_received[flow], live_need[live], got));
      end
      status_pending[flow].delete(found);
      mark_done(live);
    end
    status_beats_seen++;
  endtask

  // STATUS ORDER
  // Every byte of a verdict's record must have left in a data beat of its flow before the status beat. A byte
  // marked duplicate left earlier in its first copy, so every beat counts.
  function automatic void note_departure();
    int flow;
    flow = out_flow;
    departed_seq[flow].push_back(out_seq);
    departed_count[flow].push_back((out_eop && out_bytes != 0) ? int'(out_bytes) : 16);
    if (departed_seq[flow].size() > DEPARTED_BEATS) begin
      void'(departed_seq[flow].pop_front());
      void'(departed_count[flow].pop_front());
    end
  endfunction

  task automatic check_status_order();
    int flow;
    int record_bytes;
    int seen;
    int unsigned record_seq;
    bit covered [];

    flow = out_flow;
    if (out_data[7:0] === 8'd3) begin
      return;
    end
    record_seq = out_seq;
    record_bytes = 5 + int'(out_data[63:48]);
    covered = new[record_bytes];
    seen = 0;
    for (int k = departed_seq[flow].size() - 1; k >= 0 && seen < record_bytes; k--) begin
      for (int i = 0; i < departed_count[flow][k]; i++) begin
        int unsigned position;
        position = departed_seq[flow][k] + i - record_seq;
        if (position < record_bytes && !covered[position]) begin
          covered[position] = 1'b1;
          seen++;
        end
      end
    end
    if (seen < record_bytes) begin
      fail($sformatf("status beat of flow %0d (record %h, record_seq %h, code %0d) before the data beats with all its bytes: %0d of %0d bytes out",
                     flow, out_data[127:64], out_seq, out_data[7:0], seen, record_bytes));
    end
  endtask

  task automatic check_resync();
    int flow;
    int live;
    int item;
    string got;
    flow = rsync_data[63:56];
    got = $sformatf("flow %0d seq %h reason %0d low %h", flow, rsync_data[55:24], rsync_data[23:16], rsync_data[15:0]);
    if (rsync_data[15:0] !== 16'd0) begin
      fail($sformatf("resync request low bits not zero: %s", got));
    end
    if (flow_free[flow]) begin
      resync_seen++;
      return;
    end
    if (resync_queue[flow].size() == 0) begin
      fail($sformatf("unexpected resync request: %s", got));
    end
    live = resync_queue[flow].pop_front();
    item = live_item[live];
    if (rsync_data[55:24] !== item_seq[item] || int'(rsync_data[23:16]) != item_code[item]) begin
      fail($sformatf("resync request differs (case line %0d): expected seq %h reason %0d, got %s",
                     item_line[item], item_seq[item], item_code[item], got));
    end
    mark_done(live);
    resync_seen++;
  endtask

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (monitor_enable && core_cycle > grace_edge) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          progress_cycle = core_cycle;
          if (out_status === 1'b1 && out_data[7:0] === 8'(CODE_TAG_WRONG)) begin
            tag_seen++;
            tag_sticky = 1'b1;
          end
          if (quiet) begin
            fail($sformatf("beat of flow %0d left after a core reset before traffic resumed", out_flow));
          end else if (out_status === 1'b1) begin
            check_status_order();
            check_status_beat();
          end else begin
            note_departure();
            check_data_beat();
          end
        end
        if (rsync_valid === 1'b1 && rsync_ready === 1'b1) begin
          progress_cycle = core_cycle;
          if (quiet) begin
            fail("resync request after a core reset before traffic resumed");
          end
          check_resync();
        end
      end

      // Ready runs inside segments
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_open[lane] && in_lane_ready[lane] === 1'b1
            && segment_beats[pushed_segment[lane_segment[lane]]] - lane_beat[lane] >= 4) begin
          lane_ready_run[lane]++;
        end else begin
          lane_ready_run[lane] = 0;
        end
        if (lane_ready_run[lane] > lane_ready_longest[lane]) begin
          lane_ready_longest[lane] = lane_ready_run[lane];
        end
        if (lane_open[lane] && segment_beats[pushed_segment[lane_segment[lane]]] > lane_longest_segment[lane]) begin
          lane_longest_segment[lane] = segment_beats[pushed_segment[lane_segment[lane]]];
        end
      end

      apply_marks();
      if (figure_short != "") begin
        fail(figure_short);
      end
      if (timeout_cycles > 0 && core_cycle > timeout_cycles) begin
        fail($sformatf("watchdog: %0d core cycles", core_cycle));
      end
      #(core_drive_ns);
      out_ready = (next_random(egress_random) % 100) < out_ready_pct;
      rsync_ready = (next_random(egress_random) % 100) < rsync_ready_pct;
      // A status beat at the head waits for its release cycle.
      if (probe_hold) begin
        out_ready = core_cycle + 1 == probe_release || !(out_valid === 1'b1 && out_status === 1'b1);
      end
    end
  end

  // WAITING
  task automatic stall_report(input string what);
    string text;
    text = $sformatf("stall in %s: in_ready %b in_lane_ready %b out_valid %b presented lane %0d", what, in_ready,
                     in_lane_ready, out_valid, presented_lane);
    for (int lane = 0; lane < 4; lane++) begin
      text = {text, $sformatf("\n  lane %0d open %0d queued %0d", lane, lane_open[lane], lane_queue[lane].size())};
    end
    if (live_lowest < live_item.size()) begin
      int item;
      item = live_item[live_lowest];
      text = {text, $sformatf("\n  first missing item: case line %0d flow %0d", item_line[item], item_flow[item])};
    end
    fail(text);
  endtask

  task automatic fence();
    progress_cycle = core_cycle;
    while (!ingress_idle() && !abort_section) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > STALL_CYCLES) begin
        stall_report("fence");
      end
    end
  endtask

  task automatic wait_items(input int bound);
    progress_cycle = core_cycle;
    while (live_lowest < bound && !abort_section) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > STALL_CYCLES) begin
        stall_report("barrier");
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    for (int i = 0; i < cycles && !abort_section; i++) begin
      @(posedge clk_core);
    end
  endtask

  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] value, input logic [2:0] size,
                              input logic [2:0] burst, input bit select, output logic [31:0] read_value,
                              output bit error, output int cycles);
    int guard;
    bit first_error;
    ahb_busy = 1'b1;
    @(posedge clk_fabric);
    #(fabric_drive_ns);
    ahb_started = 1'b1;
    hsel = select;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = burst;
    // The slave ignores hprot, so it varies.
    hprot = 4'(next_random(host_random));
    cycles = 0;

    // Address phase
    guard = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
      guard++;
      if (guard > AHB_GUARD) begin
        fail($sformatf("AHB bus hang: hready low in the address phase of %h", address));
      end
    end while (hready !== 1'b1);
    #(fabric_drive_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hwdata = write ? value : '0;

    // Data phase
    first_error = 1'b0;
    guard = 0;
    forever begin
      @(posedge clk_fabric);
      cycles++;
      guard++;
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !first_error && rst_fabric_n === 1'b1) begin
          fail($sformatf("AHB error response to %h without its first cycle", address));
        end
        error = hresp === 1'b1;
        read_value = hrdata;
        break;
      end
      first_error = hresp === 1'b1;
      if (guard > AHB_GUARD) begin
        fail($sformatf("AHB bus hang: no response to %s of %h", direction_name(write), address));
      end
    end
    ahb_started = 1'b0;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    int cycles;
    ahb_transfer(1'b1, address, value, 3'b010, 3'b000, 1'b1, unused, error, cycles);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] value, output bit error);
    int cycles;
    ahb_transfer(1'b0, address, '0, 3'b010, 3'b000, 1'b1, value, error, cycles);
  endtask

  // Two transfers back to back, the address phase of the second in the data phase of the first, as a master does.
  // The first transfer's data phase length comes back in cycles.
  task automatic ahb_pair(input bit first_write, input logic [31:0] first_address, input logic [31:0] value,
                          input logic [31:0] second_address, output bit first_error, output logic [31:0] first_value,
                          output int cycles, output bit second_error, output logic [31:0] second_value);
    int guard;
    ahb_busy = 1'b1;
    @(posedge clk_fabric);
    #(fabric_drive_ns);
    ahb_started = 1'b1;
    hsel = 1'b1;
    haddr = first_address;
    htrans = 2'b10;
    hwrite = first_write;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'(next_random(host_random));

    // First address phase
    guard = 0;
    do begin
      @(posedge clk_fabric);
      guard++;
      if (guard > AHB_GUARD) begin
        fail($sformatf("AHB bus hang: hready low in the address phase of %h", first_address));
      end
    end while (hready !== 1'b1);
    #(fabric_drive_ns);
    haddr = second_address;
    hwrite = 1'b0;
    hwdata = first_write ? value : '0;

    // First data phase and second address phase, which ends with it
    cycles = 0;
    forever begin
      @(posedge clk_fabric);
      cycles++;
      if (hreadyout === 1'b1) begin
        first_error = hresp === 1'b1;
        first_value = hrdata;
        break;
      end
      if (cycles > AHB_GUARD) begin
        fail($sformatf("AHB bus hang: no response to the %s of %h", direction_name(first_write), first_address));
      end
    end
    #(fabric_drive_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwdata = '0;

    // Second data phase
    guard = 0;
    forever begin
      @(posedge clk_fabric);
      guard++;
      if (hreadyout === 1'b1) begin
        second_error = hresp === 1'b1;
        second_value = hrdata;
        break;
      end
      if (guard > AHB_GUARD) begin
        fail($sformatf("AHB bus hang: no response to the read of %h", second_address));
      end
    end
    ahb_started = 1'b0;
    ahb_busy = 1'b0;
  endtask

  // A write whose data phase carries the address phase of a read.
  task automatic ahb_write_read(input logic [31:0] write_address, input logic [31:0] value,
                                input logic [31:0] read_address, output bit write_error, output bit read_error,
                                output logic [31:0] read_value);
    logic [31:0] unused;
    int cycles;
    ahb_pair(1'b1, write_address, value, read_address, write_error, unused, cycles, read_error, read_value);
  endtask

  task automatic expect_write_read(input logic [31:0] write_address, input logic [31:0] value,
                                   input logic [31:0] read_address, input logic [31:0] expected, input logic [31:0] mask,
                                   input string where);
    bit write_error;
    bit read_error;
    logic [31:0] got;
    ahb_write_read(write_address, value, read_address, write_error, read_error, got);
    if (write_error || read_error) begin
      fail($sformatf("%s: write of %h to %h got %s, read of %h right behind it got %s", where, value, write_address,
                     answer_name(write_error), read_address, answer_name(read_error)));
    end
    if ((got & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of %h right behind the write gave %h, expected %h under mask %h", where, read_address,
                     got, expected, mask));
    end
  endtask

  task automatic expect_write(input logic [31:0] address, input logic [31:0] value, input bit want_error, input string where);
    bit error;
    ahb_write(address, value, error);
    if (error != want_error) begin
      fail($sformatf("%s: write of %h to %h got %s, expected %s", where, value, address, answer_name(error),
                     answer_name(want_error)));
    end
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input bit want_error, input string where);
    bit error;
    logic [31:0] got;
    ahb_read(address, got, error);
    if (error != want_error) begin
      fail($sformatf("%s: read of %h got %s, expected %s", where, address, answer_name(error),
                     answer_name(want_error)));
    end
    if (!want_error && (got & mask) !== (value & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", where, address, got, value, mask));
    end
  endtask

  task automatic wait_core_side_up(input string where);
    bit error;
    logic [31:0] value;
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(ADDR_CORE_RESET, value, error);
      if (error) begin
        fail($sformatf("%s: CORE_RESET read got ERROR", where));
      end
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: CORE_RESET still 1 after 64 reads", where));
  endtask

  function automatic int pick_flow(input bit valid, input int avoid);
    for (int flow = 255; flow >= 0; flow--) begin
      if (flow_valid[flow] == valid && flow != avoid) begin
        return flow;
      end
    end
    return -1;
  endfunction

  // CASE ACCESSES
  task automatic case_access(input int step);
    bit error;
    bit want_error;
    logic [31:0] value;
    int cycles;
    string where;
    string words[$];
    want_error = step_flags[step][0];
    where = $sformatf("case line %0d", step_line[step]);
    while (inject_hold || ahb_busy) begin
      @(posedge clk_fabric);
    end
    if (abort_section) begin
      return;
    end
    if (step_kind[step] == STEP_WRITE) begin
      if (step_a[step][11:0] == ADDR_COMMAND[11:0]) begin
        idle_flow = int'(step_b[step][7:0]);
      end
      ahb_transfer(1'b1, step_a[step], step_b[step], 3'(step_size[step]), 3'b000, 1'b1, value, error, cycles);
      if (error != want_error) begin
        fail($sformatf("%s: write of %h to %h got %s", where, step_b[step], step_a[step], answer_name(error)));
      end
      if (!error && step_a[step][11:0] == ADDR_COMMAND[11:0] && step_b[step][11:8] == 4'(OP_SET_KEY)) begin
        flow_valid[step_b[step][7:0]] = 1'b1;
      end
    end else begin
      ahb_transfer(1'b0, step_a[step], '0, 3'(step_size[step]), 3'b000, 1'b1, value, error, cycles);
      if (error != want_error) begin
        fail($sformatf("%s: read of %h got %s", where, step_a[step], answer_name(error)));
      end
      if (!want_error) begin
        logic [31:0] expected;
        logic [31:0] mask;
        split_words(step_name[step], words);
        expected = hex_value(words[0]);
        mask = hex_value(words[1]);
        if ((value & mask) !== (expected & mask)) begin
          fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", where, step_a[step], value, expected, mask));
        end
      end
    end
  endtask

  // RESETS
  // A reset pin never moves within 30 ps of a rising edge of either clock, so no edge races it.
  task automatic avoid_edges();
    forever begin
      realtime now;
      now = $realtime;
      if (now - core_rise > 0.03 && core_rise + period_ns - now > 0.03 &&
          now - fabric_rise > 0.03 && fabric_rise + fabric_ns - now > 0.03) begin
        return;
      end
      #(0.04);
    end
  endtask

  // Pins are asserted between clock edges, at a phase that moves from one reset to the next. With a
  // fabric lag, a both reset releases the core pin first and the fabric pin that much later.
  task automatic assert_reset(input int kind, input real length_ns, input real fabric_lag_ns = 0.0);
    avoid_edges();
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      ingress_enable = 1'b0;
      flush_ingress();
      drop_expectations();
      quiet = 1'b1;
      grace_edge = core_cycle + 1;
      for (int flow = 0; flow < 256; flow++) begin
        flow_valid[flow] = 1'b0;
        flow_active[flow] = 1'b0;
        flow_free[flow] = 1'b0;
        made_flow[flow] = 1'b0;
        made_status[flow].delete();
      end
      tag_seen = 0;
      tag_sticky = 1'b0;
      rst_core_n = 1'b0;
    end
    if (kind == RESET_FABRIC || kind == RESET_BOTH) begin
      rst_fabric_n = 1'b0;
    end
    #(length_ns);
    avoid_edges();
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      rst_core_n = 1'b1;
    end
    if (kind == RESET_BOTH && fabric_lag_ns > 0.0) begin
      #(fabric_lag_ns);
      avoid_edges();
    end
    if (kind == RESET_FABRIC || kind == RESET_BOTH) begin
      rst_fabric_n = 1'b1;
    end
  endtask

  task automatic settle_phase();
    @(posedge clk_core);
    #(0.05 + (next_random(host_random) % 800) / 1000.0 * period_ns);
  endtask

  // Reset of a case Z line. The checks around it only read registers, so the state that the case expects after the
  // reset is untouched. The first access after the release starts in the first fabric cycle.
  task automatic reset_with_checks(input int kind, input real length_ns, input string where);
    settle_phase();
    assert_reset(kind, length_ns);
    after_reset_checks(kind, where);
  endtask

  // After a fabric reset the first access is a write, since a transfer that the slave drops while it is still in
  // reset shows only there. The staging register goes back to its cleared value afterwards.
  task automatic after_reset_checks(input int kind, input string where);
    bit error;
    logic [31:0] value;
    if (kind == RESET_FABRIC || kind == RESET_BOTH) begin
      expect_write(ADDR_ARG_SEQ, 32'h5EC0_A55A, 1'b0, {where, ": ARG_SEQ write in the first cycle after the release"});
      expect_read(ADDR_ARG_SEQ, 32'h5EC0_A55A, 32'hFFFF_FFFF, 1'b0, {where, ": ARG_SEQ written in the first cycle"});
      expect_write(ADDR_ARG_SEQ, 32'h0, 1'b0, {where, ": ARG_SEQ cleared again"});
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, {where, ": ID"});
    end
    if (kind == RESET_FABRIC) begin
      expect_read(ADDR_STATUS, 32'h0, 32'h0, 1'b0, {where, ": STATUS after the fabric reset"});
    end else begin
      // A core-side read right after the release may still meet the core side in reset.
      ahb_read(ADDR_STATUS, value, error);
      wait_core_side_up(where);
      expect_read(ADDR_STATUS, 32'h0, 32'h0, 1'b0, {where, ": STATUS once the core side is up"});
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, {where, ": ID"});
    end
    ingress_enable = 1'b1;
  endtask

  // MID-TRAFFIC RESETS
  // The fabric reset falls into the case's own traffic, which the core side must carry on unchanged, so every
  // expectation still holds.
  task automatic inject_fabric_reset(input int section);
    int target;
    string where;
    where = "fabric reset in mid-traffic";
    target = section_beats[section] - section_beats_after_access[section] / 2;
    if (section_beats_after_access[section] < 2) begin
      fail($sformatf("%s: the section before the first reset has no traffic after its host accesses", where));
    end
    while (section_accepted < target) begin
      @(posedge clk_core);
    end
    $display("BENCH INFO %s after %0d of %0d beats of the section", where, section_accepted, section_beats[section]);
    inject_hold = 1'b1;
    while (ahb_busy) begin
      @(posedge clk_fabric);
    end
    settle_phase();
    assert_reset(RESET_FABRIC, RESET_MIN_NS);
    after_reset_checks(RESET_FABRIC, where);
    inject_hold = 1'b0;
  endtask

  // The core reset stands in for a case Z line. Records that the bench makes up keep the lanes decrypting when the
  // reset hits. Only host reads are made, so the section after it sees the state that the case expects.
  task automatic inject_core_reset(input string where);
    int flows[$];
    int total;
    int target;
    int start;
    for (int flow = 0; flow < 256; flow++) begin
      if (flow_active[flow]) begin
        flows.push_back(flow);
      end
    end
    if (flows.size() == 0) begin
      fail($sformatf("%s: no flow carried traffic before the reset", where));
    end
    total = 0;
    for (int round = 0; round < 4; round++) begin
      foreach (flows[i]) begin
        total += bench_record(flows[i], 1'b1);
      end
    end
    target = total * (30 + next_random(host_random) % 40) / 100;
    start = beats_accepted;
    while (beats_accepted - start < target) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > STALL_CYCLES) begin
        stall_report(where);
      end
    end
    $display("BENCH INFO %s after %0d of %0d beats of made-up records on %0d flows", where, beats_accepted - start, total,
             flows.size());
    settle_phase();
    assert_reset(RESET_CORE, RESET_MIN_NS);
    after_reset_checks(RESET_CORE, where);
  endtask

  // A record with a plausible header and made-up ciphertext, cut into segments, whose output goes unchecked.
  function automatic int bench_record(input int flow, input bit free);
    int length;
    int sent;
    int beats;
    length = 300 + next_random(host_random) % 1500;
    sent = 0;
    beats = 0;
    while (sent < length + 5) begin
      int size;
      byte bytes[$];
      size = 64 + next_random(host_random) % 400;
      if (size > length + 5 - sent) begin
        size = length + 5 - sent;
      end
      for (int i = 0; i < size; i++) begin
        int position;
        position = sent + i;
        case (position)
          0: bytes.push_back(8'd23);
          1: bytes.push_back(8'h03);
          2: bytes.push_back(8'h03);
          3: bytes.push_back(8'(length >> 8));
          4: bytes.push_back(8'(length));
          default: bytes.push_back(8'(next_random(host_random)));
        endcase
      end
      beats += add_segment(flow, flow_next_seq[flow], bytes, free);
      sent += size;
    end
    return beats;
  endfunction

  // Appends a segment made by the bench and queues it. A free flow's output is checked for framing only.
  function automatic int add_segment(input int flow, input int unsigned seq, ref byte bytes[$], input bit free);
    int segment;
    segment_flow.push_back(flow);
    segment_seq.push_back(seq);
    segment_len.push_back(bytes.size());
    segment_first.push_back(beat_store.size());
    segment_beats.push_back((bytes.size() + 15) / 16);
    for (int beat = 0; beat < (bytes.size() + 15) / 16; beat++) begin
      logic [127:0] word;
      word = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * beat + i < bytes.size()) begin
          word[127 - 8 * i -: 8] = bytes[16 * beat + i];
        end
      end
      beat_store.push_back(word);
    end
    segment = segment_flow.size() - 1;
    flow_free[flow] = free;
    push_segment(segment);
    return segment_beats[segment];
  endfunction

  // Pass-through traffic on flows with no valid context, checked beat for beat.
  task automatic liveness(input string where);
    int flows[$];
    for (int flow = 255; flow >= 0 && flows.size() < 4; flow--) begin
      if (!flow_named[flow] && !flow_valid[flow] && flows.size() == (flow % 4)) begin
        flows.push_back(flow);
      end
    end
    for (int flow = 255; flow >= 0 && flows.size() < 4; flow--) begin
      if (!flow_named[flow] && !flow_valid[flow]) begin
        flows.push_back(flow);
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (flows[i]) begin
        byte bytes[$];
        int size;
        int segment;
        size = 1 + next_random(host_random) % 300;
        for (int k = 0; k < size; k++) begin
          bytes.push_back(8'(next_random(host_random)));
        end
        segment = segment_flow.size();
        void'(add_segment(flows[i], flow_next_seq[flows[i]], bytes, 1'b0));
        expect_pass_through(segment);
      end
    end
    fence();
    wait_items(live_item.size());
    $display("BENCH INFO %s: pass-through traffic on %0d flows checked", where, flows.size());
  endtask

  function automatic void expect_pass_through(input int segment);
    for (int beat = 0; beat < segment_beats[segment]; beat++) begin
      int flow;
      int item;
      flow = segment_flow[segment];
      add_item(ITEM_DATA, flow, 0);
      item = item_kind.size() - 1;
      item_seq[item] = segment_seq[segment] + 16 * beat;
      item_bytes[item] = (beat == segment_beats[segment] - 1) ? segment_len[segment] % 16 : 0;
      item_sop[item] = beat == 0;
      item_eop[item] = beat == segment_beats[segment] - 1;
      item_data[item] = beat_store[segment_first[segment] + beat];
      live_item.push_back(item);
      live_done.push_back(1'b0);
      data_registered[flow]++;
      live_need.push_back(data_registered[flow]);
      data_queue[flow].push_back(live_item.size() - 1);
    end
  endfunction

  // RESET SWEEP OVER ONE CORE-SIDE ACCESS
  // The probe READs a keyed flow while CTX0 holds an invalid context. Performed before the reset it shows a valid
  // context, and performed after the reset (which clears every context) an invalid one, so OKAY must go with valid.
  task automatic sweep(input int kind);
    int keyed;
    int other;
    int length;
    int steps;
    int okay_count;
    int error_count;
    string name;
    bit error;
    logic [31:0] value;
    logic [31:0] unused;

    name = reset_name(kind);
    keyed = -1;
    other = -1;
    for (int flow = 255; flow >= 0; flow--) begin
      if (!flow_named[flow] && !flow_valid[flow]) begin
        if (keyed < 0) begin
          keyed = flow;
        end else if (other < 0) begin
          other = flow;
        end
      end
    end
    if (other < 0) begin
      fail("sweep: no unused flows");
    end

    // Probe length without reset
    sweep_setup(keyed, other, name);
    ahb_transfer(1'b1, ADDR_COMMAND, (OP_READ << 8) | keyed, 3'b010, 3'b000, 1'b1, unused, error, length);
    if (error) begin
      fail("sweep: probe READ got ERROR without reset");
    end
    expect_read(ADDR_CTX0, 32'h8000_0000, 32'h8000_0000, 1'b0, "sweep: probe context");
    steps = int'($ceil(length * fabric_ns / period_ns)) + 2;
    $display("BENCH INFO %s reset sweep over %0d core cycles of a %0d fabric cycle access", name, steps, length);
    okay_count = 0;
    error_count = 0;

    for (int offset = 0; offset < steps; offset++) begin
      bit probe_error;
      int probe_cycles;
      real delay;
      string where;
      where = $sformatf("sweep %s offset %0d", name, offset);
      sweep_setup(keyed, other, name);
      delay = offset * period_ns + 0.13;
      fork
        begin
          ahb_transfer(1'b1, ADDR_COMMAND, (OP_READ << 8) | keyed, 3'b010, 3'b000, 1'b1, unused, probe_error, probe_cycles);
        end
        begin
          wait (ahb_started);
          #(delay);
          assert_reset(kind, RESET_MIN_NS);
        end
      join
      if (probe_error) begin
        error_count++;
      end else begin
        okay_count++;
      end

      if (kind == RESET_CORE) begin
        bit first_error;
        // First cycle after release: CTX0 tells whether the probe was performed
        ahb_read(ADDR_CTX0, value, error);
        if (error) begin
          fail($sformatf("%s: CTX0 read got ERROR", where));
        end
        if (value[31] !== !probe_error) begin
          fail($sformatf("%s: probe got %s but CTX0 is %h", where, answer_name(probe_error), value));
        end
        ahb_write(ADDR_COMMAND, (OP_READ << 8) | keyed, first_error);
        ahb_read(ADDR_CTX0, value, error);
        if (!first_error && value[31] !== 1'b0) begin
          fail($sformatf("%s: READ right after the reset got OKAY but CTX0 is %h", where, value));
        end
        if (first_error && value[31] !== !probe_error) begin
          fail($sformatf("%s: READ right after the reset got ERROR but CTX0 changed to %h", where, value));
        end
      end else if (kind == RESET_FABRIC) begin
        // First cycle after release: READs that must be performed for themselves
        expect_write(ADDR_COMMAND, (OP_READ << 8) | other, 1'b0, {where, " first access"});
        expect_read(ADDR_CTX0, 32'h0, 32'h8000_0000, 1'b0, {where, " invalid context"});
        expect_write(ADDR_COMMAND, (OP_READ << 8) | keyed, 1'b0, {where, " READ keyed"});
        expect_read(ADDR_CTX0, 32'h8000_0000, 32'h8000_0000, 1'b0, {where, " keyed context"});
      end else begin
        bit first_error;
        ahb_write(ADDR_COMMAND, (OP_READ << 8) | keyed, first_error);
        ahb_read(ADDR_CTX0, value, error);
        if (!first_error && value[31] !== 1'b0) begin
          fail($sformatf("%s: READ right after the reset got OKAY but CTX0 is %h", where, value));
        end
      end
    end
    $display("BENCH INFO %s reset sweep: %0d probes OKAY, %0d ERROR", name, okay_count, error_count);
    wait_core_side_up({"sweep ", name});
    ingress_enable = 1'b1;
  endtask

  // The same sweep over a READ of the keyed flow with a read of COMMAND right behind it, so the reset also
  // meets the second request while the bridge waits for the first one's acknowledge to fall.
  task automatic sweep_back_to_back();
    int keyed;
    int other;
    int steps;
    int length;
    int okay_count;
    string name;
    bit error;
    logic [31:0] value;

    name = "core (back-to-back)";
    keyed = -1;
    other = -1;
    for (int flow = 255; flow >= 0; flow--) begin
      if (!flow_named[flow]) begin
        if (keyed < 0) begin
          keyed = flow;
        end else if (other < 0) begin
          other = flow;
        end
      end
    end

    // Pair length without reset
    sweep_setup(keyed, other, name);
    length = 0;
    fork
      begin
        bit write_error;
        bit read_error;
        ahb_write_read(ADDR_COMMAND, (OP_READ << 8) | keyed, ADDR_COMMAND, write_error, read_error, value);
        if (write_error || read_error || value !== 32'h0) begin
          fail($sformatf("sweep %s: pair without reset got %s and %s, read %h", name, answer_name(write_error),
                         answer_name(read_error), value));
        end
      end
      begin
        wait (ahb_started);
        while (ahb_started) begin
          @(posedge clk_fabric);
          length++;
        end
      end
    join
    steps = int'($ceil(length * fabric_ns / period_ns)) + 2;
    $display("BENCH INFO %s reset sweep over %0d core cycles of a %0d fabric cycle pair", name, steps, length);
    okay_count = 0;

    for (int offset = 0; offset < steps; offset++) begin
      bit write_error;
      bit read_error;
      string where;
      where = $sformatf("sweep %s offset %0d", name, offset);
      sweep_setup(keyed, other, name);
      fork
        begin
          ahb_write_read(ADDR_COMMAND, (OP_READ << 8) | keyed, ADDR_COMMAND, write_error, read_error, value);
        end
        begin
          wait (ahb_started);
          #(offset * period_ns + 0.13);
          assert_reset(RESET_CORE, RESET_MIN_NS);
        end
      join
      if (!read_error && value !== 32'h0) begin
        fail($sformatf("%s: read of COMMAND behind the READ gave %h", where, value));
      end
      okay_count += !write_error;

      // First cycle after release: CTX0 tells whether the READ was performed
      ahb_read(ADDR_CTX0, value, error);
      if (error) begin
        fail($sformatf("%s: CTX0 read got ERROR", where));
      end
      if (value[31] !== !write_error) begin
        fail($sformatf("%s: READ got %s but CTX0 is %h", where, answer_name(write_error), value));
      end
    end
    $display("BENCH INFO %s reset sweep: %0d of %0d READs OKAY", name, okay_count, steps);
    wait_core_side_up({"sweep ", name});
    ingress_enable = 1'b1;
  endtask

  task automatic sweep_setup(input int keyed, input int other, input string name);
    wait_core_side_up({"sweep ", name});
    if (!flow_valid[keyed]) begin
      expect_write(ADDR_COMMAND, (OP_SET_KEY << 8) | keyed, 1'b0, {"sweep ", name, " SET_KEY"});
      flow_valid[keyed] = 1'b1;
    end
    expect_write(ADDR_COMMAND, (OP_READ << 8) | other, 1'b0, {"sweep ", name, " READ other"});
    expect_read(ADDR_CTX0, 32'h0, 32'h8000_0000, 1'b0, {"sweep ", name, " other context"});
  endtask

  // HOST INTERFACE CORNERS
  task automatic host_corners();
    bit error;
    logic [31:0] value;
    int cycles;

    // Sizes and alignment
    ahb_transfer(1'b0, ADDR_ID, '0, 3'b000, 3'b000, 1'b1, value, error, cycles);
    if (!error) fail("byte read of ID got OKAY");
    ahb_transfer(1'b0, ADDR_ID, '0, 3'b001, 3'b000, 1'b1, value, error, cycles);
    if (!error) fail("halfword read of ID got OKAY");
    ahb_transfer(1'b0, ADDR_ID | 32'h2, '0, 3'b010, 3'b000, 1'b1, value, error, cycles);
    if (!error) fail("unaligned read of ID got OKAY");
    ahb_transfer(1'b1, ADDR_ARG_SEQ | 32'h1, 32'h1234_5678, 3'b010, 3'b000, 1'b1, value, error, cycles);
    if (!error) fail("unaligned write of ARG_SEQ got OKAY");

    // Upper address bits, bursts and deselected transfers
    expect_write(ADDR_ARG_SEQ, 32'hA5A5_0F0F, 1'b0, "ARG_SEQ write");
    expect_read(32'hFFFF_F000 | ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID read with upper address bits");
    ahb_transfer(1'b0, ADDR_ARG_SEQ, '0, 3'b010, 3'b011, 1'b1, value, error, cycles);
    if (error || value !== 32'hA5A5_0F0F) fail($sformatf("ARG_SEQ read as a burst gave %h error %0d", value, error));
    ahb_transfer(1'b1, ADDR_ARG_SEQ, 32'h0000_1111, 3'b010, 3'b000, 1'b0, value, error, cycles);
    expect_read(ADDR_ARG_SEQ, 32'hA5A5_0F0F, 32'hFFFF_FFFF, 1'b0, "ARG_SEQ after a deselected write");
    ahb_transfer(1'b1, ADDR_ARG_SEQ, 32'h5A5A_F0F0, 3'b010, 3'b000, 1'b1, value, error, cycles);
    expect_read(ADDR_ARG_SEQ, 32'h5A5A_F0F0, 32'hFFFF_FFFF, 1'b0, "ARG_SEQ write back");
    expect_read(32'h0000_0FFC, 32'h0, 32'h0, 1'b1, "unmapped read");
    expect_write(32'h0000_0FFC, 32'h0, 1'b1, "unmapped write");
    back_to_back();
  endtask

  // BACK-TO-BACK TRANSFERS
  // Each read has its address phase in the data phase of the write before it. The core-side pairs start
  // a bridge request while the acknowledge of the one before may still be high, so they run eight times
  // to meet that acknowledge at different phases of the two clocks.
  task automatic back_to_back();
    int keyed;
    int unkeyed;
    logic [31:0] deferred;
    logic [31:0] context_word;
    bit error;

    keyed = pick_flow(1'b1, -1);
    unkeyed = pick_flow(1'b0, -1);
    if (keyed < 0 || unkeyed < 0) begin
      fail("back-to-back: no flow with a valid context, or none without");
    end

    // Fabric side
    expect_write_read(ADDR_ARG_SEQ, 32'h1357_9BDF, ADDR_ARG_SEQ, 32'h1357_9BDF, 32'hFFFF_FFFF, "back-to-back ARG_SEQ");
    expect_write_read(ADDR_IV0, 32'h2468_ACE0, ADDR_IV0, 32'h2468_ACE0, 32'hFFFF_FFFF, "back-to-back IV0");
    expect_write_read(ADDR_KEY0, 32'hFFFF_FFFF, ADDR_KEY0, 32'h0, 32'hFFFF_FFFF, "back-to-back KEY0");
    expect_write_read(ADDR_ID, 32'h0, ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "back-to-back ID");
    ahb_read(ADDR_CTX0, context_word, error);
    if (error) begin
      fail("back-to-back: CTX0 read got ERROR");
    end
    expect_write_read(ADDR_CTX0, ~context_word, ADDR_CTX0, context_word, 32'hFFFF_FFFF, "back-to-back CTX0");

    // Core side
    ahb_read(ADDR_DEFERRED, deferred, error);
    if (error) begin
      fail("back-to-back: RESYNC_DEFERRED read got ERROR");
    end
    for (int round = 0; round < 8; round++) begin
      string where;
      where = $sformatf("back-to-back round %0d", round);
      expect_write_read(ADDR_STATUS_CLEAR, 32'h3, ADDR_STATUS_CLEAR, 32'h0, 32'hFFFF_FFFF, {where, " STATUS_CLEAR"});
      expect_write_read(ADDR_COMMAND, (OP_CONFIRM << 8) | unkeyed, ADDR_STATUS, 32'h2, 32'hFFFF_FFFF,
                        {where, " STATUS right behind an ignored CONFIRM"});
      expect_write_read(ADDR_STATUS, 32'h0, ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, {where, " STATUS"});
      expect_write_read(ADDR_STATUS_CLEAR, 32'h2, ADDR_STATUS, 32'h0, 32'hFFFF_FFFF,
                        {where, " STATUS right behind STATUS_CLEAR"});
      expect_write_read(ADDR_DEFERRED, ~deferred, ADDR_DEFERRED, deferred, 32'hFFFF_FFFF, {where, " RESYNC_DEFERRED"});
      expect_write_read(ADDR_COMMAND, (OP_READ << 8) | unkeyed, ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, {where, " COMMAND"});
      expect_read(ADDR_CTX0, 32'h0, 32'h8000_0000, 1'b0, {where, " CTX0 after READ of a flow without a context"});
      expect_write_read(ADDR_COMMAND, (OP_READ << 8) | keyed, ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, {where, " COMMAND"});
      expect_read(ADDR_CTX0, 32'h8000_0000, 32'h8000_0000, 1'b0, {where, " CTX0 after READ of a keyed flow"});
      expect_write_read(ADDR_COMMAND, (OP_READ << 8) | unkeyed, ADDR_CTX0, 32'h0, 32'h8000_0000,
                        {where, " CTX0 right behind READ of a flow without a context"});
      expect_write_read(ADDR_COMMAND, (OP_READ << 8) | keyed, ADDR_CTX0, 32'h8000_0000, 32'h8000_0000,
                        {where, " CTX0 right behind READ of a keyed flow"});
    end
  endtask

  // FABRIC RESET DURING AN ACCESS
  // A flow of the lane, neither named by the case nor keyed, other than avoid.
  function automatic int spare_flow(input int lane, input int avoid);
    for (int flow = 252 + lane; flow >= 0; flow -= 4) begin
      if (!flow_named[flow] && !flow_valid[flow] && flow != avoid) begin
        return flow;
      end
    end
    return -1;
  endfunction

  // The master writes IV0 to IV2 back to back while the slave is in reset, and its last address phase is
  // sampled on the first rising edge after the pin rises. None of these writes may be performed.
  task automatic reset_write_stream();
    for (int round = 0; round < 8; round++) begin
      string where;
      int count;
      where = $sformatf("writes through a fabric reset, round %0d", round);
      ahb_busy = 1'b1;
      @(posedge clk_fabric);
      #(fabric_drive_ns);
      avoid_edges();
      rst_fabric_n = 1'b0;
      count = 0;
      fork
        begin
          #(RESET_MIN_NS + round * fabric_ns / 8.0);
          avoid_edges();
          rst_fabric_n = 1'b1;
        end
        begin
          forever begin
            bit risen;
            @(posedge clk_fabric);
            risen = rst_fabric_n === 1'b1;
            #(fabric_drive_ns);
            hwdata = (count > 0) ? 32'h0002_0000 | (round << 8) | (count - 1) : '0;
            if (risen) begin
              break;
            end
            hsel = 1'b1;
            haddr = ADDR_IV0 + 4 * (count % 3);
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'b010;
            count++;
          end
          hsel = 1'b0;
          htrans = 2'b00;
          haddr = '0;
          hwrite = 1'b0;
          @(posedge clk_fabric);
          #(fabric_drive_ns);
          hwdata = '0;
        end
      join
      ahb_busy = 1'b0;
      for (int k = 0; k < 3; k++) begin
        expect_read(ADDR_IV0 + 4 * k, 32'h0, 32'hFFFF_FFFF, 1'b0, $sformatf("%s: IV%0d after %0d writes", where, k, count));
      end
    end
    $display("BENCH INFO writes through a fabric reset: 8 rounds checked");
  endtask

  // ARM of a keyed flow with the fabric reset swept over the handover. Performed, it must have taken the
  // staged arguments.
  task automatic reset_arm_handover();
    int flow;
    int performed;
    int points;
    logic [31:0] seq;
    logic [31:0] record;
    flow = spare_flow(1, -1);
    if (flow < 0) begin
      fail("ARM through a fabric reset: no spare flow");
      return;
    end
    expect_write(ADDR_COMMAND, (OP_SET_KEY << 8) | flow, 1'b0, "ARM through a fabric reset: SET_KEY");
    flow_valid[flow] = 1'b1;
    performed = 0;
    points = 40;
    for (int point = 0; point < points; point++) begin
      string where;
      bit error;
      logic [31:0] unused;
      int cycles;
      logic [31:0] state;
      where = $sformatf("ARM through a fabric reset, point %0d", point);
      seq = 32'hA000_0000 | (point << 12) | 32'h5A5;
      record = 32'h0300_0000 | (point << 4) | 32'h9;
      expect_write(ADDR_ARG_SEQ, seq, 1'b0, {where, ": ARG_SEQ"});
      expect_write(ADDR_ARG_RECORD_LO, record, 1'b0, {where, ": ARG_RECORD_LO"});
      expect_write(ADDR_ARG_RECORD_HI, 32'h0000_0077, 1'b0, {where, ": ARG_RECORD_HI"});
      fork
        begin
          ahb_transfer(1'b1, ADDR_COMMAND, (OP_ARM << 8) | flow, 3'b010, 3'b000, 1'b1, unused, error, cycles);
        end
        begin
          wait (ahb_started);
          #(4.0 + point * 0.137);
          assert_reset(RESET_FABRIC, RESET_MIN_NS);
        end
      join
      wait_core_side_up(where);
      expect_write(ADDR_COMMAND, (OP_READ << 8) | flow, 1'b0, {where, ": READ"});
      ahb_read(ADDR_CTX0, state, error);
      if (error || state[31] !== 1'b1 || (state[2:0] !== 3'd0 && state[2:0] !== 3'd1)) begin
        fail($sformatf("%s: CTX0 %h, %s", where, state, answer_name(error)));
      end
      if (state[2:0] == 3'd1) begin
        performed++;
        expect_read(ADDR_CTX0 + 32'h8, seq, 32'hFFFF_FFFF, 1'b0, {where, ": CTX2 of the armed flow"});
        expect_read(ADDR_CTX0 + 32'hC, record, 32'hFFFF_FFFF, 1'b0, {where, ": CTX3 of the armed flow"});
        expect_write(ADDR_COMMAND, (OP_SET_KEY << 8) | flow, 1'b0, {where, ": SET_KEY back to IDLE"});
      end
    end
    $display("BENCH INFO ARM through a fabric reset: %0d of %0d performed", performed, points);
    if (performed == 0 || performed == points) begin
      fail($sformatf("ARM through a fabric reset: %0d of %0d performed, so the sweep missed the handover", performed,
                     points));
    end
  endtask

  // A READ waits on the core side behind a long pass-through segment of its lane when the fabric reset
  // comes. The READ of a keyed flow after the release must be performed for itself.
  task automatic reset_stale_acknowledge();
    int keyed;
    keyed = pick_flow(1'b1, -1);
    if (keyed < 0) begin
      fail("stale acknowledge: no keyed flow");
      return;
    end
    for (int round = 0; round < 3; round++) begin
      string where;
      int lane;
      int busy;
      int waiting;
      int segment;
      byte bytes[$];
      bit error;
      logic [31:0] unused;
      int cycles;
      lane = (keyed + 1 + round) % 4;
      busy = spare_flow(lane, -1);
      waiting = spare_flow(lane, busy);
      where = $sformatf("stale acknowledge, round %0d", round);
      if (waiting < 0) begin
        fail({where, ": no spare flows"});
        return;
      end
      for (int k = 0; k < 4000 + next_random(host_random) % 4000; k++) begin
        bytes.push_back(8'(next_random(host_random)));
      end
      segment = segment_flow.size();
      void'(add_segment(busy, flow_next_seq[busy], bytes, 1'b0));
      expect_pass_through(segment);
      while (!(lane_open[lane] && lane_beat[lane] > 4)) begin
        @(posedge clk_core);
      end
      fork
        begin
          ahb_transfer(1'b1, ADDR_COMMAND, (OP_READ << 8) | waiting, 3'b010, 3'b000, 1'b1, unused, error, cycles);
        end
        begin
          wait (ahb_started);
          repeat (5 + next_random(host_random) % 20) @(posedge clk_fabric);
          #(0.2);
          assert_reset(RESET_FABRIC, RESET_MIN_NS + (next_random(host_random) % 5000) / 1000.0);
        end
      join
      if (!lane_open[lane]) begin
        fail({where, ": the segment ended before the reset"});
      end
      wait_core_side_up(where);
      expect_write(ADDR_COMMAND, (OP_READ << 8) | keyed, 1'b0, {where, ": READ of a keyed flow"});
      expect_read(ADDR_CTX0, 32'h8000_0000, 32'h8000_0000, 1'b0, {where, ": CTX0 of the keyed flow"});
      fence();
      wait_items(live_item.size());
    end
    $display("BENCH INFO stale acknowledge: 3 rounds checked");
  endtask

  // As above, but the master goes on through the reset with back-to-back writes to IV0 to IV2, the
  // last sampled on the second rising edge after the pin rises, while the READ still runs on the core
  // side. That write must complete at once and take effect after the clear, and no earlier one may.
  task automatic reset_edge_write();
    int keyed;
    int lane;
    int busy;
    int waiting;
    int segment;
    byte bytes[$];
    bit read_done;
    logic [31:0] value;
    string where;
    where = "write on the second edge behind a stale request";
    keyed = pick_flow(1'b1, -1);
    lane = (keyed + 1) % 4;
    busy = spare_flow(lane, -1);
    waiting = spare_flow(lane, busy);
    if (keyed < 0 || waiting < 0) begin
      fail({where, ": no spare flows"});
      return;
    end
    for (int k = 0; k < 6000; k++) begin
      bytes.push_back(8'(next_random(host_random)));
    end
    segment = segment_flow.size();
    void'(add_segment(busy, flow_next_seq[busy], bytes, 1'b0));
    expect_pass_through(segment);
    while (!(lane_open[lane] && lane_beat[lane] > 4)) begin
      @(posedge clk_core);
    end
    value = 32'h00EE_0000 | (next_random(host_random) & 32'hFFFF);
    read_done = 1'b0;
    fork
      begin
        bit error;
        logic [31:0] unused;
        int cycles;
        ahb_transfer(1'b1, ADDR_COMMAND, (OP_READ << 8) | waiting, 3'b010, 3'b000, 1'b1, unused, error, cycles);
        read_done = 1'b1;
      end
      begin
        int count;
        int after_rise;
        wait (ahb_started);
        repeat (8) @(posedge clk_fabric);
        #(fabric_drive_ns);
        avoid_edges();
        rst_fabric_n = 1'b0;
        wait (read_done);
        ahb_busy = 1'b1;
        fork
          begin
            #(RESET_MIN_NS);
            avoid_edges();
            rst_fabric_n = 1'b1;
          end
        join_none
        count = 0;
        after_rise = 0;
        forever begin
          @(posedge clk_fabric);
          if (rst_fabric_n === 1'b1) begin
            after_rise++;
          end
          #(fabric_drive_ns);
          hwdata = (count > 0) ? ((after_rise == 2) ? value : 32'h0003_0000 | (count - 1)) : '0;
          if (after_rise >= 2) begin
            break;
          end
          hsel = 1'b1;
          haddr = (after_rise == 1) ? ADDR_IV0 + 4 : ADDR_IV0 + 4 * (count % 3);
          htrans = 2'b10;
          hwrite = 1'b1;
          hsize = 3'b010;
          count++;
        end
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = '0;
        hwrite = 1'b0;
        @(posedge clk_fabric);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail({where, ": the transfer sampled on the second edge did not complete at once with OKAY"});
        end
        #(fabric_drive_ns);
        hwdata = '0;
        ahb_busy = 1'b0;
      end
    join
    if (!lane_open[lane]) begin
      fail({where, ": the segment ended before the reset"});
    end
    wait_core_side_up(where);
    expect_read(ADDR_IV0 + 4, value, 32'hFFFF_FFFF, 1'b0, {where, ": IV1"});
    expect_read(ADDR_IV0, 32'h0, 32'hFFFF_FFFF, 1'b0, {where, ": IV0"});
    expect_read(ADDR_IV0 + 8, 32'h0, 32'hFFFF_FFFF, 1'b0, {where, ": IV2"});
    fence();
    wait_items(live_item.size());
    $display("BENCH INFO write on the second edge behind a stale request: checked");
  endtask

  // A READ waits on the core side behind a long pass-through segment of its lane when both reset
  // pins fall, so the bridge's request is up, as it may be at power-up. The core pin rises first and
  // the fabric pin 3.8 ns later. The core reset ended the READ, so nothing runs on the core side, and
  // a read of CORE_RESET four fabric cycles after the fabric release gets one wait state.
  task automatic reset_both_request();
    for (int round = 0; round < 3; round++) begin
      string where;
      int lane;
      int busy;
      int waiting;
      int segment;
      byte bytes[$];
      bit error;
      logic [31:0] value;
      int cycles;
      lane = round % 4;
      busy = spare_flow(lane, -1);
      waiting = spare_flow(lane, busy);
      where = $sformatf("request up at a both reset, round %0d", round);
      if (waiting < 0) begin
        fail({where, ": no spare flows"});
        return;
      end
      for (int k = 0; k < 4000 + next_random(host_random) % 4000; k++) begin
        bytes.push_back(8'(next_random(host_random)));
      end
      segment = segment_flow.size();
      void'(add_segment(busy, flow_next_seq[busy], bytes, 1'b0));
      expect_pass_through(segment);
      while (!(lane_open[lane] && lane_beat[lane] > 4)) begin
        @(posedge clk_core);
      end
      fork
        begin
          ahb_transfer(1'b1, ADDR_COMMAND, (OP_READ << 8) | waiting, 3'b010, 3'b000, 1'b1, value, error, cycles);
        end
        begin
          wait (ahb_started);
          repeat (5 + next_random(host_random) % 20) @(posedge clk_fabric);
          #(0.2);
          assert_reset(RESET_BOTH, RESET_MIN_NS + (next_random(host_random) % 5000) / 1000.0, 3.8);
        end
      join
      repeat (4) @(posedge clk_fabric);
      ahb_transfer(1'b0, ADDR_CORE_RESET, '0, 3'b010, 3'b000, 1'b1, value, error, cycles);
      if (error || cycles != 3) begin
        miss($sformatf("%s: CORE_RESET read got %s after %0d data cycles, expected OKAY after one wait state",
                       where, answer_name(error), cycles - 1));
      end
      wait_core_side_up(where);
      expect_write(ADDR_COMMAND, (OP_READ << 8) | waiting, 1'b0, {where, ": READ after the reset"});
      expect_read(ADDR_CTX0, 32'h0, 32'h8000_0000, 1'b0, {where, ": CTX0 cleared by the reset"});
      ingress_enable = 1'b1;
      fence();
      wait_items(live_item.size());
    end
    $display("BENCH INFO request up at a both reset: 3 rounds checked");
  endtask

  task automatic reset_access_checks();
    reset_write_stream();
    reset_arm_handover();
    reset_stale_acknowledge();
    reset_edge_write();
  endtask

  // TAG FAILURES
  function automatic logic [31:0] tag_expected();
    return (tag_seen > TAG_FAILURES_MAX) ? TAG_FAILURES_MAX : 32'(tag_seen);
  endfunction

  // Status beats of made-up records are checked in order against what the bench sent.
  task automatic check_made_status(input string got);
    made_status_t entry;
    int flow;
    flow = out_flow;
    if (made_status[flow].size() == 0) begin
      fail($sformatf("status beat of a made-up record that was never sent: %s", got));
    end
    entry = made_status[flow].pop_front();
    made_left = core_cycle;
    if (out_data[127:64] !== entry.record || out_data[63:48] !== entry.length || out_data[47:8] !== '0 ||
        out_data[7:0] !== 8'(CODE_TAG_WRONG) || out_seq !== entry.seq) begin
      fail($sformatf("made-up record %h length %0d record_seq %h should fail its tag check, got %s", entry.record,
                     entry.length, entry.seq, got));
    end
  endtask

  function automatic int unused_flow(input int lane);
    for (int flow = 255; flow >= 0; flow--) begin
      if (!flow_named[flow] && !flow_valid[flow] && !made_flow[flow] && flow % 4 == lane) begin
        return flow;
      end
    end
    return -1;
  endfunction

  // Keys a flow with whatever the staging registers hold and arms it where its made-up records will start.
  task automatic made_flow_setup(input int flow, input string where);
    logic [31:0] seq;
    seq = next_random(host_random);
    made_record[flow] = {16'd0, 16'(next_random(host_random)), next_random(host_random)};
    expect_write(ADDR_COMMAND, (OP_SET_KEY << 8) | flow, 1'b0, {where, ": SET_KEY"});
    expect_write(ADDR_ARG_SEQ, seq, 1'b0, {where, ": ARG_SEQ"});
    expect_write(ADDR_ARG_RECORD_LO, made_record[flow][31:0], 1'b0, {where, ": ARG_RECORD_LO"});
    expect_write(ADDR_ARG_RECORD_HI, made_record[flow][63:32], 1'b0, {where, ": ARG_RECORD_HI"});
    expect_write(ADDR_COMMAND, (OP_ARM << 8) | flow, 1'b0, {where, ": ARM"});
    flow_valid[flow] = 1'b1;
    flow_named[flow] = 1'b1;
    made_flow[flow] = 1'b1;
    flow_next_seq[flow] = seq;
  endtask

  // Whole records of made-up ciphertext and tag in one segment, so every one of them fails its tag check.
  function automatic void made_records(input int flow, input int count, input int longest);
    byte bytes[$];
    int unsigned seq;
    seq = flow_next_seq[flow];
    for (int index = 0; index < count; index++) begin
      int length;
      made_status_t entry;
      length = 17 + next_random(host_random) % (longest - 16);
      entry.record = made_record[flow];
      entry.length = 16'(length);
      entry.seq = seq + bytes.size();
      made_status[flow].push_back(entry);
      made_record[flow]++;
      bytes.push_back(8'd23);
      bytes.push_back(8'h03);
      bytes.push_back(8'h03);
      bytes.push_back(8'(length >> 8));
      bytes.push_back(8'(length));
      for (int i = 0; i < length; i++) begin
        bytes.push_back(8'(next_random(host_random)));
      end
    end
    made_total += count;
    void'(add_segment(flow, seq, bytes, 1'b1));
  endfunction

  function automatic int made_pending();
    int count;
    count = 0;
    for (int flow = 0; flow < 256; flow++) begin
      count += made_status[flow].size();
    end
    return count;
  endfunction

  task automatic wait_made(input string where);
    progress_cycle = core_cycle;
    while (made_pending() != 0 || !ingress_idle()) begin
      @(posedge clk_core);
      if (core_cycle - progress_cycle > STALL_CYCLES) begin
        stall_report(where);
      end
    end
    // The count follows the beat by two cycles, and the read crosses to the core after that.
    wait_core(4);
  endtask

  task automatic expect_tag(input string where);
    expect_read(ADDR_TAG_FAILURES, tag_expected(), 32'hFFFF_FFFF, 1'b0, {where, ": TAG_FAILURES"});
    expect_read(ADDR_STATUS, {29'd0, tag_sticky, 2'd0}, 32'h4, 1'b0, {where, ": STATUS[2]"});
  endtask

  task automatic tag_clear(input string where);
    expect_write(ADDR_STATUS_CLEAR, 32'h4, 1'b0, {where, ": STATUS_CLEAR"});
    tag_sticky = 1'b0;
  endtask

  // SWEEP OF A FAILING BEAT OVER ONE ACCESS
  // A failing status beat waits at the head of the egress and leaves in the core cycle that lies a given offset
  // after the first core edge of a TAG_FAILURES read or a STATUS_CLEAR write. Every access starts at one phase
  // between the two clocks, chosen so that no fabric edge of the access lies near a core edge. The first offset
  // that the read misses must then be the first whose failure survives the clear.
  function automatic real sweep_phase(input int fabric_cycles, output real margin);
    real best;
    best = 0.0;
    margin = -1.0;
    for (int step = 0; step < 200; step++) begin
      real phase;
      real nearest;
      phase = period_ns * step / 200.0;
      nearest = period_ns;
      for (int cycle = 0; cycle <= fabric_cycles; cycle++) begin
        real at;
        at = phase + cycle * fabric_ns;
        at = at - period_ns * $floor(at / period_ns);
        nearest = (at < nearest) ? at : nearest;
        nearest = (period_ns - at < nearest) ? period_ns - at : nearest;
      end
      if (nearest > margin) begin
        margin = nearest;
        best = phase;
      end
    end
    return best;
  endfunction

  // Returns right after a fabric edge whose next edge has the given phase after a core edge.
  task automatic wait_phase(input real target, input real tolerance);
    for (int guard = 0; guard < AHB_GUARD; guard++) begin
      real phase;
      @(posedge clk_fabric);
      #(0.001);
      phase = fabric_rise + fabric_ns - core_rise;
      phase = phase - period_ns * $floor(phase / period_ns);
      if ((phase > target ? phase - target : target - phase) < tolerance) begin
        return;
      end
    end
    fail("sweep: no fabric edge at the sweep phase");
  endtask

  task automatic tag_probe(input int flow, input bit clear, input int offset, input real target, input real tolerance,
                           output bit error, output logic [31:0] value);
    longint start;
    made_records(flow, 1, 40);
    probe_release = -1;
    probe_hold = 1'b1;
    start = core_cycle;
    do begin
      @(posedge clk_core);
      #(core_drive_ns + 0.01);
      if (core_cycle - start > STALL_CYCLES) begin
        stall_report("sweep: failing beat never reached the head");
      end
    end while (!(out_valid === 1'b1 && out_status === 1'b1 && ingress_idle()));
    wait_phase(target, tolerance);
    fork
      begin
        if (clear) begin
          ahb_write(ADDR_STATUS_CLEAR, 32'h4, error);
        end else begin
          ahb_read(ADDR_TAG_FAILURES, value, error);
        end
      end
      begin
        wait (ahb_started);
        @(posedge clk_core);
        #(0.01);
        probe_release = core_cycle + offset;
      end
    join
    start = core_cycle;
    while (made_status[flow].size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > STALL_CYCLES) begin
        stall_report("sweep: failing beat not released");
      end
    end
    if (made_left != probe_release) begin
      fail($sformatf("sweep: failing beat left at core cycle %0d, not at %0d", made_left, probe_release));
    end
    probe_hold = 1'b0;
    probe_release = -1;
    wait_core(4);
  endtask

  task automatic tag_sweep(input int flow);
    int length;
    int steps;
    int boundary [2];
    real target;
    real margin;
    bit error;
    logic [31:0] value;
    logic [31:0] unused;

    // Access length and phase
    ahb_transfer(1'b0, ADDR_TAG_FAILURES, '0, 3'b010, 3'b000, 1'b1, value, error, length);
    if (error) begin
      fail("tag sweep: TAG_FAILURES read got ERROR");
    end
    steps = int'($ceil(length * fabric_ns / period_ns)) + 2;
    target = sweep_phase(length + 2, margin);
    $display("BENCH INFO tag sweep over %0d core cycles of a %0d fabric cycle access, phase %0.3f ns, margin %0.3f ns",
             steps, length, target, margin);
    if (margin < 0.02) begin
      fail($sformatf("tag sweep: no phase keeps the access %0.3f ns away from core edges", margin));
    end

    for (int clear = 0; clear < 2; clear++) begin
      bit outcome [$];
      string name;
      string text;
      name = clear ? "STATUS_CLEAR" : "TAG_FAILURES read";
      for (int offset = 1; offset <= steps; offset++) begin
        string where;
        logic [31:0] prior;
        where = $sformatf("tag sweep %s offset %0d", name, offset);
        prior = tag_expected();
        tag_probe(flow, clear, offset, target, margin / 2.0, error, value);
        if (error) begin
          fail({where, ": got ERROR"});
        end
        if (clear) begin
          ahb_read(ADDR_STATUS, value, error);
          if (error) begin
            fail({where, ": STATUS read got ERROR"});
          end
          outcome.push_back(value[2]);
          tag_sticky = value[2];
        end else if (value === prior + 1) begin
          outcome.push_back(1'b0);
        end else if (value === prior) begin
          outcome.push_back(1'b1);
        end else begin
          fail($sformatf("%s: read gave %h with %h before the beat", where, value, prior));
        end
        if (tag_expected() !== prior + 1) begin
          fail($sformatf("%s: %0d failing beats at the pins, expected %0d", where, tag_expected(), prior + 1));
        end
        expect_read(ADDR_TAG_FAILURES, tag_expected(), 32'hFFFF_FFFF, 1'b0, {where, ": TAG_FAILURES after"});
      end

      // One step from 0 to 1 inside the window, where 1 is missed by the read or kept by the clear
      boundary[clear] = -1;
      text = "";
      foreach (outcome[index]) begin
        text = {text, outcome[index] ? "1" : "0"};
      end
      foreach (outcome[index]) begin
        if (outcome[index] && boundary[clear] < 0) begin
          boundary[clear] = index + 1;
        end else if (!outcome[index] && boundary[clear] >= 0) begin
          fail($sformatf("tag sweep %s: outcomes %s over offsets 1 to %0d are not one step", name, text, steps));
        end
      end
      if (boundary[clear] <= 1) begin
        fail($sformatf("tag sweep %s: outcomes %s over offsets 1 to %0d have no step inside", name, text, steps));
      end
      $display("BENCH INFO tag sweep %s: outcomes %s", name, text);
    end
    $display("BENCH INFO tag sweep: the read misses the beat from offset %0d, the beat survives the clear from offset %0d",
             boundary[0], boundary[1]);
    if (boundary[0] != boundary[1]) begin
      fail($sformatf("tag sweep: a failure the read misses from offset %0d, the clear keeps from offset %0d",
                     boundary[0], boundary[1]));
    end
  endtask

  // FIRST ACCESS AFTER A RESET
  // TAG_FAILURES is read from the first fabric cycle after the release on. After a reset of the fabric side, the read
  // in that cycle falls in the last cycle of the slave's reset and ends at once with OKAY, its data undefined. The
  // read right behind it, in the slave's first cycle out of reset, gets ERROR because the fabric side's view of the
  // core reset restarts with the slave and shows the core side in reset for two more cycles. Reads get ERROR while
  // the fabric side sees the core side in reset, and the first OKAY read returns the count from before the reset,
  // or 0 after a core reset.
  task automatic tag_after_reset(input int kind);
    string where;
    bit error;
    logic [31:0] value;
    int errors;
    bit okay;
    logic [31:0] count;
    bit sticky;

    where = $sformatf("TAG_FAILURES after a %s reset", reset_name(kind));
    // The read data of the last access before the reset is the ID, which no count can be.
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, {where, ": ID before"});
    settle_phase();
    if (kind == RESET_CORE) begin
      // A read in the middle of a longer core reset, once the fabric side has seen it
      fork
        assert_reset(kind, 2.0 * RESET_MIN_NS);
        begin
          wait (rst_core_n === 1'b0);
          #(3.0 * fabric_ns);
          ahb_read(ADDR_TAG_FAILURES, value, error);
          if (!error || rst_core_n !== 1'b0) begin
            fail($sformatf("%s: read during the reset got %s", where, answer_name(error)));
          end
        end
      join
    end else begin
      assert_reset(kind, RESET_MIN_NS);
    end
    count = tag_expected();
    sticky = tag_sticky;
    errors = 0;
    okay = 1'b0;
    if (kind != RESET_CORE) begin
      bit first_error;
      logic [31:0] first_value;
      int cycles;
      ahb_pair(1'b0, ADDR_TAG_FAILURES, '0, ADDR_TAG_FAILURES, first_error, first_value, cycles, error, value);
      if (first_error || cycles != 1) begin
        miss($sformatf("%s: read in the first cycle got %s after %0d data cycles, expected OKAY without a wait state",
                       where, answer_name(first_error), cycles));
      end
      if (!error) begin
        miss($sformatf("%s: read in the slave's first cycle out of reset got OKAY with %h, expected ERROR", where,
                       value));
      end
    end
    for (int poll = 0; poll < 64 && !okay; poll++) begin
      ahb_read(ADDR_TAG_FAILURES, value, error);
      if (error) begin
        errors++;
      end else begin
        okay = 1'b1;
        if (value !== count) begin
          miss($sformatf("%s: read %0d got OKAY with %h, expected %h", where, poll, value, count));
        end
      end
    end
    if (!okay) begin
      fail($sformatf("%s: 64 reads got ERROR", where));
    end
    $display("BENCH INFO %s: %0d reads with ERROR, then %h", where, errors, count);
    expect_read(ADDR_CORE_RESET, 32'h0, 32'h1, 1'b0, {where, ": CORE_RESET"});
    expect_read(ADDR_TAG_FAILURES, count, 32'hFFFF_FFFF, 1'b0, {where, ": second OKAY read"});
    expect_read(ADDR_STATUS, {29'd0, sticky, 2'd0}, kind == RESET_FABRIC ? 32'h4 : 32'h7, 1'b0, {where, ": STATUS"});
    ingress_enable = 1'b1;
  endtask

  // DIRECTED CHECKS OF TAG_FAILURES AND STATUS[2]
  task automatic tag_checks();
    int flow;
    string where;

    where = "tag checks";
    flow = unused_flow(1);
    if (flow < 0) begin
      fail("tag checks: no unused flow");
    end
    // The case's failures against those seen at the pins
    if (tag_seen == 0) begin
      fail("tag checks: the case left no failure since its last core reset");
    end
    expect_tag({where, ": after the case"});
    expect_write(ADDR_STATUS_CLEAR, 32'h7, 1'b0, {where, ": STATUS_CLEAR"});
    tag_sticky = 1'b0;
    expect_read(ADDR_STATUS, 32'h0, 32'h7, 1'b0, {where, ": STATUS cleared"});

    made_flow_setup(flow, where);
    made_records(flow, 3, 300);
    wait_made(where);
    expect_tag({where, ": three made-up records"});
    expect_write(ADDR_TAG_FAILURES, 32'h0, 1'b0, {where, ": write to TAG_FAILURES"});
    expect_write_read(ADDR_TAG_FAILURES, 32'hFFFF_FFFF, ADDR_TAG_FAILURES, tag_expected(), 32'hFFFF_FFFF,
                      {where, ": TAG_FAILURES right behind a write to it"});
    expect_write_read(ADDR_STATUS_CLEAR, 32'h3, ADDR_STATUS, 32'h4, 32'h7, {where, ": STATUS right behind a clear of [1:0]"});
    expect_write_read(ADDR_STATUS_CLEAR, 32'h4, ADDR_STATUS, 32'h0, 32'h7, {where, ": STATUS right behind a clear of [2]"});
    tag_sticky = 1'b0;
    expect_tag({where, ": after the clear"});

    tag_sweep(flow);

    // Fabric reset keeps the count and the bit, core reset clears them
    made_records(flow, 2, 100);
    wait_made(where);
    expect_tag({where, ": before the fabric reset"});
    expect_write(ADDR_COMMAND, (OP_READ << 8) | flow, 1'b0, {where, ": READ before the fabric reset"});
    expect_read(ADDR_CTX0, 32'h8000_0000, 32'h8000_0000, 1'b0, {where, ": CTX0 before the fabric reset"});
    tag_after_reset(RESET_FABRIC);

    // The fabric reset clears the context words, while the core side keeps the result of the last READ. A write to
    // TAG_FAILURES whose data looks like a READ must load neither it nor the count.
    expect_read(ADDR_CTX0, 32'h0, 32'hFFFF_FFFF, 1'b0, {where, ": CTX0 after the fabric reset"});
    expect_write(ADDR_TAG_FAILURES, (OP_READ << 8) | flow, 1'b0, {where, ": write of a READ to TAG_FAILURES"});
    expect_read(ADDR_CTX0, 32'h0, 32'hFFFF_FFFF, 1'b0, {where, ": CTX0 after a write to TAG_FAILURES"});
    expect_tag({where, ": after a write to TAG_FAILURES"});
    tag_after_reset(RESET_CORE);
    made_flow_setup(flow, {where, " after the core reset"});
    made_records(flow, 2, 100);
    wait_made(where);
    expect_tag({where, ": before the reset of both"});
    tag_after_reset(RESET_BOTH);
    made_flow_setup(flow, {where, " after the reset of both"});
    made_records(flow, 1, 100);
    wait_made(where);
    expect_tag({where, ": after the reset of both"});
  endtask

  // SATURATION
  task automatic tag_saturate();
    int flows [4];
    longint start;
    string where;

    where = "saturation";
    for (int lane = 0; lane < 4; lane++) begin
      flows[lane] = unused_flow(lane);
      if (flows[lane] < 0) begin
        fail($sformatf("saturation: no unused flow on lane %0d", lane));
      end
      made_flow_setup(flows[lane], where);
    end
    expect_write(ADDR_STATUS_CLEAR, 32'h7, 1'b0, {where, ": STATUS_CLEAR"});
    tag_sticky = 1'b0;
    start = core_cycle;

    // Up to one below the limit, a few segments a lane ahead of the ingress
    while (tag_seen + made_pending() < TAG_FAILURES_MAX - 1) begin
      for (int lane = 0; lane < 4; lane++) begin
        longint left;
        left = TAG_FAILURES_MAX - 1 - tag_seen - made_pending();
        if (left > 0 && lane_queue[lane].size() < 4) begin
          made_records(flows[lane], left < 48 ? int'(left) : 48, 24);
        end
      end
      @(posedge clk_core);
      if (core_cycle - progress_cycle > STALL_CYCLES) begin
        stall_report(where);
      end
    end
    wait_made(where);
    $display("BENCH INFO saturation: %0d failing records in %0d core cycles", made_total, core_cycle - start);
    if (tag_expected() !== TAG_FAILURES_MAX - 1) begin
      fail($sformatf("saturation: %0d failing beats seen at the pins", tag_seen));
    end
    expect_tag({where, ": one below the limit"});
    tag_clear(where);
    expect_tag({where, ": cleared below the limit"});

    // The last count, then no more
    made_records(flows[0], 1, 24);
    wait_made(where);
    expect_tag({where, ": at the limit"});
    tag_clear(where);
    expect_tag({where, ": cleared at the limit"});
    for (int lane = 0; lane < 4; lane++) begin
      made_records(flows[lane], 3, 100);
    end
    wait_made(where);
    expect_tag({where, ": beyond the limit"});
    tag_clear(where);
    expect_tag({where, ": cleared beyond the limit"});
    made_records(flows[3], 1, 24);
    wait_made(where);
    expect_tag({where, ": one failure after the clear"});
    $display("BENCH INFO saturation: %0d failing beats at the pins, TAG_FAILURES %h", tag_seen, tag_expected());

    tag_after_reset(RESET_CORE);
  endtask

  // RUNNING SECTIONS
  task automatic run_steps(input int section, input int base);
    for (int step = section_first[section]; step < section_end[section]; step++) begin
      if (abort_section) begin
        break;
      end
      case (step_kind[step])
        STEP_SEGMENT: begin
          push_segment(step_a[step]);
        end
        STEP_WRITE, STEP_READ: begin
          if (!step_flags[step][1]) begin
            fence();
          end
          if (!abort_section) begin
            case_access(step);
          end
        end
        STEP_FENCE: begin
          fence();
        end
        STEP_BARRIER: begin
          fence();
          wait_items(base + step_bound[step]);
        end
        STEP_WAIT: begin
          wait_core(step_a[step]);
        end
        STEP_MEASURE: begin
          mark_start.push_back(step_a[step]);
          mark_bound.push_back(pushed_segment.size());
          mark_name.push_back(step_a[step] != 0 ? "" : figure_name);
          mark_floor.push_back(step_a[step] != 0 ? 0.0 : figure_floor);
          mark_ceiling.push_back(step_a[step] != 0 ? 0.0 : figure_ceiling);
          if (step_a[step] == 0) begin
            figure_name = "";
            figure_floor = 0.0;
            figure_ceiling = 0.0;
          end
        end
        STEP_NAME: begin
          string words[$];
          split_words(step_name[step], words);
          figure_name = words[0];
          figure_floor = (words.size() > 1) ? words[1].atoreal() : 0.0;
          figure_ceiling = (words.size() > 2) ? words[2].atoreal() : 0.0;
        end
        STEP_PARAM: begin
          if (step_a[step] == 1) begin
            out_ready_pct = step_b[step];
          end else begin
            rsync_ready_pct = step_b[step];
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic run_section(input int section, input int inject);
    int base;
    register_section(section, base);
    section_accepted = 0;
    abort_section = 1'b0;
    if (inject != 0) begin
      fork
        run_steps(section, base);
        inject_fabric_reset(section);
      join
    end else begin
      run_steps(section, base);
    end
    if (!abort_section) begin
      fence();
      wait_items(live_item.size());
    end
    abort_section = 1'b0;
  endtask

  // MAIN
  initial begin
    int sections;
    real initial_reset_ns;

    failures = 0;
    misses = 0;
    period_ns = 0.0;
    fabric_ns = 0.0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_bytes = '0;
    in_flow = '0;
    in_seq = '0;
    in_len = '0;
    out_ready = 1'b0;
    rsync_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    core_cycle = 0;
    progress_cycle = 0;
    grace_edge = 0;
    quiet = 1'b0;
    monitor_enable = 1'b0;
    ingress_enable = 1'b0;
    presented_lane = -1;
    section_accepted = 0;
    beats_accepted = 0;
    data_beats_seen = 0;
    status_beats_seen = 0;
    resync_seen = 0;
    measuring = 1'b0;
    measure_bytes = 0;
    measure_start = 0;
    figure_name = "";
    figure_floor = 0.0;
    figure_ceiling = 0.0;
    figure_count = 0;
    figure_short = "";
    ahb_busy = 1'b0;
    ahb_started = 1'b0;
    inject_hold = 1'b0;
    made_total = 0;
    tag_seen = 0;
    tag_sticky = 1'b0;
    probe_hold = 1'b0;
    probe_release = -1;
    abort_section = 1'b0;
    live_lowest = 0;
    pushed_prefix = 0;
    out_ready_pct = 100;
    rsync_ready_pct = 100;
    timeout_cycles = 400000;
    for (int lane = 0; lane < 4; lane++) begin
      lane_segment[lane] = 0;
      lane_beat[lane] = 0;
      lane_open[lane] = 1'b0;
      lane_ready_run[lane] = 0;
      lane_ready_longest[lane] = 0;
      lane_longest_segment[lane] = 0;
    end
    for (int flow = 0; flow < 256; flow++) begin
      data_registered[flow] = 0;
      data_received[flow] = 0;
      flow_valid[flow] = 1'b0;
      flow_named[flow] = 1'b0;
      flow_active[flow] = 1'b0;
      flow_free[flow] = 1'b0;
      flow_next_seq[flow] = 0;
      made_flow[flow] = 1'b0;
      made_record[flow] = '0;
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ingress_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    idle_random = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    egress_random = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003);
    host_random = 32'h2545_F491 ^ (seed * 32'h0100_0001);
    if (ingress_random == 0 || egress_random == 0 || host_random == 0) begin
      fail($sformatf("seed %0d gives a zero random state", seed));
    end
    begin
      real requested;
      if (!$value$plusargs("period_ns=%f", requested)) begin
        requested = 0.943;
      end
      // The fabric clock keeps its ratio to the core clock.
      fabric_ns = requested * 2.5 / 0.943;
      core_drive_ns = requested * 0.1;
      fabric_drive_ns = fabric_ns * 0.1;
      period_ns = requested;
    end

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    read_case($sformatf("%s/%s.txt", cases_dir, test_name));
    sections = section_first.size();
    $display("BENCH INFO test %s seed %0d: %0d steps, %0d segments, %0d beats, %0d expected items, %0d sections",
             test_name, seed, step_kind.size(), segment_flow.size(), beat_store.size(), item_kind.size(), sections);

    // Power-on reset
    initial_reset_ns = (test_name == "reset_both") ? RESET_MIN_NS : 40.0;
    core_rise = -1.0;
    fabric_rise = -1.0;
    #(0.05);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(initial_reset_ns);
    avoid_edges();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    monitor_enable = 1'b1;
    quiet = 1'b1;
    grace_edge = core_cycle;
    wait_core_side_up("power-on reset");
    expect_read(ADDR_CTX0, 32'h0, 32'h0, 1'b0, "CTX0 after power-on reset");
    ingress_enable = 1'b1;

    // Case sections
    for (int section = 0; section < sections; section++) begin
      int inject;
      string where;
      inject = 0;
      if (section == 0 && test_name == "reset_fabric") begin
        inject = RESET_FABRIC;
      end
      if ((test_name == "reset_core" || test_name == "reset_fabric") && sections < 2) begin
        fail("a reset run needs a Z line in its case");
      end
      run_section(section, inject);
      where = $sformatf("reset of case line %0d", step_line[section_end[section]]);
      if (section == 0 && test_name == "reset_core") begin
        if (section_reset[section] != RESET_CORE) begin
          fail("the first Z line of the reset_core case is not a core reset");
        end
        inject_core_reset({"core reset in mid-traffic in place of the ", where});
      end else if (section_reset[section] != 0) begin
        reset_with_checks(section_reset[section], RESET_MIN_NS, where);
      end
    end

    // Bench additions
    if (test_name == "ahb") begin
      host_corners();
    end
    if (test_name == "tag_status") begin
      tag_checks();
    end
    if (test_name == "tag_saturate") begin
      tag_saturate();
    end
    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both") begin
      int kind;
      kind = test_name == "reset_core" ? RESET_CORE : test_name == "reset_fabric" ? RESET_FABRIC : RESET_BOTH;
      sweep(kind);
      if (kind == RESET_CORE) begin
        sweep_back_to_back();
      end
      if (kind == RESET_FABRIC) begin
        reset_access_checks();
      end
      if (kind == RESET_BOTH) begin
        reset_both_request();
      end
      liveness("after the sweep");
    end

    // Drain and final checks
    wait_core(64);

    for (int lane = 0; lane < 4; lane++) begin
      $display("BENCH INFO lane %0d: longest segment %0d beats, in_lane_ready high %0d cycles in a row inside a segment",
               lane, lane_longest_segment[lane], lane_ready_longest[lane]);
      if (lane_longest_segment[lane] >= BURST_BEATS && lane_ready_longest[lane] < BURST_READY) begin
        fail($sformatf("lane %0d never held in_lane_ready high for %0d cycles in a row inside a segment", lane,
                       BURST_READY));
      end
    end
    for (int flow = 0; flow < 256; flow++) begin
      if (data_queue[flow].size() != 0 || status_pending[flow].size() != 0 || resync_queue[flow].size() != 0) begin
        fail($sformatf("flow %0d has items never seen", flow));
      end
      if (shadow_queue[flow].size() != 0) begin
        fail($sformatf("flow %0d has %0d ingress beats that never left", flow, shadow_queue[flow].size()));
      end
    end
    if (!ingress_idle()) begin
      fail("segments left undriven");
    end
    if (ports_failed || failures != 0) begin
      fail("port checks failed");
    end
    if (misses != 0) begin
      fail($sformatf("%0d checks missed", misses));
    end
    $display("BENCH INFO %0d beats in, %0d data beats, %0d status beats, %0d resync requests out",
             beats_accepted, data_beats_seen, status_beats_seen, resync_seen);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
