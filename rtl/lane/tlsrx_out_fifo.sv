// Lane output queue of eight beats behind the output register.
module tlsrx_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [204:0] push_beat,
  input  logic         pop,
  output logic         full,
  output logic         head_valid,
  output logic [204:0] head
);

  logic [204:0] memory [8];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         store_empty;
  logic         load;
  logic         bypass;

  assign store_empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[3], read_pointer[2:0]};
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

  // One clock gate for each row
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic row_clock;

    tlsrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && !bypass && write_pointer[2:0] == 3'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    logic [204:0] word;

    always_ff @(posedge row_clock) begin
      word <= push_beat;
    end

    assign memory[row] = word;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      head <= store_empty ? push_beat : memory[read_pointer[2:0]];
    end
  end

endmodule
