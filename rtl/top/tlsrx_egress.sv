// Round-robin merge of the four lane output streams onto the out_ port.
module tlsrx_egress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [3:0]          lout_valid,
  output logic [3:0]          lout_ready,
  input  logic [3:0][127:0]   lout_data,
  input  logic [3:0]          lout_status,
  input  logic [3:0]          lout_sop,
  input  logic [3:0]          lout_eop,
  input  logic [3:0][3:0]     lout_bytes,
  input  logic [3:0][5:0]     lout_entry,
  input  logic [3:0][31:0]    lout_seq,
  input  logic [3:0][15:0]    lout_plain,
  input  logic [3:0][15:0]    lout_dup,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [127:0]        out_data,
  output logic                out_status,
  output logic                out_sop,
  output logic                out_eop,
  output logic [3:0]          out_bytes,
  output logic [7:0]          out_flow,
  output logic [31:0]         out_seq,
  output logic [15:0]         out_plain,
  output logic [15:0]         out_dup
);

  localparam int WIDTH = 207;

  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid;
  logic             skid_valid;
  logic [WIDTH-1:0] incoming;
  logic             incoming_valid;
  logic [1:0]       incoming_lane;
  logic [1:0]       pointer;

  // Prepared next state, one set for each value of out_ready.
  logic             head_valid_taken;
  logic             head_valid_held;
  logic             skid_valid_taken;
  logic             skid_valid_held;
  logic [WIDTH-1:0] head_taken;
  logic [WIDTH-1:0] head_held;
  logic [WIDTH-1:0] skid_held;
  logic [3:0]       grant_taken;
  logic [3:0]       grant_held;
  logic [1:0]       pointer_taken;
  logic [1:0]       pointer_held;

  // INCOMING BEAT
  always_comb begin
    incoming_valid = 1'b0;
    incoming_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (lout_valid[i] && lout_ready[i]) begin
        incoming_valid = 1'b1;
        incoming_lane = 2'(i);
      end
    end
  end

  always_comb begin
    logic [1:0] i;
    i = incoming_lane;
    incoming = {lout_data[i], lout_status[i], lout_sop[i], lout_eop[i], lout_bytes[i], lout_entry[i], i,
                lout_seq[i], lout_plain[i], lout_dup[i]};
  end

  // ROUND ROBIN CHOICE
  function automatic logic [2:0] pick(input logic [3:0] request, input logic [1:0] start);
    pick = 3'b000;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = start + 2'(k);
      if (request[candidate]) begin
        pick = {1'b1, candidate};
      end
    end
  endfunction

  // NEXT STATE
  // Both outcomes are prepared from registers and lane outputs, so out_ready only selects the next
  // value of each register.
  always_comb begin
    logic [1:0] occupancy_taken;
    logic [1:0] occupancy_held;
    logic [2:0] choice;
    logic [3:0] request;

    // Taken: the head leaves in this cycle, and the skid beat or the incoming one replaces it.
    if (out_valid) begin
      head_valid_taken = skid_valid || incoming_valid;
      skid_valid_taken = skid_valid && incoming_valid;
    end else begin
      head_valid_taken = incoming_valid;
      skid_valid_taken = 1'b0;
    end
    head_taken = (out_valid && skid_valid) ? skid : incoming;

    // Held: the head stays if it is valid, and the incoming beat waits in the skid register.
    head_valid_held = out_valid || incoming_valid;
    skid_valid_held = out_valid && (skid_valid || incoming_valid);
    head_held = out_valid ? head : incoming;

    // The skid register takes the incoming beat unless it keeps a beat that stays behind the head.
    skid_held = (out_valid && skid_valid) ? skid : incoming;

    occupancy_taken = {1'b0, head_valid_taken} + {1'b0, skid_valid_taken};
    occupancy_held = {1'b0, head_valid_held} + {1'b0, skid_valid_held};

    // A grant for the next cycle needs room for its beat even if the head then waits.
    request = lout_valid & ~lout_ready;
    choice = pick(request, pointer);
    grant_taken = 4'd0;
    grant_held = 4'd0;
    pointer_taken = pointer;
    pointer_held = pointer;
    if (enable && choice[2] && occupancy_taken <= 2'd1) begin
      grant_taken[choice[1:0]] = 1'b1;
      pointer_taken = choice[1:0] + 2'd1;
    end
    if (enable && choice[2] && occupancy_held <= 2'd1) begin
      grant_held[choice[1:0]] = 1'b1;
      pointer_held = choice[1:0] + 2'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      lout_ready <= 4'd0;
      pointer <= 2'd0;
    end else begin
      out_valid <= out_ready ? head_valid_taken : head_valid_held;
      skid_valid <= out_ready ? skid_valid_taken : skid_valid_held;
      lout_ready <= out_ready ? grant_taken : grant_held;
      pointer <= out_ready ? pointer_taken : pointer_held;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    head <= out_ready ? head_taken : head_held;
    skid <= out_ready ? incoming : skid_held;
  end

  assign {out_data, out_status, out_sop, out_eop, out_bytes, out_flow, out_seq, out_plain, out_dup} = head;

endmodule
