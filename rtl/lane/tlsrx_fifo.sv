// Small first-in first-out queue in flip-flops whose head is held in a register.
module tlsrx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  // The store behind the head register holds DEPTH entries, so the queue holds DEPTH + 1.
  // Its pointers wrap freely, so DEPTH must be a power of two.
  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  logic               head_valid;
  logic               store_empty;
  logic               load;
  logic               bypass;

  assign store_empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER], read_pointer[POINTER-1:0]};
  assign empty = !head_valid;
  assign load = !head_valid || pop;
  assign bypass = load && store_empty && push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push && !bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        head_valid <= !store_empty || push;
        if (!store_empty) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  // STORE
  // Each row has its own clock gate, which saves the hold multiplexer of every bit.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clock;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && !bypass && write_pointer[POINTER-1:0] == POINTER'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge row_clock) begin
      word <= push_data;
    end

    assign memory[row] = word;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head <= store_empty ? push_data : memory[read_pointer[POINTER-1:0]];
    end
  end

endmodule
