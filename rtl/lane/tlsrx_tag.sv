// Tag check of a record: length block, J0 mask, compare and status beat.
module tlsrx_tag (
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST
  input  logic         start_valid,
  output logic         idle,
  input  logic [5:0]   start_entry,
  input  logic [127:0] start_hash,
  input  logic [127:0] start_head,
  input  logic [127:0] start_tail,

  // KEY AND IV READ
  output logic         key_request,
  output logic         key_wanted,
  output logic [5:0]   key_entry,
  input  logic         key_grant,
  input  logic [255:0] hiv_word,

  // J0 MASK
  output logic         aes_valid,
  input  logic         aes_ready,
  output logic         aes_key256,
  output logic [127:0] aes_block,
  input  logic         mask_valid,
  input  logic [127:0] mask,

  // LENGTH BLOCK
  output logic         ghash_valid,
  input  logic         ghash_ready,
  output logic [127:0] ghash_y,
  output logic [127:0] ghash_x,
  output logic [127:0] ghash_h,
  input  logic         ghash_done,
  input  logic [127:0] ghash_result,

  // STATUS BEAT
  output logic         status_valid,
  input  logic         status_ready,
  output logic [204:0] status_beat
);

  // The key, H and IV are used straight from the memories in the cycle after their read. When the
  // loop or the multiplier is not free in that cycle, the read is repeated, so no copy is kept.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HASH_READ,
    STATE_HASH_START,
    STATE_MASK_READ,
    STATE_MASK_START,
    STATE_WAIT,
    STATE_COMPARE,
    STATE_STATUS
  } state_t;

  state_t       state;
  logic [5:0]   entry;
  logic [127:0] sum;
  logic [127:0] received_tag;
  logic [63:0]  record;
  logic [31:0]  record_seq;
  logic [14:0]  length;
  logic         key256;
  logic         mask_pending;
  logic         hash_pending;
  logic [7:0]   code;
  logic [14:0]  cipher_length;

  assign idle = state == STATE_IDLE;
  assign cipher_length = length - 15'd16;

  // READS
  assign key_request = state == STATE_HASH_READ || state == STATE_MASK_READ;
  assign key_wanted = state == STATE_MASK_READ;
  assign key_entry = entry;

  // J0 AND LENGTH BLOCK
  assign aes_valid = state == STATE_MASK_START;
  assign aes_key256 = key256;
  assign aes_block = {hiv_word[127:32] ^ {32'b0, record}, 32'd1};

  assign ghash_valid = state == STATE_HASH_START;
  assign ghash_y = sum;
  assign ghash_x = {64'd40, 46'b0, cipher_length, 3'b0};
  assign ghash_h = hiv_word[255:128];

  // STATUS
  assign status_valid = state == STATE_STATUS;
  assign status_beat = {record, 1'b0, length, 40'b0, code, 1'b1, 1'b0, 1'b0, 4'b0, entry, record_seq, 16'b0, 16'b0};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      mask_pending <= 1'b0;
      hash_pending <= 1'b0;
    end else begin
      if (mask_valid) begin
        mask_pending <= 1'b0;
      end
      if (ghash_done) begin
        hash_pending <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            state <= STATE_HASH_READ;
          end
        end
        STATE_HASH_READ: begin
          if (key_grant) begin
            state <= STATE_HASH_START;
          end
        end
        STATE_HASH_START: begin
          state <= ghash_ready ? STATE_MASK_READ : STATE_HASH_READ;
          hash_pending <= ghash_ready;
        end
        STATE_MASK_READ: begin
          if (key_grant) begin
            state <= STATE_MASK_START;
          end
        end
        STATE_MASK_START: begin
          state <= aes_ready ? STATE_WAIT : STATE_MASK_READ;
          mask_pending <= aes_ready;
        end
        STATE_WAIT: begin
          if (!mask_pending && !hash_pending) begin
            state <= STATE_COMPARE;
          end
        end
        STATE_COMPARE: begin
          state <= STATE_STATUS;
        end
        default: begin
          if (status_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // DATA
  // The sum starts as the partial hash, is cleared once the length block has left, and then takes
  // the product and the mask, so that it ends as the computed tag.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      entry <= start_entry;
      received_tag <= start_tail;
      record <= start_head[127:64];
      record_seq <= start_head[63:32];
      length <= start_head[30:16];
      key256 <= start_head[0];
    end
    if (state == STATE_IDLE) begin
      sum <= start_hash;
    end else if (state == STATE_HASH_START && ghash_ready) begin
      sum <= '0;
    end else begin
      sum <= sum ^ (mask_valid ? mask : 128'b0) ^ (ghash_done ? ghash_result : 128'b0);
    end
    if (state == STATE_COMPARE) begin
      code <= (sum == received_tag) ? 8'd1 : 8'd2;
    end
  end

endmodule
