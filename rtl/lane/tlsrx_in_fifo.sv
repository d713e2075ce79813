// Lane input queue of beats and descriptors with a planner view and a stream view.
module tlsrx_in_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // WRITE
  // The write fields come straight from the lane's input ports and are taken into the row where the
  // beat would go. The registered valid and count of that beat arrive a cycle later and commit it.
  input  logic         write_valid,
  input  logic [1:0]   write_count,
  input  logic [127:0] write_data,
  input  logic [5:0]   write_entry,
  input  logic         write_sop,
  input  logic         write_eop,
  input  logic [3:0]   write_bytes,
  input  logic [31:0]  write_seq,
  input  logic [15:0]  write_dup,
  input  logic [1:0]   write_desc_count,
  input  logic [173:0] write_desc0,
  input  logic [173:0] write_desc1,

  // PLANNER VIEW
  output logic         plan_valid,
  output logic [5:0]   plan_entry,
  output logic         plan_sop,
  output logic         plan_eop,
  output logic [3:0]   plan_bytes,
  output logic [1:0]   plan_desc_count,
  output logic [5:0]   plan_desc0_head,
  output logic [5:0]   plan_desc1_head,
  input  logic         plan_desc_index,
  output logic [173:0] plan_desc,
  input  logic         plan_pop,

  // STREAM VIEW
  output logic [127:0] stream_data,
  output logic [5:0]   stream_entry,
  output logic         stream_sop,
  output logic         stream_eop,
  output logic [3:0]   stream_bytes,
  output logic [31:0]  stream_seq,
  output logic [15:0]  stream_dup,
  input  logic         stream_pop,
  output logic [173:0] stream_desc,
  input  logic         stream_desc_pop,

  // STATE
  output logic         empty
);

  // BEAT STORE
  logic [127:0] data [16];
  logic [5:0]   entry [16];
  logic         sop [16];
  logic         eop [16];
  logic [3:0]   bytes [16];
  logic [31:0]  seq [16];
  logic [15:0]  dup [16];
  logic [1:0]   desc_count [16];

  logic [4:0]   write_pointer;
  logic [4:0]   plan_pointer;
  logic [4:0]   stream_pointer;
  logic [3:0]   desc_write_pointer;
  logic [3:0]   desc_plan_pointer;
  logic [3:0]   desc_stream_pointer;

  // CAPTURE
  // The row after those committed takes the port fields in every cycle while it is free, so the
  // capture needs no port signal. A beat seen as valid a cycle later is committed there.
  logic [4:0]   beat_target;
  logic         beat_room;
  logic [3:0]   desc_target;
  logic [3:0]   desc_second;
  logic         desc_room;
  logic         desc_second_room;

  assign beat_target = write_pointer + {4'b0, write_valid};
  assign beat_room = beat_target - stream_pointer < 5'd16;
  assign desc_target = desc_write_pointer + (write_valid ? {2'b0, write_count} : 4'd0);
  assign desc_second = desc_target + 4'd1;
  assign desc_room = desc_target - desc_stream_pointer < 4'd8;
  assign desc_second_room = desc_second - desc_stream_pointer < 4'd8;

  // One clock gate for each beat row
  for (genvar row = 0; row < 16; row++) begin : g_beat
    logic row_clock;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_room && beat_target[3:0] == 4'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    logic [189:0] word;

    always_ff @(posedge row_clock) begin
      word <= {write_data, write_entry, write_sop, write_eop, write_bytes, write_seq, write_dup, write_desc_count};
    end

    assign {data[row], entry[row], sop[row], eop[row], bytes[row], seq[row], dup[row], desc_count[row]} = word;
  end

  assign stream_data = data[stream_pointer[3:0]];
  assign stream_bytes = bytes[stream_pointer[3:0]];
  assign stream_seq = seq[stream_pointer[3:0]];
  assign stream_dup = dup[stream_pointer[3:0]];

  // DESCRIPTOR STORE
  logic [173:0] desc [8];

  // One clock gate for each descriptor row, the second descriptor going one place after the first
  for (genvar row = 0; row < 8; row++) begin : g_desc
    logic row_clock;
    logic first_here;
    logic second_here;

    assign first_here = desc_room && desc_target[2:0] == 3'(row);
    assign second_here = desc_second_room && desc_second[2:0] == 3'(row);

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    logic [173:0] word;

    always_ff @(posedge row_clock) begin
      word <= second_here ? write_desc1 : write_desc0;
    end

    assign desc[row] = word;
  end

  assign plan_desc = desc[desc_plan_pointer[2:0] + {2'b0, plan_desc_index}];
  assign stream_desc = desc[desc_stream_pointer[2:0]];

  // PLANNER VIEW REGISTERS
  // The planner's framing fields come from registers loaded for the beat after a pop, so its decisions
  // do not wait for the queue's read multiplexers. A beat becomes visible the cycle after it is stored.
  logic [4:0]   plan_here;
  logic [4:0]   plan_after;
  logic [13:0]  beat_here;
  logic [13:0]  beat_after;
  logic [5:0]   head_word [4];
  logic [1:0]   desc_offset0;

  assign plan_here = plan_pointer;
  assign plan_after = plan_pointer + 5'd1;

  always_comb begin
    beat_here = {entry[plan_here[3:0]], sop[plan_here[3:0]], eop[plan_here[3:0]], bytes[plan_here[3:0]],
                 desc_count[plan_here[3:0]]};
    beat_after = {entry[plan_after[3:0]], sop[plan_after[3:0]], eop[plan_after[3:0]], bytes[plan_after[3:0]],
                  desc_count[plan_after[3:0]]};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] place;
      place = desc_plan_pointer[2:0] + 3'(k);
      head_word[k] = desc[place][173:168];
    end
  end

  assign desc_offset0 = plan_pop ? plan_desc_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= (plan_pop ? plan_after : plan_here) != write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    {plan_entry, plan_sop, plan_eop, plan_bytes, plan_desc_count} <= plan_pop ? beat_after : beat_here;
    plan_desc0_head <= head_word[desc_offset0];
    plan_desc1_head <= head_word[desc_offset0 + 2'd1];
  end

  // STREAM VIEW REGISTERS
  // The stream's control reads start, end and flow from registers loaded for the beat after a pop. The
  // planner has passed that beat long before, so it is always stored.
  logic [3:0]   stream_after;

  assign stream_after = stream_pointer[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (stream_pop) begin
      stream_entry <= entry[stream_after];
      stream_sop <= sop[stream_after];
      stream_eop <= eop[stream_after];
    end else begin
      stream_entry <= entry[stream_pointer[3:0]];
      stream_sop <= sop[stream_pointer[3:0]];
      stream_eop <= eop[stream_pointer[3:0]];
    end
  end

  assign empty = stream_pointer == write_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      plan_pointer <= '0;
      stream_pointer <= '0;
      desc_write_pointer <= '0;
      desc_plan_pointer <= '0;
      desc_stream_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
        desc_write_pointer <= desc_write_pointer + {2'b0, write_count};
      end
      if (plan_pop) begin
        plan_pointer <= plan_pointer + 1'b1;
        desc_plan_pointer <= desc_plan_pointer + {2'b0, plan_desc_count};
      end
      if (stream_pop) begin
        stream_pointer <= stream_pointer + 1'b1;
      end
      if (stream_desc_pop) begin
        desc_stream_pointer <= desc_stream_pointer + 1'b1;
      end
    end
  end

endmodule
