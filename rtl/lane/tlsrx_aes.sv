// AES-128 and AES-256 encryption loop with two interleaved slots and on-the-fly key expansion.
module tlsrx_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [255:0] start_key,
  input  logic         start_key256,
  input  logic [127:0] start_block,
  input  logic [7:0]   start_tag,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [127:0] done_block,
  output logic [7:0]   done_tag
);

  // SLOT STATE
  // The slot in stage one is slot phase, and the other one is in stage two.
  logic                phase;
  logic                head;
  logic [1:0]          busy;
  logic [1:0]          running;
  logic [1:0]          finished;
  logic [1:0][3:0]     round;
  logic [1:0]          wide;
  logic [1:0][7:0]     tag;
  logic [1:0][127:0]   result;

  // KEY REGISTERS
  // The keys follow the slots through the stages instead of sitting in one register per slot, so neither
  // stage selects a key by phase.
  logic [255:0]        key_one;
  logic [255:0]        key_two;

  // LOOP REGISTERS
  logic [127:0]        state;
  logic [127:0]        substituted;
  logic [31:0]         key_substituted;

  // HANDSHAKE
  logic                take;
  logic                start;
  logic                target;
  logic                load_two;
  logic                fill_one;
  logic                fill_two;
  logic [255:0]        loaded_key;
  logic                other_stays;

  assign done_valid = finished[head];
  assign done_block = result[head];
  assign done_tag = tag[head];
  assign take = done_valid && done_ready;

  // A block goes to an idle slot, the one in stage two first, or else to the head slot, which is free
  // when its result leaves in the same cycle.
  assign start_ready = !busy[0] || !busy[1] || take;
  assign start = start_valid && start_ready;
  assign target = !busy[!phase] ? !phase : !busy[phase] ? phase : head;
  assign load_two = start && target != phase;
  assign other_stays = busy[!target] && !(take && head == !target);

  // The wide data registers load whenever the target slot is not running. This keeps done_ready off their
  // selects, and a load without a start only fills registers that no running slot reads.
  assign fill_one = start_valid && target == phase && !running[phase];
  assign fill_two = start_valid && target != phase && !running[!phase];
  assign loaded_key = start_key256 ? start_key : {start_key[255:128], start_key[255:128]};

  // STAGE ONE
  logic [127:0] sbox_out;
  logic [31:0]  key_sbox_out;
  logic [31:0]  last_word;

  for (genvar i = 0; i < 16; i++) begin : g_data_sbox
    tlsrx_aes_sbox u_sbox (
      .value       (state[8*i +: 8]),
      .substituted (sbox_out[8*i +: 8])
    );
  end

  assign last_word = key_one[31:0];

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    tlsrx_aes_sbox u_sbox (
      .value       (last_word[8*i +: 8]),
      .substituted (key_sbox_out[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    substituted <= fill_one ? start_block : sbox_out;
    key_substituted <= key_sbox_out;
  end

  // STAGE TWO
  logic [3:0]   stage_round;
  logic         stage_wide;
  logic [127:0] older;
  logic [127:0] newer;
  logic         first;
  logic         last;
  logic [3:0]   rcon_index;
  logic [7:0]   rcon;
  logic [31:0]  temp;
  logic [127:0] expanded;
  logic [127:0] round_key;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;

  assign stage_round = round[!phase];
  assign stage_wide = wide[!phase];
  assign older = key_two[255:128];
  assign newer = key_two[127:0];
  assign first = stage_round == 4'd0;
  assign last = stage_round == (stage_wide ? 4'd14 : 4'd10);

  // Round constant
  assign rcon_index = stage_wide ? {1'b0, stage_round[3:1]} : stage_round;

  always_comb begin
    case (rcon_index)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      4'd10: rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  // Key expansion
  // AES-256 odd rounds take SubWord alone, every other round RotWord, SubWord and the constant.
  always_comb begin
    if (stage_wide && stage_round[0]) begin
      temp = key_substituted;
    end else begin
      temp = {key_substituted[23:0], key_substituted[31:24]} ^ {rcon, 24'b0};
    end
    expanded[127:96] = older[127:96] ^ temp;
    expanded[95:64] = older[95:64] ^ expanded[127:96];
    expanded[63:32] = older[63:32] ^ expanded[95:64];
    expanded[31:0] = older[31:0] ^ expanded[63:32];
  end

  always_comb begin
    if (first) begin
      round_key = older;
    end else if (stage_wide && stage_round == 4'd1) begin
      round_key = newer;
    end else begin
      round_key = expanded;
    end
  end

  // Round function
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shifted[127 - 8 * (row + 4 * column) -: 8] = substituted[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [3:0][7:0] a;
      logic [3:0][7:0] doubled;
      for (int row = 0; row < 4; row++) begin
        a[row] = shifted[127 - 8 * (row + 4 * column) -: 8];
        doubled[row] = {a[row][6:0], 1'b0} ^ (a[row][7] ? 8'h1b : 8'h00);
      end
      for (int row = 0; row < 4; row++) begin
        mixed[127 - 8 * (row + 4 * column) -: 8] = doubled[row] ^ doubled[(row + 1) % 4] ^ a[(row + 1) % 4] ^ a[(row + 2) % 4] ^ a[(row + 3) % 4];
      end
    end
  end

  always_comb begin
    if (first) begin
      round_out = substituted ^ round_key;
    end else if (last) begin
      round_out = shifted ^ round_key;
    end else begin
      round_out = mixed ^ round_key;
    end
  end

  always_ff @(posedge clk) begin
    state <= fill_two ? start_block ^ start_key[255:128] : round_out;
  end

  // KEY SCHEDULE
  // The key of the slot in stage two moves to stage one with its next round key, and the other moves on
  // unchanged. AES-256 keeps its second round key for round 1, and AES-128 holds its round key in both halves.
  logic [255:0] key_next;

  always_comb begin
    if (first || (stage_wide && stage_round == 4'd1)) begin
      key_next = key_two;
    end else if (stage_wide) begin
      key_next = {newer, expanded};
    end else begin
      key_next = {expanded, expanded};
    end
  end

  always_ff @(posedge clk) begin
    key_two <= fill_one ? loaded_key : key_one;
    key_one <= fill_two ? loaded_key : key_next;
  end

  // SLOT DATAPATH
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (start && target == 1'(s)) begin
        wide[s] <= start_key256;
        tag[s] <= start_tag;
      end
      if (running[s] && 1'(s) != phase && last) begin
        result[s] <= round_out;
      end
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      head <= 1'b0;
      busy <= '0;
      running <= '0;
      finished <= '0;
      round <= '0;
    end else begin
      phase <= !phase;
      if (start && !other_stays) begin
        head <= target;
      end else if (take) begin
        head <= !head;
      end
      for (int s = 0; s < 2; s++) begin
        if (take && head == 1'(s)) begin
          busy[s] <= 1'b0;
          finished[s] <= 1'b0;
        end
        if (running[s] && 1'(s) != phase) begin
          round[s] <= stage_round + 1'b1;
          if (last) begin
            running[s] <= 1'b0;
            finished[s] <= 1'b1;
          end
        end
        if (start && target == 1'(s)) begin
          busy[s] <= 1'b1;
          running[s] <= 1'b1;
          round[s] <= load_two ? 4'd1 : 4'd0;
        end
      end
    end
  end

endmodule
