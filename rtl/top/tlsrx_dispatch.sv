// Lane input registers, lane credits and the per-lane ingress ready flags.
module tlsrx_dispatch
  import tlsrx_context_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  // INGRESS STAGE
  input  logic               ingress_valid,
  input  logic               ingress_sop,
  input  logic               ingress_eop,
  input  logic [1:0]         ingress_lane,
  input  logic [15:0]        ingress_len,
  output logic [3:0]         in_lane_ready,

  // LANE BEAT FROM THE WALKER
  input  logic               beat_valid,
  input  logic [1:0]         beat_lane,
  input  logic [5:0]         beat_entry,
  input  logic [127:0]       beat_data,
  input  logic               beat_sop,
  input  logic               beat_eop,
  input  logic [3:0]         beat_bytes,
  input  logic [31:0]        beat_seq,
  input  logic [15:0]        beat_dup,
  input  logic [1:0]         beat_descriptor_count,
  input  descriptor_t        beat_descriptor0,
  input  descriptor_t        beat_descriptor1,
  input  logic               beat_notified,

  // HOLDS
  input  logic [3:0]         notice_release,
  input  logic [3:0]         start_hold,
  input  logic [3:0]         command_hold,
  output logic [3:0]         lane_quiet,
  output logic [3:0]         lane_sealed,

  // LANE INPUT PORTS
  output logic [3:0]         lin_valid,
  output logic [3:0][127:0]  lin_data,
  output logic [3:0][5:0]    lin_entry,
  output logic [3:0]         lin_sop,
  output logic [3:0]         lin_eop,
  output logic [3:0][3:0]    lin_bytes,
  output logic [3:0][31:0]   lin_seq,
  output logic [3:0][15:0]   lin_dup,
  output logic [3:0][1:0]    lin_desc_count,
  output logic [3:0][3:0]    lin_desc0_start,
  output logic [3:0][1:0]    lin_desc0_kind,
  output logic [3:0][14:0]   lin_desc0_position,
  output logic [3:0][14:0]   lin_desc0_length,
  output logic [3:0][63:0]   lin_desc0_record,
  output logic [3:0][39:0]   lin_desc0_header,
  output logic [3:0][31:0]   lin_desc0_record_seq,
  output logic [3:0]         lin_desc0_key256,
  output logic [3:0]         lin_desc0_notify,
  output logic [3:0][3:0]    lin_desc1_start,
  output logic [3:0][1:0]    lin_desc1_kind,
  output logic [3:0][14:0]   lin_desc1_position,
  output logic [3:0][14:0]   lin_desc1_length,
  output logic [3:0][63:0]   lin_desc1_record,
  output logic [3:0][39:0]   lin_desc1_header,
  output logic [3:0][31:0]   lin_desc1_record_seq,
  output logic [3:0]         lin_desc1_key256,
  output logic [3:0]         lin_desc1_notify,
  input  logic [3:0]         lin_beat_pop,
  input  logic [3:0][1:0]    lin_desc_pop
);

  localparam int BEAT_CREDITS = 16;
  localparam int DESCRIPTOR_CREDITS = 8;

  // LANE INPUT REGISTERS
  // Each lane has its own copy of the data registers, and all copies load every beat. One shared set
  // spanned all four lanes and left its nets over the slew limit along the lanes' pin edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lin_valid[i] <= beat_valid && beat_lane == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (beat_valid) begin
        lin_data[i] <= beat_data;
        lin_entry[i] <= beat_entry;
        lin_sop[i] <= beat_sop;
        lin_eop[i] <= beat_eop;
        lin_bytes[i] <= beat_bytes;
        lin_seq[i] <= beat_seq;
        lin_dup[i] <= beat_dup;
        lin_desc_count[i] <= beat_descriptor_count;
        lin_desc0_start[i] <= beat_descriptor0.start;
        lin_desc0_kind[i] <= beat_descriptor0.kind;
        lin_desc0_position[i] <= beat_descriptor0.position;
        lin_desc0_length[i] <= beat_descriptor0.length;
        lin_desc0_record[i] <= beat_descriptor0.record;
        lin_desc0_header[i] <= {8'd20 + 8'(beat_descriptor0.record_type), 16'h0303, 1'b0, beat_descriptor0.length};
        lin_desc0_record_seq[i] <= beat_descriptor0.record_start;
        lin_desc0_key256[i] <= beat_descriptor0.key256;
        lin_desc0_notify[i] <= beat_descriptor0.notify;
        lin_desc1_start[i] <= beat_descriptor1.start;
        lin_desc1_kind[i] <= beat_descriptor1.kind;
        lin_desc1_position[i] <= beat_descriptor1.position;
        lin_desc1_length[i] <= beat_descriptor1.length;
        lin_desc1_record[i] <= beat_descriptor1.record;
        lin_desc1_header[i] <= {8'd20 + 8'(beat_descriptor1.record_type), 16'h0303, 1'b0, beat_descriptor1.length};
        lin_desc1_record_seq[i] <= beat_descriptor1.record_start;
        lin_desc1_key256[i] <= beat_descriptor1.key256;
        lin_desc1_notify[i] <= beat_descriptor1.notify;
      end
    end
  end

  // PER-LANE STATE
  // A beat reserves one beat credit and two descriptor credits at the ingress stage. The unused
  // descriptor credits return when the beat has reached the lane. The gap after a segment end
  // lasts until the notice hold of that segment is known.
  logic [3:0][4:0]  beat_used;
  logic [3:0][3:0]  descriptor_used;
  logic [3:0]       segment_open;
  logic [3:0][15:0] segment_left;
  logic [3:0][2:0]  gap;
  logic [3:0]       notice_hold;
  logic [3:0][2:0]  quiet_count;
  logic [3:0]       notified;
  logic [3:0]       ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_used <= '0;
      descriptor_used <= '0;
      segment_open <= 4'd0;
      segment_left <= '0;
      gap <= '0;
      notice_hold <= 4'd0;
      notified <= 4'd0;
      ready_before <= 4'd0;
      quiet_count <= '0;
      in_lane_ready <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic        arrive;
        logic        send;
        logic [4:0]  beats;
        logic [3:0]  descriptors;
        logic        open;
        logic [15:0] left;
        logic [2:0]  gap_next;
        logic        hold;
        logic        may_end;
        logic        held_for_command;
        logic        held_for_notice;

        arrive = ingress_valid && ingress_lane == 2'(i);
        send = lin_valid[i];

        beats = beat_used[i] + {4'd0, arrive} - {4'd0, lin_beat_pop[i]};
        descriptors = descriptor_used[i] + (arrive ? 4'd2 : 4'd0) - (send ? 4'd2 - 4'(lin_desc_count[i]) : 4'd0)
                    - 4'(lin_desc_pop[i]);

        open = segment_open[i];
        left = segment_left[i];
        gap_next = (gap[i] != 3'd0) ? gap[i] - 3'd1 : 3'd0;
        if (arrive) begin
          if (ingress_sop) begin
            open = !ingress_eop;
            left = ingress_len - 16'd16;
          end else begin
            open = !ingress_eop;
            left = left - 16'd16;
          end
          if (ingress_eop) begin
            gap_next = 3'd4;
          end
        end

        hold = notice_hold[i];
        if (notified[i]) begin
          hold = 1'b1;
        end else if (notice_release[i]) begin
          hold = 1'b0;
        end

        // The next beat could end a segment, and the walker must see that end before the
        // lane's next segment starts.
        may_end = !open || left <= 16'd16;
        held_for_command = command_hold[i] && !open;
        held_for_notice = start_hold[i] && !open;

        beat_used[i] <= beats;
        descriptor_used[i] <= descriptors;
        segment_open[i] <= open;
        segment_left[i] <= left;
        gap[i] <= gap_next;
        notice_hold[i] <= hold;
        notified[i] <= beat_valid && beat_lane == 2'(i) && beat_notified;
        ready_before[i] <= in_lane_ready[i];
        in_lane_ready[i] <= enable
                         && beats <= 5'(BEAT_CREDITS - 2)
                         && descriptors <= 4'(DESCRIPTOR_CREDITS - 4)
                         && !hold
                         && !held_for_command
                         && !held_for_notice
                         && gap_next == 3'd0
                         && !(arrive && ingress_eop)
                         && !(may_end && in_lane_ready[i]);

        if (in_lane_ready[i] || !held_for_command) begin
          quiet_count[i] <= 3'd0;
        end else if (quiet_count[i] != 3'd7) begin
          quiet_count[i] <= quiet_count[i] + 3'd1;
        end
      end
    end
  end

  // No first beat of the lane can arrive at the ingress stage: a segment is open, or in_lane_ready
  // was low in this and the last cycle.
  assign lane_sealed = segment_open | ~(in_lane_ready | ready_before);

  // The lane's last beat left the walk stage at least six cycles ago.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_quiet[i] = quiet_count[i] >= 3'd6;
    end
  end

  // LATENCY CHECK
  // A first beat reaches its lane exactly four cycles after the ingress stage, five after acceptance.
  logic [3:0][3:0] first_beat_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat_history <= '0;
    end else begin
      first_beat_history[0] <= (ingress_valid && ingress_sop) ? 4'(1) << ingress_lane : 4'd0;
      first_beat_history[3:1] <= first_beat_history[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        assert (first_beat_history[3][i] == (lin_valid[i] && lin_sop[i]))
          else $error("first beat of lane %0d missed the five-cycle dispatch latency", i);
      end
    end
  end

endmodule
