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

  // The output register is the queue's first entry, so STORE_DEPTH plus one requests fit.
  localparam int STORE_DEPTH = 7;

  logic [STORE_DEPTH-1:0][42:0] store;
  logic [2:0]                   read_pointer;
  logic [2:0]                   write_pointer;
  logic [3:0]                   count;
  logic [42:0]                  push_word;
  logic [42:0]                  head_word;
  logic                         store_empty;
  logic                         load_if_taken;
  logic                         load_if_held;
  logic [3:0]                   count_if_taken;
  logic [3:0]                   count_if_held;
  logic [2:0]                   read_if_taken;
  logic [2:0]                   read_if_held;
  logic                         bypass_if_taken;
  logic                         bypass_if_held;
  logic                         store_push_if_taken;
  logic                         store_push_if_held;

  assign push_word = {push_flow, push_seq, push_reason};
  assign head_word = store[read_pointer];
  assign store_empty = count == {3'd0, rsync_valid};
  // A request in the push register is counted as already queued.
  assign room = count + {3'd0, push_valid} < 4'd8;

  // NEXT STATE FOR BOTH OUTCOMES OF RSYNC_READY
  // Both outcomes are prepared from registers so that rsync_ready only selects.
  always_comb begin
    logic output_free;
    output_free = !rsync_valid;
    load_if_held = output_free && enable && (!store_empty || push_valid);
    bypass_if_held = output_free && enable && store_empty && push_valid;
    store_push_if_held = push_valid && !bypass_if_held;
    read_if_held = (load_if_held && !bypass_if_held) ? read_pointer + 3'd1 : read_pointer;
    count_if_held = count + {3'd0, push_valid};

    load_if_taken = enable && (!store_empty || push_valid);
    bypass_if_taken = enable && store_empty && push_valid;
    store_push_if_taken = push_valid && !bypass_if_taken;
    read_if_taken = (load_if_taken && !bypass_if_taken) ? read_pointer + 3'd1 : read_pointer;
    count_if_taken = count + {3'd0, push_valid} - {3'd0, rsync_valid};
    if (read_if_held == 3'd7) begin
      read_if_held = 3'd0;
    end
    if (read_if_taken == 3'd7) begin
      read_if_taken = 3'd0;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (rsync_ready ? store_push_if_taken : store_push_if_held) begin
      store[write_pointer] <= push_word;
    end
  end

  // POINTERS AND OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      rsync_valid <= 1'b0;
    end else begin
      if (rsync_ready ? store_push_if_taken : store_push_if_held) begin
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      end
      read_pointer <= rsync_ready ? read_if_taken : read_if_held;
      count <= rsync_ready ? count_if_taken : count_if_held;
      rsync_valid <= rsync_ready ? load_if_taken : (rsync_valid || load_if_held);
    end
  end

  always_ff @(posedge clk) begin
    if (rsync_ready ? load_if_taken : load_if_held) begin
      if (rsync_ready ? bypass_if_taken : bypass_if_held) begin
        rsync_data <= {push_word[42:35], push_word[34:3], 5'd0, push_word[2:0], 16'd0};
      end else begin
        rsync_data <= {head_word[42:35], head_word[34:3], 5'd0, head_word[2:0], 16'd0};
      end
    end
  end

endmodule
