// Flow tracker: ingress registers, flow contexts, context update queue and the lane walkers.
module tlsrx_tracker
  import tlsrx_context_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  // INGRESS PORT
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_data,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [3:0]         in_bytes,
  input  logic [7:0]         in_flow,
  input  logic [31:0]        in_seq,
  input  logic [15:0]        in_len,

  // INGRESS STAGE TO DISPATCH
  output logic               ingress_valid,
  output logic               ingress_sop,
  output logic               ingress_eop,
  output logic [1:0]         ingress_lane,
  output logic [15:0]        ingress_len,

  // LANE BEAT TO DISPATCH
  output logic               beat_valid,
  output logic [1:0]         beat_lane,
  output logic [5:0]         beat_entry,
  output logic [127:0]       beat_data,
  output logic               beat_sop,
  output logic               beat_eop,
  output logic [3:0]         beat_bytes,
  output logic [31:0]        beat_seq,
  output logic [15:0]        beat_dup,
  output logic [1:0]         beat_descriptor_count,
  output descriptor_t        beat_descriptor0,
  output descriptor_t        beat_descriptor1,
  output logic               beat_notified,

  // LANE HOLDS
  output logic [3:0]         notice_release,
  output logic [3:0]         start_hold,
  output logic [3:0]         command_hold,
  input  logic [3:0]         lane_quiet,
  input  logic [3:0]         lane_sealed,

  // LANE NOTICES
  input  logic [3:0]         note_valid,
  input  logic [3:0][5:0]    note_entry,
  input  logic [3:0][1:0]    note_record,
  input  logic [3:0][14:0]   note_end,
  input  logic [3:0]         note_open,
  input  logic [3:0]         note_full,
  input  logic [3:0]         note_done,

  // RESYNC REQUESTS
  output logic               resync_push,
  output logic [7:0]         resync_flow,
  output logic [31:0]        resync_seq,
  output logic [2:0]         resync_reason,
  input  logic               resync_room,
  output logic               resync_deferred,

  // HOST COMMANDS
  input  logic               command_valid,
  input  logic [2:0]         command_op,
  input  logic [7:0]         command_flow,
  input  logic               command_key256,
  input  logic [31:0]        command_seq,
  input  logic [63:0]        command_record,
  output logic               command_done,
  output logic [127:0]       command_context,
  output logic               confirm_ignored
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] ENTRY_FULL = 2'd0;
  localparam logic [1:0] ENTRY_NOTICE = 2'd1;
  localparam logic [1:0] ENTRY_COMMAND = 2'd2;

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [7:0]   flow;
    logic [20:0]  payload;
  } entry_t;

  // The walker leaves record_end stale in the body phase. Copies taken from a lane walker get it
  // from the record start and length.
  function automatic context_t settle(input context_t c);
    settle = c;
    if (!c.header && (c.state == OFFLOAD || c.state == CANDIDATE || c.state == CONFIRMED)) begin
      settle.record_end = c.record_start + 32'd5 + 32'(c.record_length);
    end
  endfunction

  // ==========================================================================
  // INGRESS STAGE
  // ==========================================================================
  logic [127:0]     ingress_data;
  logic [3:0]       ingress_bytes;
  logic [7:0]       ingress_flow;
  logic [31:0]      ingress_seq;
  logic [3:0][31:0] cursor;
  logic [31:0]      ingress_beat_seq;
  logic [4:0]       ingress_count;
  logic             lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data <= in_data;
    ingress_sop <= in_sop;
    ingress_eop <= in_eop;
    ingress_bytes <= in_bytes;
    ingress_flow <= in_flow;
    ingress_seq <= in_seq;
    ingress_len <= in_len;
  end

  assign ingress_lane = ingress_flow[1:0];
  assign ingress_beat_seq = ingress_sop ? ingress_seq : cursor[ingress_lane];
  assign ingress_count = (ingress_eop && ingress_bytes != 4'd0) ? {1'b0, ingress_bytes} : 5'd16;
  assign lookup = ingress_valid && ingress_sop;

  always_ff @(posedge clk) begin
    if (ingress_valid) begin
      cursor[ingress_lane] <= ingress_beat_seq + 32'd16;
    end
  end

  // ==========================================================================
  // CONTEXT MEMORIES AND VALID BITS
  // ==========================================================================
  logic         port_write;
  logic         port_read;
  logic [7:0]   port_address;
  context_t     port_write_data;
  logic [127:0] context_read;
  logic [127:0] record_read;
  logic [63:0]  port_write_abandon;
  context_t     memory_context;
  logic [63:0]  memory_abandon;
  logic [255:0] flow_valid;
  logic         set_valid;
  logic [7:0]   set_valid_flow;

  tlsrx_sram_256x128 u_ctx_ram (
    .clk        (clk),
    .enable     (port_read || port_write),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data[127:0]),
    .read_data  (context_read)
  );

  // The record number word: [63:0] the record number, [127:64] the number of the record whose
  // abandon is stashed until the flow's next segment (valid with stash set).
  tlsrx_sram_256x128 u_recnum_ram (
    .clk        (clk),
    .enable     (port_read || port_write),
    .write      (port_write),
    .address    (port_address),
    .write_data ({port_write_abandon, port_write_data[191:128]}),
    .read_data  (record_read)
  );

  assign memory_context = {record_read[63:0], context_read};
  assign memory_abandon = record_read[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid <= '0;
    end else if (set_valid) begin
      flow_valid[set_valid_flow] <= 1'b1;
    end
  end

  // ==========================================================================
  // LOOKUP STAGE REGISTERS
  // ==========================================================================
  logic         lookup_valid;
  logic [127:0] lookup_data;
  logic         lookup_sop;
  logic         lookup_eop;
  logic [3:0]   lookup_bytes;
  logic [4:0]   lookup_count;
  logic [7:0]   lookup_flow;
  logic [31:0]  lookup_seq;
  logic [31:0]  lookup_end;
  logic         lookup_flow_valid;
  logic         lookup_owner_hit;
  logic [31:0]  lookup_owner_finish;
  logic         owner_hit_early;
  logic [31:0]  owner_finish_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data <= ingress_data;
    lookup_sop <= ingress_sop;
    lookup_eop <= ingress_eop;
    lookup_bytes <= ingress_bytes;
    lookup_count <= ingress_count;
    lookup_flow <= ingress_flow;
    lookup_seq <= ingress_beat_seq;
    lookup_end <= ingress_seq + 32'(ingress_len);
    lookup_flow_valid <= flow_valid[ingress_flow];
    lookup_owner_hit <= owner_hit_early;
    lookup_owner_finish <= owner_finish_early;
  end

  // ==========================================================================
  // LANE WALKER STATE
  // ==========================================================================
  context_t         lane_context [4];
  logic [3:0]       lane_context_valid;
  logic [3:0][7:0]  lane_flow;
  logic [3:0]       lane_owner;
  logic [3:0]       lane_fragment;
  logic [3:0][15:0] lane_dup_left;
  logic [3:0][4:0]  lane_dup_head;
  logic [3:0][16:0] lane_end_left;
  logic [3:0]       lane_run_pending;
  logic [3:0]       lane_window_valid;
  logic [3:0]       lane_notified;
  logic [3:0]       lane_restart;
  logic [3:0]       lane_resent;

  // ==========================================================================
  // UPDATE QUEUE
  // ==========================================================================
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [3:0]               queue_count;
  entry_t                   write_back;
  entry_t                   notice_entry;
  entry_t                   command_entry;
  logic                     notice_insert;
  logic                     command_insert;
  logic                     queue_pop;
  entry_t                   head;
  logic                     write_back_valid;
  logic [1:0]               write_back_lane;

  // Incoming notice register and its owner lane
  logic                     notice_held;
  logic [1:0]               notice_lane;
  logic [5:0]               notice_slot_entry;
  notice_t                  notice_fields;
  logic                     notice_done;

  // ==========================================================================
  // LOOKUP MERGE
  // ==========================================================================
  // No lookup of a lane's flow takes place while a notice of that lane waits in the queue.
  context_t merged;

  // A write-back waiting in the queue refers to its lane's walker copy, and the lane starts no
  // segment until it is written. So a flow's newest copy is its lane's copy while the lane owns it,
  // and the memory otherwise.
  // The owner match and the settled record end are prepared in the ingress stage. A lane's copy
  // and owner stay unchanged while a first beat of the lane is in the ingress or lookup stage: its
  // previous segment has been walked, and notices and commands for the lane wait meanwhile.
  context_t owner_pick;

  always_comb begin
    context_t c;
    c = lane_context[ingress_lane];
    owner_hit_early = lane_owner[ingress_lane] && lane_flow[ingress_lane] == ingress_flow;
    owner_finish_early = c.record_start + 32'd5 + 32'(c.record_length);
  end

  always_comb begin
    context_t c;
    c = lane_context[lookup_flow[1:0]];
    owner_pick = c;
    if (!c.header && (c.state == OFFLOAD || c.state == CANDIDATE || c.state == CONFIRMED)) begin
      owner_pick.record_end = lookup_owner_finish;
    end
  end

  assign merged = lookup_owner_hit ? owner_pick : memory_context;

  // ==========================================================================
  // SEGMENT STAGE
  // ==========================================================================
  logic         split_valid;
  logic [127:0] split_data;
  logic         split_sop;
  logic         split_eop;
  logic [3:0]   split_bytes;
  logic [4:0]   split_count;
  logic [7:0]   split_flow;
  logic [31:0]  split_seq;
  logic [31:0]  split_end;
  logic         split_flow_valid;
  context_t     split_context;
  logic [63:0]  split_abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_data <= lookup_data;
    split_sop <= lookup_sop;
    split_eop <= lookup_eop;
    split_bytes <= lookup_bytes;
    split_count <= lookup_count;
    split_flow <= lookup_flow;
    split_seq <= lookup_seq;
    split_end <= lookup_end;
    if (lookup_sop) begin
      split_flow_valid <= lookup_flow_valid;
      split_context <= merged;
      split_abandon <= memory_abandon;
    end
  end

  context_t    started;
  logic        started_fragment;
  logic [15:0] started_dup_left;
  logic [4:0]  started_dup_head;
  logic [16:0] started_end_left;
  logic        started_run_pending;
  logic        started_window_valid;
  logic        started_restart;
  logic        started_resent;
  descriptor_t started_opening;

  tlsrx_segment u_segment (
    .context_in   (split_context),
    .abandon_in   (split_abandon),
    .valid_in     (split_flow_valid),
    .segment_seq  (split_seq),
    .segment_end  (split_end),
    .context_out  (started),
    .fragment     (started_fragment),
    .dup_left     (started_dup_left),
    .dup_head     (started_dup_head),
    .end_left     (started_end_left),
    .run_pending  (started_run_pending),
    .window_valid (started_window_valid),
    .restart      (started_restart),
    .resent       (started_resent),
    .opening      (started_opening)
  );

  // ==========================================================================
  // WALK STAGE
  // ==========================================================================
  logic         walk_valid;
  logic [127:0] walk_data;
  logic         walk_sop;
  logic         walk_eop;
  logic [3:0]   walk_bytes;
  logic [4:0]   walk_count;
  logic [7:0]   walk_flow;
  logic [31:0]  walk_seq;

  // Walker state of the beat in the walk stage, chosen one stage early: the segment stage for a
  // first beat, the walker's own result when the lane's previous beat is in the walk stage, else
  // the lane's registers. The choice stays off the walker's one-cycle loop.
  context_t     walker_context;
  logic         walker_context_valid;
  logic         walker_fragment;
  logic [15:0]  walker_dup_left;
  logic [4:0]   walker_dup_head;
  logic [16:0]  walker_end_left;
  logic         walker_run_pending;
  logic         walker_window_valid;
  logic         walker_notified;
  logic         walker_restart;
  logic         walker_resent;
  descriptor_t  walker_opening;
  logic [1:0]   walk_lane;
  logic [1:0]   split_lane;
  logic         forward;
  context_t     walked;
  logic [15:0]  walked_dup_left;
  logic [4:0]   walked_dup_head;
  logic [16:0]  walked_end_left;
  logic         walked_run_pending;
  logic         walked_window_valid;
  logic         walked_notified;
  logic         walked_restart;

  assign walk_lane = walk_flow[1:0];
  assign split_lane = split_flow[1:0];
  assign forward = walk_valid && walk_lane == split_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_data <= split_data;
    walk_sop <= split_sop;
    walk_eop <= split_eop;
    walk_bytes <= split_bytes;
    walk_count <= split_count;
    walk_flow <= split_flow;
    walk_seq <= split_seq;
    if (split_sop) begin
      walker_context <= started;
      walker_context_valid <= split_flow_valid;
      walker_fragment <= started_fragment;
      walker_dup_left <= started_dup_left;
      walker_dup_head <= started_dup_head;
      walker_end_left <= started_end_left;
      walker_run_pending <= started_run_pending;
      walker_window_valid <= started_window_valid;
      walker_notified <= 1'b0;
      walker_restart <= started_restart;
      walker_resent <= started_resent;
      walker_opening <= started_opening;
    end else if (forward) begin
      walker_context <= walked;
      walker_dup_left <= walked_dup_left;
      walker_dup_head <= walked_dup_head;
      walker_end_left <= walked_end_left;
      walker_run_pending <= walked_run_pending;
      walker_window_valid <= walked_window_valid;
      walker_notified <= walked_notified;
      walker_restart <= walked_restart;
      walker_opening <= '0;
    end else begin
      walker_context <= lane_context[split_lane];
      walker_context_valid <= lane_context_valid[split_lane];
      walker_fragment <= lane_fragment[split_lane];
      walker_dup_left <= lane_dup_left[split_lane];
      walker_dup_head <= lane_dup_head[split_lane];
      walker_end_left <= lane_end_left[split_lane];
      walker_run_pending <= lane_run_pending[split_lane];
      walker_window_valid <= lane_window_valid[split_lane];
      walker_notified <= lane_notified[split_lane];
      walker_restart <= lane_restart[split_lane];
      walker_resent <= lane_resent[split_lane];
      walker_opening <= '0;
    end
  end

  logic        walker_push;
  logic        walker_deferred;
  logic [31:0] walker_resync_seq;
  logic [2:0]  walker_resync_reason;

  tlsrx_walker u_walker (
    .context_in       (walker_context),
    .beat_valid_in    (walk_valid),
    .valid_in         (walker_context_valid),
    .fragment_in      (walker_fragment),
    .dup_left_in      (walker_dup_left),
    .dup_head_in      (walker_dup_head),
    .end_left_in      (walker_end_left),
    .run_pending_in   (walker_run_pending),
    .window_valid_in  (walker_window_valid),
    .notified_in      (walker_notified),
    .restart_in       (walker_restart),
    .resent_in        (walker_resent),
    .data             (walk_data),
    .count            (walk_count),
    .seq              (walk_seq),
    .opening          (walker_opening),
    .resync_room      (resync_room),
    .context_out      (walked),
    .dup_left_out     (walked_dup_left),
    .dup_head_out     (walked_dup_head),
    .end_left_out     (walked_end_left),
    .run_pending_out  (walked_run_pending),
    .window_valid_out (walked_window_valid),
    .notified_out     (walked_notified),
    .restart_out      (walked_restart),
    .dup_mask         (beat_dup),
    .descriptor_count (beat_descriptor_count),
    .descriptor0      (beat_descriptor0),
    .descriptor1      (beat_descriptor1),
    .resync_push      (walker_push),
    .resync_seq       (walker_resync_seq),
    .resync_reason    (walker_resync_reason),
    .deferred         (walker_deferred)
  );

  assign beat_valid = walk_valid;
  assign beat_lane = walk_lane;
  assign beat_entry = walk_flow[7:2];
  assign beat_data = walk_data;
  assign beat_sop = walk_sop;
  assign beat_eop = walk_eop;
  assign beat_bytes = walk_bytes;
  assign beat_seq = walk_seq;
  assign beat_notified = walk_valid && walk_eop && walked_notified;
  // The request is registered here and counted by the queue's room flag meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_push <= 1'b0;
      resync_deferred <= 1'b0;
    end else begin
      resync_push <= walk_valid && walker_push;
      resync_deferred <= walk_valid && walker_deferred;
    end
  end

  always_ff @(posedge clk) begin
    resync_flow <= walk_flow;
    resync_seq <= walker_resync_seq;
    resync_reason <= walker_resync_reason;
  end

  // ==========================================================================
  // NOTICES
  // ==========================================================================
  // Each lane has a two-entry buffer. A notice enters the queue when its lane has no beat in the
  // segment or walk stage, so that the lane's walker copy can take it in the same cycle, and no first
  // beat of the lane is on its way to a lookup. From then until the notice is written to memory the
  // lane starts no segment, so that no lookup misses it.
  logic [3:0][1:0][25:0] notice_buffer;
  logic [3:0][1:0]       notice_buffer_count;
  logic [3:0]            lane_busy;
  logic                  notice_take;
  logic [1:0]            notice_pick;
  logic                  notice_pick_valid;
  logic [1:0]            notice_rotation;
  context_t              noticed_lane_context;

  logic [3:0][3:0]       notice_pending;
  logic [3:0]            lane_starting;

  always_comb begin
    lane_busy = 4'd0;
    lane_starting = 4'd0;
    if (split_valid) begin
      lane_busy[split_flow[1:0]] = 1'b1;
    end
    if (walk_valid) begin
      lane_busy[walk_lane] = 1'b1;
    end
    if (ingress_valid && ingress_sop) begin
      lane_starting[ingress_lane] = 1'b1;
    end
    if (lookup_valid && lookup_sop) begin
      lane_starting[lookup_flow[1:0]] = 1'b1;
    end
  end

  // A lane starts no segment while its write-back or one of its notices waits for the memory.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start_hold[i] = notice_held && notice_lane == 2'(i) || notice_pending[i] != 4'd0
                   || write_back_valid && write_back_lane == 2'(i);
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue[k].valid && queue[k].kind == ENTRY_FULL && queue[k].flow[1:0] == 2'(i)) begin
          start_hold[i] = 1'b1;
        end
      end
    end
  end

  // One entry enters the queue in a cycle: a write-back first, then a notice, then a command.
  assign notice_insert = notice_held && !lane_busy[notice_lane] && !lane_starting[notice_lane]
                      && lane_sealed[notice_lane] && queue_count <= 4'd3 && !write_back.valid;
  assign notice_take = !notice_held || notice_insert;

  always_comb begin
    notice_pick_valid = 1'b0;
    notice_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = notice_rotation + 2'(k);
      if (notice_buffer_count[candidate] != 2'd0) begin
        notice_pick_valid = 1'b1;
        notice_pick = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_buffer_count <= '0;
      notice_held <= 1'b0;
      notice_rotation <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [1:0] next_count;
        next_count = notice_buffer_count[i];
        if (notice_take && notice_pick_valid && notice_pick == 2'(i)) begin
          notice_buffer[i][0] <= notice_buffer[i][1];
          next_count = next_count - 2'd1;
        end
        if (note_valid[i]) begin
          notice_buffer[i][next_count[0]] <= {note_entry[i], note_record[i], note_end[i], note_open[i],
                                             note_full[i], note_done[i]};
          next_count = next_count + 2'd1;
        end
        notice_buffer_count[i] <= next_count;
      end
      if (notice_take) begin
        notice_held <= notice_pick_valid;
        if (notice_pick_valid) begin
          notice_rotation <= notice_pick + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (notice_take && notice_pick_valid) begin
      notice_lane <= notice_pick;
      {notice_slot_entry, notice_fields.record, notice_fields.position, notice_fields.open,
       notice_fields.full, notice_done} <= notice_buffer[notice_pick][0];
      notice_fields.valid <= 1'b1;
    end
  end

  always_comb begin
    notice_entry = '0;
    notice_entry.valid = notice_held;
    notice_entry.kind = ENTRY_NOTICE;
    notice_entry.flow = {notice_slot_entry, notice_lane};
    notice_entry.payload[19:0] = notice_fields;
    notice_entry.payload[20] = notice_done;
  end

  // The hold after a notified segment ends when its notice is in memory.
  always_comb begin
    notice_release = 4'd0;
    if (queue_pop && head.kind == ENTRY_NOTICE && head.payload[20]) begin
      notice_release[head.flow[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        notice_pending[i] <= notice_pending[i] + {3'd0, notice_insert && notice_lane == 2'(i)}
                           - {3'd0, queue_pop && head.kind == ENTRY_NOTICE && head.flow[1:0] == 2'(i)};
      end
    end
  end

  tlsrx_notice_apply u_lane_notice (
    .context_in  (lane_context[notice_lane]),
    .notice      (notice_fields),
    .context_out (noticed_lane_context)
  );

  // ==========================================================================
  // LANE STATE UPDATE AND WRITE-BACK
  // ==========================================================================
  logic owner_drop;
  logic [1:0] owner_drop_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_owner <= 4'd0;
      lane_context_valid <= 4'd0;
    end else begin
      if (walk_valid) begin
        lane_context_valid[walk_lane] <= walker_context_valid;
        lane_owner[walk_lane] <= 1'b1;
      end
      if (owner_drop) begin
        lane_owner[owner_drop_lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      lane_context[walk_lane] <= walked;
      lane_flow[walk_lane] <= walk_flow;
      lane_fragment[walk_lane] <= walker_fragment;
      lane_dup_left[walk_lane] <= walked_dup_left;
      lane_dup_head[walk_lane] <= walked_dup_head;
      lane_end_left[walk_lane] <= walked_end_left;
      lane_run_pending[walk_lane] <= walked_run_pending;
      lane_window_valid[walk_lane] <= walked_window_valid;
      lane_notified[walk_lane] <= walked_notified;
      lane_restart[walk_lane] <= walked_restart;
      lane_resent[walk_lane] <= walker_resent;
    end
    if (notice_insert && lane_owner[notice_lane] && lane_context_valid[notice_lane]
        && lane_flow[notice_lane] == notice_entry.flow) begin
      lane_context[notice_lane] <= noticed_lane_context;
    end
  end

  // The write-back entry names the flow, and its context is read from the lane registers when it is
  // written to memory. The lane's next segment waits until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= walk_valid && walk_eop && walker_context_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_back_lane <= walk_lane;
  end

  always_comb begin
    write_back = '0;
    write_back.valid = write_back_valid;
    write_back.kind = ENTRY_FULL;
    write_back.flow = lane_flow[write_back_lane];
  end

  // ==========================================================================
  // HOST COMMANDS
  // ==========================================================================
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_QUEUED
  } command_state_t;

  command_state_t command_state;
  logic           command_committed;
  logic           committed_ignored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_hold <= 4'd0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_valid && !command_done) begin
            command_state <= COMMAND_DRAIN;
            command_hold[command_flow[1:0]] <= 1'b1;
          end
        end
        COMMAND_DRAIN: begin
          if (command_insert) begin
            command_state <= COMMAND_QUEUED;
          end
        end
        default: begin
          if (command_committed) begin
            command_state <= COMMAND_IDLE;
            command_hold <= 4'd0;
          end
        end
      endcase
    end
  end

  assign command_insert = command_state == COMMAND_DRAIN && lane_quiet[command_flow[1:0]] && queue_count <= 4'd2
                       && !write_back.valid && !notice_insert;

  always_comb begin
    command_entry = '0;
    command_entry.valid = command_insert;
    command_entry.kind = ENTRY_COMMAND;
    command_entry.flow = command_flow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      confirm_ignored <= 1'b0;
    end else begin
      command_done <= command_committed;
      confirm_ignored <= command_committed && committed_ignored;
    end
  end


  assign owner_drop = command_committed;
  assign owner_drop_lane = command_flow[1:0];

  // ==========================================================================
  // COMMIT
  // ==========================================================================
  // The lookup of a first beat owns the memory port. A full entry is written in one free cycle. A
  // notice or command is read in one free cycle, the word is registered in the next, and the
  // merged word is written in a later free cycle.
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_CAPTURE,
    COMMIT_WRITE
  } commit_state_t;

  commit_state_t commit_state;
  context_t      commit_word;
  logic [63:0]   commit_abandon;
  logic          commit_valid_bit;
  context_t      head_noticed;
  context_t      head_commanded;
  context_t      head_merged;
  logic [63:0]   head_abandon;
  logic          commit_write;
  logic          commit_read;
  logic          head_ignored;
  logic          head_is_read;

  assign head = queue[0];
  assign head_is_read = head.kind == ENTRY_COMMAND && command_op == OP_READ;

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_CAPTURE) begin
      commit_word <= memory_context;
      commit_abandon <= memory_abandon;
      commit_valid_bit <= flow_valid[head.flow];
    end
  end

  tlsrx_notice_apply u_commit_notice (
    .context_in  (commit_word),
    .notice      (notice_t'(head.payload[19:0])),
    .context_out (head_noticed)
  );

  // Command effect on the context read from memory
  always_comb begin
    logic [2:0]  op;
    logic        key256;
    logic [31:0] seq;
    logic [63:0] record;
    logic        in_progress;
    context_t    c;

    // The config unit holds the operands until the command is done.
    op = command_op;
    key256 = command_key256;
    seq = command_seq;
    record = command_record;
    c = commit_word;
    head_abandon = commit_abandon;
    head_ignored = 1'b0;
    in_progress = c.state == OFFLOAD && decrypted(c);

    case (op)
      OP_SET_KEY: begin
        if (!commit_valid_bit) begin
          c = '0;
        end else begin
          if (in_progress) begin
            c.clear = KIND_ABANDON;
          end else if (c.state != IDLE && c.clear == 2'd0) begin
            c.clear = KIND_CLEAR;
          end
        end
        c.state = IDLE;
        c.seen = 1'b0;
        c.key256 = key256;
        c.fragments = 1'b0;
        c.ciphered = 1'b0;
        c.pending = 1'b0;
        c.full = 1'b0;
        c.header = 1'b0;
      end
      OP_ARM: begin
        if (commit_valid_bit) begin
          // The abandoned record's number moves to the stash word, since the armed one replaces it.
          if (in_progress && !(c.clear == KIND_ABANDON && c.stash)
              || c.clear == KIND_ABANDON && !c.stash) begin
            head_abandon = c.record;
            c.stash = 1'b1;
            c.clear = KIND_ABANDON;
          end else if (c.clear != KIND_ABANDON) begin
            c.clear = KIND_CLEAR;
          end
          c.state = ARMED;
          c.record_end = seq;
          c.record = record;
          c.header = 1'b0;
          c.fragments = 1'b0;
          c.ciphered = 1'b0;
          c.pending = 1'b0;
          c.full = 1'b0;
        end
      end
      OP_PASS: begin
        if (commit_valid_bit) begin
          if (in_progress) begin
            c.clear = KIND_ABANDON;
          end else if (c.state != IDLE && c.clear == 2'd0) begin
            c.clear = KIND_CLEAR;
          end
          c.state = IDLE;
          c.header = 1'b0;
          c.fragments = 1'b0;
          c.ciphered = 1'b0;
          c.pending = 1'b0;
          c.full = 1'b0;
        end
      end
      OP_CONFIRM: begin
        if (commit_valid_bit && c.state == CANDIDATE && c.record[63:32] == seq) begin
          c.state = CONFIRMED;
          c.record = record + 64'(c.record[31:0]);
          c.pending = 1'b0;
          if (c.clear == 2'd0) begin
            c.clear = KIND_CLEAR;
          end
        end else begin
          head_ignored = 1'b1;
        end
      end
      default: begin
      end
    endcase
    head_commanded = c;
  end

  assign head_merged = (head.kind == ENTRY_NOTICE) ? head_noticed : head_commanded;

  // Context as the host reads it
  always_comb begin
    context_t    c;
    logic [31:0] word0;
    logic [31:0] word2;
    c = commit_word;
    word0 = {commit_valid_bit, 25'd0, c.pending, c.fragments, c.key256, c.state};
    case (c.state)
      ARMED: word2 = c.record_end;
      CANDIDATE: word2 = c.record[63:32];
      default: word2 = c.record_start;
    endcase
    command_context = {word0, c.expected, word2, c.record[31:0]};
    if (!commit_valid_bit) begin
      command_context = 128'd0;
    end
  end

  always_comb begin
    commit_write = 1'b0;
    commit_read = 1'b0;
    queue_pop = 1'b0;
    command_committed = 1'b0;
    port_write_data = settle(lane_context[head.flow[1:0]]);
    // A full entry's lane copy has no stash, so its stash word is left as it comes.
    port_write_abandon = head_abandon;
    case (commit_state)
      COMMIT_IDLE: begin
        if (head.valid && !lookup) begin
          if (head.kind == ENTRY_FULL) begin
            commit_write = 1'b1;
            queue_pop = 1'b1;
          end else begin
            commit_read = 1'b1;
          end
        end
      end
      COMMIT_WRITE: begin
        port_write_data = head_merged;
        if (head_is_read) begin
          queue_pop = 1'b1;
          command_committed = 1'b1;
        end else if (!lookup) begin
          commit_write = 1'b1;
          queue_pop = 1'b1;
          command_committed = head.kind == ENTRY_COMMAND;
        end
      end
      default: begin
      end
    endcase
  end

  assign port_read = lookup || commit_read;
  assign port_write = commit_write;
  assign port_address = lookup ? ingress_flow : head.flow;
  assign committed_ignored = head_ignored && command_op == OP_CONFIRM;
  assign set_valid = command_committed && command_op == OP_SET_KEY;
  assign set_valid_flow = head.flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_read) begin
            commit_state <= COMMIT_CAPTURE;
          end
        end
        COMMIT_CAPTURE: begin
          commit_state <= COMMIT_WRITE;
        end
        default: begin
          if (queue_pop) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // QUEUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= 4'd0;
    end else begin
      entry_t [QUEUE_DEPTH-1:0] next;
      logic [3:0]               next_count;
      next = queue;
      next_count = queue_count;
      if (queue_pop) begin
        for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
          next[k] = queue[k + 1];
        end
        next[QUEUE_DEPTH - 1] = '0;
        next_count = next_count - 4'd1;
      end
      if (write_back.valid || notice_insert || command_insert) begin
        next[next_count[2:0]] = write_back.valid ? write_back : (notice_insert ? notice_entry : command_entry);
        next_count = next_count + 4'd1;
      end
      queue <= next;
      queue_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && queue_count < 4'd4;
    end
  end

  // ==========================================================================
  // CHECKS
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_count == 4'(QUEUE_DEPTH) && write_back.valid && !queue_pop))
        else $error("update queue overflow");
      // A lane copy walked from a flow without a context holds never-written fields, which are
      // unknown in a four-state simulation, so the record end is compared only for a valid copy.
      assert (!(lookup_valid && lookup_sop)
              || lookup_owner_hit == (lane_owner[lookup_flow[1:0]] && lane_flow[lookup_flow[1:0]] == lookup_flow)
                 && (!lookup_owner_hit || !lane_context_valid[lookup_flow[1:0]]
                     || lookup_owner_finish == lane_context[lookup_flow[1:0]].record_start + 32'd5
                                               + 32'(lane_context[lookup_flow[1:0]].record_length)))
        else $error("lane copy changed between the ingress and lookup stages");
      for (int i = 0; i < 4; i++) begin
        assert (!(note_valid[i] && notice_buffer_count[i] == 2'd2))
          else $error("notice buffer overflow on lane %0d", i);
      end
    end
  end

endmodule
