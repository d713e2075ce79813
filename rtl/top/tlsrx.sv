// Top level of the four-lane TLS 1.3 receive engine.
module tlsrx #(
  // Scan chains of each lane; the top's own 16 chains come first
  parameter int LANE_CHAINS = 16,
  localparam int SCAN_CHAINS = 16 + 4 * LANE_CHAINS
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic [31:0]  in_seq,
  input  logic [15:0]  in_len,
  output logic [3:0]   in_lane_ready,

  // EGRESS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_status,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,
  output logic [7:0]   out_flow,
  output logic [31:0]  out_seq,
  output logic [15:0]  out_plain,
  output logic [15:0]  out_dup,

  // RESYNC REQUESTS
  output logic         rsync_valid,
  input  logic         rsync_ready,
  output logic [63:0]  rsync_data,

  // AHB-LITE
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  import tlsrx_context_pkg::*;

  // ==========================================================================
  // RESETS
  // ==========================================================================
  logic       core_reset_n;
  logic       fabric_reset_n;
  logic       lane_reset_n;
  logic [4:0] startup;
  logic       running;

  tlsrx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  tlsrx_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  always_ff @(posedge clk_core) begin
    lane_reset_n <= core_reset_n;
  end

  // Ingress, egress and resync stay idle for 16 cycles after the core reset is released.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      startup <= 5'd0;
    end else if (!startup[4]) begin
      startup <= startup + 5'd1;
    end
  end

  assign running = startup[4];

  // PORTS IN RESET
  // The synchronized resets assert asynchronously, so these ports go idle at the assertion itself
  // and no transfer is taken at the first edge while the logic behind them is in reset. The core
  // ports have synchronizers of their own, one beside each group of ports, which keeps the gates
  // off the core reset tree and close to their pins. A release may differ by a cycle from
  // u_core_reset, which the 16 idle cycles cover.
  logic       ingress_reset_n;
  logic       egress_reset_n;
  logic       resync_reset_n;
  logic       ingress_ready;
  logic [3:0] lane_ready;
  logic       egress_valid;
  logic       resync_valid;
  logic       slave_ready;
  logic       slave_error;

  tlsrx_reset_sync u_ingress_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ingress_reset_n)
  );

  tlsrx_reset_sync u_egress_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (egress_reset_n)
  );

  tlsrx_reset_sync u_resync_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (resync_reset_n)
  );

  assign in_ready = ingress_ready && ingress_reset_n;
  assign in_lane_ready = lane_ready & {4{ingress_reset_n}};
  assign out_valid = egress_valid && egress_reset_n;
  assign rsync_valid = resync_valid && resync_reset_n;
  assign hreadyout = slave_ready || !fabric_reset_n;
  assign hresp = slave_error && fabric_reset_n;

  // ==========================================================================
  // SCAN CHAINS
  // ==========================================================================
  // The layout stitches the top's own chains and drives their outputs. LANE_CHAINS must equal the
  // width of tlsrx_lane's scan ports.
  localparam int TOP_CHAINS = 16;

  logic [3:0][LANE_CHAINS-1:0] lane_scan_out;

  assign scan_out[TOP_CHAINS-1:0] = '0;

  for (genvar i = 0; i < 4; i++) begin : g_lane_scan
    assign scan_out[TOP_CHAINS + LANE_CHAINS * i +: LANE_CHAINS] = lane_scan_out[i];
  end

  // ==========================================================================
  // LANE PORTS
  // ==========================================================================
  logic [3:0]          lin_valid;
  logic [3:0][127:0]   lin_data;
  logic [3:0][5:0]     lin_entry;
  logic [3:0]          lin_sop;
  logic [3:0]          lin_eop;
  logic [3:0][3:0]     lin_bytes;
  logic [3:0][31:0]    lin_seq;
  logic [3:0][15:0]    lin_dup;
  logic [3:0][1:0]     lin_desc_count;
  logic [3:0][3:0]     lin_desc0_start;
  logic [3:0][1:0]     lin_desc0_kind;
  logic [3:0][14:0]    lin_desc0_position;
  logic [3:0][14:0]    lin_desc0_length;
  logic [3:0][63:0]    lin_desc0_record;
  logic [3:0][39:0]    lin_desc0_header;
  logic [3:0][31:0]    lin_desc0_record_seq;
  logic [3:0]          lin_desc0_key256;
  logic [3:0]          lin_desc0_notify;
  logic [3:0][3:0]     lin_desc1_start;
  logic [3:0][1:0]     lin_desc1_kind;
  logic [3:0][14:0]    lin_desc1_position;
  logic [3:0][14:0]    lin_desc1_length;
  logic [3:0][63:0]    lin_desc1_record;
  logic [3:0][39:0]    lin_desc1_header;
  logic [3:0][31:0]    lin_desc1_record_seq;
  logic [3:0]          lin_desc1_key256;
  logic [3:0]          lin_desc1_notify;
  logic [3:0]          lin_beat_pop;
  logic [3:0][1:0]     lin_desc_pop;
  logic [3:0]          lout_valid;
  logic [3:0]          lout_ready;
  logic [3:0][127:0]   lout_data;
  logic [3:0]          lout_status;
  logic [3:0]          lout_sop;
  logic [3:0]          lout_eop;
  logic [3:0][3:0]     lout_bytes;
  logic [3:0][5:0]     lout_entry;
  logic [3:0][31:0]    lout_seq;
  logic [3:0][15:0]    lout_plain;
  logic [3:0][15:0]    lout_dup;
  logic [3:0]          note_valid;
  logic [3:0][5:0]     note_entry;
  logic [3:0][1:0]     note_record;
  logic [3:0][14:0]    note_end;
  logic [3:0]          note_open;
  logic [3:0]          note_full;
  logic [3:0]          note_done;
  logic [3:0]          comb_req_valid;
  logic [3:0]          comb_req_ready;
  logic [3:0][127:0]   comb_req_g;
  logic [3:0][127:0]   comb_req_g2;
  logic [3:0][127:0]   comb_req_h;
  logic [3:0][10:0]    comb_req_n;
  logic [3:0][7:0]     comb_req_id;
  logic [3:0]          comb_rsp_valid;
  logic [3:0][127:0]   comb_rsp_result;
  logic [3:0][7:0]     comb_rsp_id;
  logic [3:0]          cfg_valid;
  logic [3:0]          cfg_ready;
  logic [5:0]          cfg_entry;

  // ==========================================================================
  // TRACKER AND DISPATCH
  // ==========================================================================
  // Host interface
  logic         core_in_reset;
  logic         request_up;
  logic         request_stale;
  logic         access_valid;
  logic         access_write;
  logic [2:0]   access_register;
  logic [31:0]  access_data;
  logic         access_done;
  logic         access_error;
  logic [31:0]  response_data;
  logic [127:0] response_context;
  logic [3:0][255:0] stage_key;
  logic [3:0][127:0] stage_hash;
  logic [3:0][95:0]  stage_iv;
  logic [31:0]  stage_seq;
  logic [63:0]  stage_record;
  logic         request_valid;
  logic         request_done;

  logic               ingress_valid;
  logic               ingress_sop;
  logic               ingress_eop;
  logic [1:0]         ingress_lane;
  logic [15:0]        ingress_len;
  logic               beat_valid;
  logic [1:0]         beat_lane;
  logic [5:0]         beat_entry;
  logic [127:0]       beat_data;
  logic               beat_sop;
  logic               beat_eop;
  logic [3:0]         beat_bytes;
  logic [31:0]        beat_seq;
  logic [15:0]        beat_dup;
  logic [1:0]         beat_descriptor_count;
  descriptor_t        beat_descriptor0;
  descriptor_t        beat_descriptor1;
  logic               beat_notified;
  logic [3:0]         notice_release;
  logic [3:0]         start_hold;
  logic [3:0]         command_hold;
  logic [3:0]         lane_quiet;
  logic [3:0]         lane_sealed;
  logic               resync_push;
  logic [7:0]         resync_flow;
  logic [31:0]        resync_seq;
  logic [2:0]         resync_reason;
  logic               resync_room;
  logic               resync_deferred;
  logic               command_valid;
  logic [2:0]         command_op;
  logic [7:0]         command_flow;
  logic               command_key256;
  logic [31:0]        command_seq;
  logic [63:0]        command_record;
  logic               command_done;
  logic [127:0]       command_context;
  logic               confirm_ignored;

  tlsrx_tracker u_tracker (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .enable                (running),
    .in_valid              (in_valid),
    .in_ready              (ingress_ready),
    .in_data               (in_data),
    .in_sop                (in_sop),
    .in_eop                (in_eop),
    .in_bytes              (in_bytes),
    .in_flow               (in_flow),
    .in_seq                (in_seq),
    .in_len                (in_len),
    .ingress_valid         (ingress_valid),
    .ingress_sop           (ingress_sop),
    .ingress_eop           (ingress_eop),
    .ingress_lane          (ingress_lane),
    .ingress_len           (ingress_len),
    .beat_valid            (beat_valid),
    .beat_lane             (beat_lane),
    .beat_entry            (beat_entry),
    .beat_data             (beat_data),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_bytes            (beat_bytes),
    .beat_seq              (beat_seq),
    .beat_dup              (beat_dup),
    .beat_descriptor_count (beat_descriptor_count),
    .beat_descriptor0      (beat_descriptor0),
    .beat_descriptor1      (beat_descriptor1),
    .beat_notified         (beat_notified),
    .notice_release        (notice_release),
    .start_hold            (start_hold),
    .command_hold          (command_hold),
    .lane_quiet            (lane_quiet),
    .lane_sealed           (lane_sealed),
    .note_valid            (note_valid),
    .note_entry            (note_entry),
    .note_record           (note_record),
    .note_end              (note_end),
    .note_open             (note_open),
    .note_full             (note_full),
    .note_done             (note_done),
    .resync_push           (resync_push),
    .resync_flow           (resync_flow),
    .resync_seq            (resync_seq),
    .resync_reason         (resync_reason),
    .resync_room           (resync_room),
    .resync_deferred       (resync_deferred),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_flow          (command_flow),
    .command_key256        (command_key256),
    .command_seq           (command_seq),
    .command_record        (command_record),
    .command_done          (command_done),
    .command_context       (command_context),
    .confirm_ignored       (confirm_ignored)
  );

  tlsrx_dispatch u_dispatch (
    .clk                   (clk_core),
    .rst_n                 (core_reset_n),
    .enable                (running),
    .ingress_valid         (ingress_valid),
    .ingress_sop           (ingress_sop),
    .ingress_eop           (ingress_eop),
    .ingress_lane          (ingress_lane),
    .ingress_len           (ingress_len),
    .in_lane_ready         (lane_ready),
    .beat_valid            (beat_valid),
    .beat_lane             (beat_lane),
    .beat_entry            (beat_entry),
    .beat_data             (beat_data),
    .beat_sop              (beat_sop),
    .beat_eop              (beat_eop),
    .beat_bytes            (beat_bytes),
    .beat_seq              (beat_seq),
    .beat_dup              (beat_dup),
    .beat_descriptor_count (beat_descriptor_count),
    .beat_descriptor0      (beat_descriptor0),
    .beat_descriptor1      (beat_descriptor1),
    .beat_notified         (beat_notified),
    .notice_release        (notice_release),
    .start_hold            (start_hold),
    .command_hold          (command_hold | cfg_valid),
    .lane_quiet            (lane_quiet),
    .lane_sealed           (lane_sealed),
    .lin_valid             (lin_valid),
    .lin_data              (lin_data),
    .lin_entry             (lin_entry),
    .lin_sop               (lin_sop),
    .lin_eop               (lin_eop),
    .lin_bytes             (lin_bytes),
    .lin_seq               (lin_seq),
    .lin_dup               (lin_dup),
    .lin_desc_count        (lin_desc_count),
    .lin_desc0_start                (lin_desc0_start),
    .lin_desc0_kind                 (lin_desc0_kind),
    .lin_desc0_position             (lin_desc0_position),
    .lin_desc0_length               (lin_desc0_length),
    .lin_desc0_record               (lin_desc0_record),
    .lin_desc0_header               (lin_desc0_header),
    .lin_desc0_record_seq           (lin_desc0_record_seq),
    .lin_desc0_key256               (lin_desc0_key256),
    .lin_desc0_notify               (lin_desc0_notify),
    .lin_desc1_start                (lin_desc1_start),
    .lin_desc1_kind                 (lin_desc1_kind),
    .lin_desc1_position             (lin_desc1_position),
    .lin_desc1_length               (lin_desc1_length),
    .lin_desc1_record               (lin_desc1_record),
    .lin_desc1_header               (lin_desc1_header),
    .lin_desc1_record_seq           (lin_desc1_record_seq),
    .lin_desc1_key256               (lin_desc1_key256),
    .lin_desc1_notify               (lin_desc1_notify),
    .lin_beat_pop          (lin_beat_pop),
    .lin_desc_pop          (lin_desc_pop)
  );

  // ==========================================================================
  // DECRYPT LANES
  // ==========================================================================
  // A key write holds the lane's segment starts from the request until cfg_ready. The lane sees the
  // request only once it is quiet, so every beat accepted before the command is in its queue, and it
  // writes once that queue and its tag check have drained.

  tlsrx_lane u_lane0 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS + LANE_CHAINS * 0 +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[0]),
    .lin_valid       (lin_valid[0]),
    .lin_data        (lin_data[0]),
    .lin_entry       (lin_entry[0]),
    .lin_sop         (lin_sop[0]),
    .lin_eop         (lin_eop[0]),
    .lin_bytes       (lin_bytes[0]),
    .lin_seq         (lin_seq[0]),
    .lin_dup         (lin_dup[0]),
    .lin_desc_count  (lin_desc_count[0]),
    .lin_desc0_start      (lin_desc0_start[0]),
    .lin_desc0_kind       (lin_desc0_kind[0]),
    .lin_desc0_position   (lin_desc0_position[0]),
    .lin_desc0_length     (lin_desc0_length[0]),
    .lin_desc0_record     (lin_desc0_record[0]),
    .lin_desc0_header     (lin_desc0_header[0]),
    .lin_desc0_record_seq (lin_desc0_record_seq[0]),
    .lin_desc0_key256     (lin_desc0_key256[0]),
    .lin_desc0_notify     (lin_desc0_notify[0]),
    .lin_desc1_start      (lin_desc1_start[0]),
    .lin_desc1_kind       (lin_desc1_kind[0]),
    .lin_desc1_position   (lin_desc1_position[0]),
    .lin_desc1_length     (lin_desc1_length[0]),
    .lin_desc1_record     (lin_desc1_record[0]),
    .lin_desc1_header     (lin_desc1_header[0]),
    .lin_desc1_record_seq (lin_desc1_record_seq[0]),
    .lin_desc1_key256     (lin_desc1_key256[0]),
    .lin_desc1_notify     (lin_desc1_notify[0]),
    .lin_beat_pop    (lin_beat_pop[0]),
    .lin_desc_pop    (lin_desc_pop[0]),
    .lout_valid      (lout_valid[0]),
    .lout_ready      (lout_ready[0]),
    .lout_data       (lout_data[0]),
    .lout_status     (lout_status[0]),
    .lout_sop        (lout_sop[0]),
    .lout_eop        (lout_eop[0]),
    .lout_bytes      (lout_bytes[0]),
    .lout_entry      (lout_entry[0]),
    .lout_seq        (lout_seq[0]),
    .lout_plain      (lout_plain[0]),
    .lout_dup        (lout_dup[0]),
    .note_valid      (note_valid[0]),
    .note_entry      (note_entry[0]),
    .note_record     (note_record[0]),
    .note_end        (note_end[0]),
    .note_open       (note_open[0]),
    .note_full       (note_full[0]),
    .note_done       (note_done[0]),
    .comb_req_valid  (comb_req_valid[0]),
    .comb_req_ready  (comb_req_ready[0]),
    .comb_req_g      (comb_req_g[0]),
    .comb_req_g2     (comb_req_g2[0]),
    .comb_req_h      (comb_req_h[0]),
    .comb_req_n      (comb_req_n[0]),
    .comb_req_id     (comb_req_id[0]),
    .comb_rsp_valid  (comb_rsp_valid[0]),
    .comb_rsp_result (comb_rsp_result[0]),
    .comb_rsp_id     (comb_rsp_id[0]),
    .cfg_valid       (cfg_valid[0] && lane_quiet[0]),
    .cfg_ready       (cfg_ready[0]),
    .cfg_entry       (cfg_entry),
    .cfg_key         (stage_key[0]),
    .cfg_hash        (stage_hash[0]),
    .cfg_iv          (stage_iv[0])
  );

  tlsrx_lane u_lane1 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS + LANE_CHAINS * 1 +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[1]),
    .lin_valid       (lin_valid[1]),
    .lin_data        (lin_data[1]),
    .lin_entry       (lin_entry[1]),
    .lin_sop         (lin_sop[1]),
    .lin_eop         (lin_eop[1]),
    .lin_bytes       (lin_bytes[1]),
    .lin_seq         (lin_seq[1]),
    .lin_dup         (lin_dup[1]),
    .lin_desc_count  (lin_desc_count[1]),
    .lin_desc0_start      (lin_desc0_start[1]),
    .lin_desc0_kind       (lin_desc0_kind[1]),
    .lin_desc0_position   (lin_desc0_position[1]),
    .lin_desc0_length     (lin_desc0_length[1]),
    .lin_desc0_record     (lin_desc0_record[1]),
    .lin_desc0_header     (lin_desc0_header[1]),
    .lin_desc0_record_seq (lin_desc0_record_seq[1]),
    .lin_desc0_key256     (lin_desc0_key256[1]),
    .lin_desc0_notify     (lin_desc0_notify[1]),
    .lin_desc1_start      (lin_desc1_start[1]),
    .lin_desc1_kind       (lin_desc1_kind[1]),
    .lin_desc1_position   (lin_desc1_position[1]),
    .lin_desc1_length     (lin_desc1_length[1]),
    .lin_desc1_record     (lin_desc1_record[1]),
    .lin_desc1_header     (lin_desc1_header[1]),
    .lin_desc1_record_seq (lin_desc1_record_seq[1]),
    .lin_desc1_key256     (lin_desc1_key256[1]),
    .lin_desc1_notify     (lin_desc1_notify[1]),
    .lin_beat_pop    (lin_beat_pop[1]),
    .lin_desc_pop    (lin_desc_pop[1]),
    .lout_valid      (lout_valid[1]),
    .lout_ready      (lout_ready[1]),
    .lout_data       (lout_data[1]),
    .lout_status     (lout_status[1]),
    .lout_sop        (lout_sop[1]),
    .lout_eop        (lout_eop[1]),
    .lout_bytes      (lout_bytes[1]),
    .lout_entry      (lout_entry[1]),
    .lout_seq        (lout_seq[1]),
    .lout_plain      (lout_plain[1]),
    .lout_dup        (lout_dup[1]),
    .note_valid      (note_valid[1]),
    .note_entry      (note_entry[1]),
    .note_record     (note_record[1]),
    .note_end        (note_end[1]),
    .note_open       (note_open[1]),
    .note_full       (note_full[1]),
    .note_done       (note_done[1]),
    .comb_req_valid  (comb_req_valid[1]),
    .comb_req_ready  (comb_req_ready[1]),
    .comb_req_g      (comb_req_g[1]),
    .comb_req_g2     (comb_req_g2[1]),
    .comb_req_h      (comb_req_h[1]),
    .comb_req_n      (comb_req_n[1]),
    .comb_req_id     (comb_req_id[1]),
    .comb_rsp_valid  (comb_rsp_valid[1]),
    .comb_rsp_result (comb_rsp_result[1]),
    .comb_rsp_id     (comb_rsp_id[1]),
    .cfg_valid       (cfg_valid[1] && lane_quiet[1]),
    .cfg_ready       (cfg_ready[1]),
    .cfg_entry       (cfg_entry),
    .cfg_key         (stage_key[1]),
    .cfg_hash        (stage_hash[1]),
    .cfg_iv          (stage_iv[1])
  );

  tlsrx_lane u_lane2 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS + LANE_CHAINS * 2 +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[2]),
    .lin_valid       (lin_valid[2]),
    .lin_data        (lin_data[2]),
    .lin_entry       (lin_entry[2]),
    .lin_sop         (lin_sop[2]),
    .lin_eop         (lin_eop[2]),
    .lin_bytes       (lin_bytes[2]),
    .lin_seq         (lin_seq[2]),
    .lin_dup         (lin_dup[2]),
    .lin_desc_count  (lin_desc_count[2]),
    .lin_desc0_start      (lin_desc0_start[2]),
    .lin_desc0_kind       (lin_desc0_kind[2]),
    .lin_desc0_position   (lin_desc0_position[2]),
    .lin_desc0_length     (lin_desc0_length[2]),
    .lin_desc0_record     (lin_desc0_record[2]),
    .lin_desc0_header     (lin_desc0_header[2]),
    .lin_desc0_record_seq (lin_desc0_record_seq[2]),
    .lin_desc0_key256     (lin_desc0_key256[2]),
    .lin_desc0_notify     (lin_desc0_notify[2]),
    .lin_desc1_start      (lin_desc1_start[2]),
    .lin_desc1_kind       (lin_desc1_kind[2]),
    .lin_desc1_position   (lin_desc1_position[2]),
    .lin_desc1_length     (lin_desc1_length[2]),
    .lin_desc1_record     (lin_desc1_record[2]),
    .lin_desc1_header     (lin_desc1_header[2]),
    .lin_desc1_record_seq (lin_desc1_record_seq[2]),
    .lin_desc1_key256     (lin_desc1_key256[2]),
    .lin_desc1_notify     (lin_desc1_notify[2]),
    .lin_beat_pop    (lin_beat_pop[2]),
    .lin_desc_pop    (lin_desc_pop[2]),
    .lout_valid      (lout_valid[2]),
    .lout_ready      (lout_ready[2]),
    .lout_data       (lout_data[2]),
    .lout_status     (lout_status[2]),
    .lout_sop        (lout_sop[2]),
    .lout_eop        (lout_eop[2]),
    .lout_bytes      (lout_bytes[2]),
    .lout_entry      (lout_entry[2]),
    .lout_seq        (lout_seq[2]),
    .lout_plain      (lout_plain[2]),
    .lout_dup        (lout_dup[2]),
    .note_valid      (note_valid[2]),
    .note_entry      (note_entry[2]),
    .note_record     (note_record[2]),
    .note_end        (note_end[2]),
    .note_open       (note_open[2]),
    .note_full       (note_full[2]),
    .note_done       (note_done[2]),
    .comb_req_valid  (comb_req_valid[2]),
    .comb_req_ready  (comb_req_ready[2]),
    .comb_req_g      (comb_req_g[2]),
    .comb_req_g2     (comb_req_g2[2]),
    .comb_req_h      (comb_req_h[2]),
    .comb_req_n      (comb_req_n[2]),
    .comb_req_id     (comb_req_id[2]),
    .comb_rsp_valid  (comb_rsp_valid[2]),
    .comb_rsp_result (comb_rsp_result[2]),
    .comb_rsp_id     (comb_rsp_id[2]),
    .cfg_valid       (cfg_valid[2] && lane_quiet[2]),
    .cfg_ready       (cfg_ready[2]),
    .cfg_entry       (cfg_entry),
    .cfg_key         (stage_key[2]),
    .cfg_hash        (stage_hash[2]),
    .cfg_iv          (stage_iv[2])
  );

  tlsrx_lane u_lane3 (
    .clk_core        (clk_core),
    .rst_core_n      (lane_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_CHAINS + LANE_CHAINS * 3 +: LANE_CHAINS]),
    .scan_out        (lane_scan_out[3]),
    .lin_valid       (lin_valid[3]),
    .lin_data        (lin_data[3]),
    .lin_entry       (lin_entry[3]),
    .lin_sop         (lin_sop[3]),
    .lin_eop         (lin_eop[3]),
    .lin_bytes       (lin_bytes[3]),
    .lin_seq         (lin_seq[3]),
    .lin_dup         (lin_dup[3]),
    .lin_desc_count  (lin_desc_count[3]),
    .lin_desc0_start      (lin_desc0_start[3]),
    .lin_desc0_kind       (lin_desc0_kind[3]),
    .lin_desc0_position   (lin_desc0_position[3]),
    .lin_desc0_length     (lin_desc0_length[3]),
    .lin_desc0_record     (lin_desc0_record[3]),
    .lin_desc0_header     (lin_desc0_header[3]),
    .lin_desc0_record_seq (lin_desc0_record_seq[3]),
    .lin_desc0_key256     (lin_desc0_key256[3]),
    .lin_desc0_notify     (lin_desc0_notify[3]),
    .lin_desc1_start      (lin_desc1_start[3]),
    .lin_desc1_kind       (lin_desc1_kind[3]),
    .lin_desc1_position   (lin_desc1_position[3]),
    .lin_desc1_length     (lin_desc1_length[3]),
    .lin_desc1_record     (lin_desc1_record[3]),
    .lin_desc1_header     (lin_desc1_header[3]),
    .lin_desc1_record_seq (lin_desc1_record_seq[3]),
    .lin_desc1_key256     (lin_desc1_key256[3]),
    .lin_desc1_notify     (lin_desc1_notify[3]),
    .lin_beat_pop    (lin_beat_pop[3]),
    .lin_desc_pop    (lin_desc_pop[3]),
    .lout_valid      (lout_valid[3]),
    .lout_ready      (lout_ready[3]),
    .lout_data       (lout_data[3]),
    .lout_status     (lout_status[3]),
    .lout_sop        (lout_sop[3]),
    .lout_eop        (lout_eop[3]),
    .lout_bytes      (lout_bytes[3]),
    .lout_entry      (lout_entry[3]),
    .lout_seq        (lout_seq[3]),
    .lout_plain      (lout_plain[3]),
    .lout_dup        (lout_dup[3]),
    .note_valid      (note_valid[3]),
    .note_entry      (note_entry[3]),
    .note_record     (note_record[3]),
    .note_end        (note_end[3]),
    .note_open       (note_open[3]),
    .note_full       (note_full[3]),
    .note_done       (note_done[3]),
    .comb_req_valid  (comb_req_valid[3]),
    .comb_req_ready  (comb_req_ready[3]),
    .comb_req_g      (comb_req_g[3]),
    .comb_req_g2     (comb_req_g2[3]),
    .comb_req_h      (comb_req_h[3]),
    .comb_req_n      (comb_req_n[3]),
    .comb_req_id     (comb_req_id[3]),
    .comb_rsp_valid  (comb_rsp_valid[3]),
    .comb_rsp_result (comb_rsp_result[3]),
    .comb_rsp_id     (comb_rsp_id[3]),
    .cfg_valid       (cfg_valid[3] && lane_quiet[3]),
    .cfg_ready       (cfg_ready[3]),
    .cfg_entry       (cfg_entry),
    .cfg_key         (stage_key[3]),
    .cfg_hash        (stage_hash[3]),
    .cfg_iv          (stage_iv[3])
  );

  // ==========================================================================
  // COMBINE, EGRESS AND RESYNC
  // ==========================================================================
  tlsrx_combine u_combine (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .req_valid  (comb_req_valid),
    .req_ready  (comb_req_ready),
    .req_g      (comb_req_g),
    .req_g2     (comb_req_g2),
    .req_h      (comb_req_h),
    .req_n      (comb_req_n),
    .req_id     (comb_req_id),
    .rsp_valid  (comb_rsp_valid),
    .rsp_result (comb_rsp_result),
    .rsp_id     (comb_rsp_id)
  );

  tlsrx_egress u_egress (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .enable      (running),
    .lout_valid  (lout_valid),
    .lout_ready  (lout_ready),
    .lout_data   (lout_data),
    .lout_status (lout_status),
    .lout_sop    (lout_sop),
    .lout_eop    (lout_eop),
    .lout_bytes  (lout_bytes),
    .lout_entry  (lout_entry),
    .lout_seq    (lout_seq),
    .lout_plain  (lout_plain),
    .lout_dup    (lout_dup),
    .out_valid   (egress_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_status  (out_status),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_flow    (out_flow),
    .out_seq     (out_seq),
    .out_plain   (out_plain),
    .out_dup     (out_dup)
  );

  tlsrx_resync u_resync (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .enable      (running),
    .push_valid  (resync_push),
    .push_flow   (resync_flow),
    .push_seq    (resync_seq),
    .push_reason (resync_reason),
    .room        (resync_room),
    .rsync_valid (resync_valid),
    .rsync_ready (rsync_ready),
    .rsync_data  (rsync_data)
  );

  // ==========================================================================
  // HOST INTERFACE
  // ==========================================================================
  tlsrx_ahb u_ahb (
    .clk              (clk_fabric),
    .rst_n            (fabric_reset_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (slave_ready),
    .hresp            (slave_error),
    .hrdata           (hrdata),
    .core_in_reset    (core_in_reset),
    .request_up       (request_up),
    .request_stale    (request_stale),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_register  (access_register),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (response_data),
    .access_context   (response_context),
    .stage_key        (stage_key),
    .stage_hash       (stage_hash),
    .stage_iv         (stage_iv),
    .stage_seq        (stage_seq),
    .stage_record     (stage_record)
  );

  tlsrx_bridge u_bridge (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (fabric_reset_n),
    .access_valid  (access_valid),
    .access_done   (access_done),
    .access_error  (access_error),
    .core_in_reset (core_in_reset),
    .request_up    (request_up),
    .request_stale (request_stale),
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .request_valid (request_valid),
    .request_done  (request_done)
  );

  // The access fields and staging registers hold still while the request is up, also through a fabric
  // reset, and the response registers hold still while the acknowledge is up. The lanes take the key,
  // H and IV straight from the staging registers while cfg_valid is up, which is before request_done.
  tlsrx_config u_config (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .request_valid    (request_valid),
    .request_done     (request_done),
    .request_write    (access_write),
    .request_register (access_register),
    .request_data     (access_data),
    .stage_seq        (stage_seq),
    .stage_record     (stage_record),
    .response_data    (response_data),
    .response_context (response_context),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_entry        (cfg_entry),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_flow     (command_flow),
    .command_key256   (command_key256),
    .command_seq      (command_seq),
    .command_record   (command_record),
    .command_done     (command_done),
    .command_context  (command_context),
    .resync_deferred  (resync_deferred),
    .confirm_ignored  (confirm_ignored),
    .egress_valid     (out_valid),
    .egress_ready     (out_ready),
    .egress_status    (out_status),
    .egress_code      (out_data[7:0])
  );

endmodule
