// Queue of eight resync requests in front of the rsync_ port.
module tlsrx_resync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        push_valid,
  input  logic [7:0]  push_flow,
  input  logic [31:0] push_seq,
  input  logic [2:0]  push_reason,
  output logic        room,
  output logic        rsync_valid,
  input  logic        rsync_ready,
  output logic [63:0] rsync_data
);

  // The store, the skid register and the output register hold eight requests together.
  localparam int STORE_DEPTH = 6;

  logic [STORE_DEPTH-1:0][42:0] store;
  logic [2:0]                   read_pointer;
  logic [2:0]                   write_pointer;
  logic [2:0]                   store_count;
  logic [3:0]                   count;
  logic [42:0]                  push_word;
  logic [42:0]                  feed_word;
  logic                         feed_valid;
  logic                         feed_take;
  logic                         store_push;
  logic                         store_pop;
  logic [42:0]                  skid_word;
  logic                         skid_valid;
  logic [42:0]                  output_word;
  logic [42:0]                  output_next_held;
  logic                         output_valid_held;
  logic                         skid_valid_held;
  logic [3:0]                   count_taken;
  logic [3:0]                   count_held;

  assign push_word = {push_flow, push_seq, push_reason};
  // A request in the push register is counted as already queued.
  assign room = count + {3'd0, push_valid} < 4'd8;

  // FEED
  // The store feeds the skid and output registers from registers alone: it moves a request on
  // whenever the skid register is empty, and a push bypasses an empty store.
  assign feed_valid = enable && (store_count != 3'd0 || push_valid);
  assign feed_word = (store_count != 3'd0) ? store[read_pointer] : push_word;
  assign feed_take = feed_valid && !skid_valid;
  assign store_pop = feed_take && store_count != 3'd0;
  assign store_push = push_valid && !(feed_take && store_count == 3'd0);

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= push_word;
    end
    if (feed_take) begin
      skid_word <= feed_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      store_count <= store_count + {2'd0, store_push} - {2'd0, store_pop};
    end
  end

  // OUTPUT AND SKID
  // Both outcomes are prepared from registers, so rsync_ready only selects the next value of the
  // output register, the skid flag and the count. When the output is taken it loads the skid
  // register if that is full, else the feed. When it is held, a fed request waits in the skid register.
  assign output_valid_held = rsync_valid || feed_take;
  assign output_next_held = rsync_valid ? output_word : feed_word;
  assign skid_valid_held = skid_valid || (rsync_valid && feed_take);
  assign count_taken = count + {3'd0, push_valid} - {3'd0, rsync_valid};
  assign count_held = count + {3'd0, push_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsync_valid <= 1'b0;
      skid_valid <= 1'b0;
      count <= '0;
    end else begin
      rsync_valid <= rsync_ready ? (skid_valid || feed_take) : output_valid_held;
      skid_valid <= rsync_ready ? 1'b0 : skid_valid_held;
      count <= rsync_ready ? count_taken : count_held;
    end
  end

  always_ff @(posedge clk) begin
    output_word <= rsync_ready ? (skid_valid ? skid_word : feed_word) : output_next_held;
  end

  assign rsync_data = {output_word[42:35], output_word[34:3], 5'd0, output_word[2:0], 16'd0};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_push && !store_pop && store_count == 3'(STORE_DEPTH)))
        else $error("resync store overflow");
    end
  end

endmodule
