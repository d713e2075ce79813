// Digit-serial GF(2^128) multiplier in GCM bit order.
module tlsrx_gf128_mul #(
  parameter int DIGIT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic         done_valid,
  output logic [127:0] product
);

  localparam int STEPS = 128 / DIGIT;
  localparam int COUNT_BITS = $clog2(STEPS);
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(STEPS - 1);

  logic                     busy;
  logic [COUNT_BITS-1:0]    count;
  logic [127:0]             multiplier;
  logic [127:0]             multiplicand;
  logic [127:0]             accumulator_next;
  logic [127:0]             multiplicand_next;
  logic                     start;

  assign start_ready = !busy;
  assign start = start_valid && start_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= busy && count == LAST;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 1'b1;
        if (count == LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // DATAPATH
  tlsrx_gf128_step #(
    .DIGIT (DIGIT)
  ) u_step (
    .accumulator       (product),
    .multiplicand      (multiplicand),
    .digit             (multiplier[127 -: DIGIT]),
    .accumulator_next  (accumulator_next),
    .multiplicand_next (multiplicand_next)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
      multiplier <= a;
      multiplicand <= b;
    end else if (busy) begin
      product <= accumulator_next;
      multiplier <= multiplier << DIGIT;
      multiplicand <= multiplicand_next;
    end
  end

endmodule
