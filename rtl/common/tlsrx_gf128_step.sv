// One digit step of a digit-serial GF(2^128) multiplier in GCM bit order.
module tlsrx_gf128_step #(
  parameter int DIGIT = 16
) (
  input  logic [127:0]     accumulator,
  input  logic [127:0]     multiplicand,
  input  logic [DIGIT-1:0] digit,
  output logic [127:0]     accumulator_next,
  output logic [127:0]     multiplicand_next
);

  // Bit 127 of a vector is the coefficient of x^0 and bit 0 that of x^127, so a
  // right shift multiplies by x. Bit DIGIT-1 of the digit is the lowest power.

  // MULTIPLICAND TIMES X^J
  logic [DIGIT:0][127:0] shifted;

  always_comb begin
    for (int j = 0; j <= DIGIT; j++) begin
      logic [255:0] wide;
      logic [127:0] overflow;
      wide = {multiplicand, 128'b0} >> j;
      overflow = wide[127:0];
      shifted[j] = wide[255:128] ^ overflow ^ (overflow >> 1) ^ (overflow >> 2) ^ (overflow >> 7);
    end
  end

  // PARTIAL PRODUCTS
  // The terms are summed in a balanced tree (leaves from TERMS-1 up) to keep the depth at log2(DIGIT + 1).
  localparam int TERMS = DIGIT + 1;

  logic [2*TERMS-2:0][127:0] node;

  always_comb begin
    node[TERMS-1] = accumulator;
    for (int j = 0; j < DIGIT; j++) begin
      node[TERMS+j] = shifted[j] & {128{digit[DIGIT-1-j]}};
    end
    for (int i = TERMS - 2; i >= 0; i--) begin
      node[i] = node[2*i+1] ^ node[2*i+2];
    end
  end

  assign accumulator_next = node[0];

  assign multiplicand_next = shifted[DIGIT];

endmodule
