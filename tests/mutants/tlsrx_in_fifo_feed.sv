// Source, tracker stages, dispatch and lane registers in front of lane 0's input queue.
module tlsrx_in_fifo_feed
  import tlsrx_context_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  // SOURCE
  input  logic         offer,
  input  logic [15:0]  offer_len,
  output logic         lane_ready,

  // WALK STAGE
  input  logic [1:0]   count_wanted,
  input  logic [5:0]   beat_entry,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic [31:0]  beat_seq,
  input  logic [15:0]  beat_dup,
  input  descriptor_t  beat_descriptor0,
  input  descriptor_t  beat_descriptor1,
  input  logic         beat_notified,
  input  logic [3:0]   notice_release,
  input  logic [3:0]   start_hold,
  input  logic [3:0]   command_hold,

  // LANE
  input  logic         plan_pop_wanted,
  input  logic         stream_pop_wanted,
  input  logic         desc_pop_wanted,
  output logic         write_valid,
  output logic [1:0]   write_count,
  output logic [127:0] write_data,
  output logic [5:0]   write_entry,
  output logic         write_sop,
  output logic         write_eop,
  output logic [3:0]   write_bytes,
  output logic [31:0]  write_seq,
  output logic [15:0]  write_dup,
  output logic [1:0]   write_desc_count,
  output logic [173:0] write_desc0,
  output logic [173:0] write_desc1,
  output logic         plan_pop,
  output logic         stream_pop,
  output logic         stream_desc_pop
);

  logic        ingress_valid;
  logic        ingress_sop;
  logic        ingress_eop;
  logic [15:0] ingress_len;

  // SOURCE
  // Lane 0 alone. A beat goes out only while in_lane_ready is high, and the beats of a segment
  // follow the length given with its first beat. The source sees the segment as the dispatch
  // stage will once the beat at the ingress stage has arrived there.
  logic        accepted;
  logic        source_sop;
  logic        source_eop;
  logic [15:0] source_len;
  logic        open_after;
  logic [15:0] left_after;
  logic [3:0]  ready;

  assign lane_ready = ready[0];
  assign accepted = offer && ready[0];

  always_comb begin
    open_after = u_dispatch.segment_open[0];
    left_after = u_dispatch.segment_left[0];
    if (ingress_valid) begin
      open_after = !ingress_eop;
      left_after = (ingress_sop ? ingress_len : u_dispatch.segment_left[0]) - 16'd16;
    end
  end

  assign source_sop = !open_after;
  assign source_len = open_after ? left_after : offer_len;
  assign source_eop = source_len <= 16'd16;

  // TRACKER STAGES
  // Ingress, lookup, split and walk take one cycle each and never stall.
  logic [2:0]  stage_valid;
  logic [2:0]  stage_sop;
  logic [2:0]  stage_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      ingress_valid <= accepted;
      stage_valid <= {stage_valid[1:0], ingress_valid};
    end
  end

  always_ff @(posedge clk) begin
    ingress_sop <= source_sop;
    ingress_eop <= source_eop;
    ingress_len <= source_len;
    stage_sop <= {stage_sop[1:0], ingress_sop};
    stage_eop <= {stage_eop[1:0], ingress_eop};
  end

  // WALKER DESCRIPTOR COUNT
  // At most two a beat, and at most one in a segment's beat that follows a beat with two.
  logic       beat_valid;
  logic       beat_sop;
  logic [1:0] beat_count;
  logic       last_two;

  assign beat_valid = stage_valid[2];
  assign beat_sop = stage_sop[2];

  always_comb begin
    beat_count = (count_wanted == 2'd3) ? 2'd2 : count_wanted;
    if (last_two && !beat_sop && beat_count == 2'd2) begin
      beat_count = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_two <= 1'b0;
    end else if (beat_valid) begin
      last_two <= beat_count == 2'd2;
    end
  end

  // DISPATCH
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
  logic [3:0]          lane_quiet;
  logic [3:0]          lane_sealed;

  tlsrx_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .enable                (enable),
    .ingress_valid         (ingress_valid),
    .ingress_sop           (ingress_sop),
    .ingress_eop           (ingress_eop),
    .ingress_lane          (2'd0),
    .ingress_len           (ingress_len),
    .in_lane_ready         (ready),
    .beat_valid            (beat_valid),
    .beat_lane             (2'd0),
    .beat_entry            (beat_entry),
    .beat_data             (beat_data),
    .beat_sop              (beat_sop),
    .beat_eop              (stage_eop[2]),
    .beat_bytes            (beat_bytes),
    .beat_seq              (beat_seq),
    .beat_dup              (beat_dup),
    .beat_descriptor_count (beat_count),
    .beat_descriptor0      (beat_descriptor0),
    .beat_descriptor1      (beat_descriptor1),
    .beat_notified         (beat_notified),
    .notice_release        (notice_release),
    .start_hold            (start_hold),
    .command_hold          (command_hold),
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
    .lin_desc0_start       (lin_desc0_start),
    .lin_desc0_kind        (lin_desc0_kind),
    .lin_desc0_position    (lin_desc0_position),
    .lin_desc0_length      (lin_desc0_length),
    .lin_desc0_record      (lin_desc0_record),
    .lin_desc0_header      (lin_desc0_header),
    .lin_desc0_record_seq  (lin_desc0_record_seq),
    .lin_desc0_key256      (lin_desc0_key256),
    .lin_desc0_notify      (lin_desc0_notify),
    .lin_desc1_start       (lin_desc1_start),
    .lin_desc1_kind        (lin_desc1_kind),
    .lin_desc1_position    (lin_desc1_position),
    .lin_desc1_length      (lin_desc1_length),
    .lin_desc1_record      (lin_desc1_record),
    .lin_desc1_header      (lin_desc1_header),
    .lin_desc1_record_seq  (lin_desc1_record_seq),
    .lin_desc1_key256      (lin_desc1_key256),
    .lin_desc1_notify      (lin_desc1_notify),
    .lin_beat_pop          (lin_beat_pop),
    .lin_desc_pop          (lin_desc_pop)
  );

  // LANE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lin_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_count <= lin_desc_count[0];
  end

  assign write_data = lin_data[0];
  assign write_entry = lin_entry[0];
  assign write_sop = lin_sop[0];
  assign write_eop = lin_eop[0];
  assign write_bytes = lin_bytes[0];
  assign write_seq = lin_seq[0];
  assign write_dup = lin_dup[0];
  assign write_desc_count = lin_desc_count[0];
  assign write_desc0 = {lin_desc0_start[0], lin_desc0_kind[0], lin_desc0_position[0], lin_desc0_length[0],
                        lin_desc0_record[0], lin_desc0_header[0], lin_desc0_record_seq[0], lin_desc0_key256[0],
                        lin_desc0_notify[0]};
  assign write_desc1 = {lin_desc1_start[0], lin_desc1_kind[0], lin_desc1_position[0], lin_desc1_length[0],
                        lin_desc1_record[0], lin_desc1_header[0], lin_desc1_record_seq[0], lin_desc1_key256[0],
                        lin_desc1_notify[0]};

  // POPS
  // The planner takes stored beats, the stream only beats that the planner has passed, and the
  // stream's descriptor pop only stored descriptors.
  logic [4:0] plan_left;
  logic [4:0] stream_left;
  logic [3:0] desc_left;

  assign plan_pop = plan_pop_wanted && plan_left != 5'd0;
  assign stream_pop = stream_pop_wanted && stream_left != 5'd0;
  assign stream_desc_pop = desc_pop_wanted && desc_left != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_left <= '0;
      stream_left <= '0;
      desc_left <= '0;
    end else begin
      plan_left <= plan_left + 5'(write_valid) - 5'(plan_pop);
      stream_left <= stream_left + 5'(plan_pop) - 5'(stream_pop);
      desc_left <= desc_left + (write_valid ? 4'(write_count) : 4'd0) - 4'(stream_desc_pop);
    end
  end

  // CREDITS
  logic       beat_returned;
  logic       desc_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_returned <= 1'b0;
      desc_returned <= 1'b0;
    end else begin
      beat_returned <= stream_pop;
      desc_returned <= stream_desc_pop;
    end
  end

  assign lin_beat_pop = {3'd0, beat_returned};
  assign lin_desc_pop = {6'd0, 1'b0, desc_returned};

endmodule
