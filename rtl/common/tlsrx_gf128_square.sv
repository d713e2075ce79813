// Combinational GF(2^128) squarer in GCM bit order.
module tlsrx_gf128_square (
  input  logic [127:0] value,
  output logic [127:0] square
);

  // Squaring spreads bit i to bit 2i of a 255-bit polynomial, and two folds of
  // x^128 = x^7 + x^2 + x + 1 bring it back to 128 bits.
  logic [255:0] spread;
  logic [255:0] folded;
  logic [127:0] overflow;
  logic [127:0] remainder;

  always_comb begin
    spread = '0;
    for (int i = 0; i < 128; i++) begin
      spread[255-2*i] = value[127-i];
    end
  end

  // FIRST FOLD
  assign overflow = spread[127:0];
  assign folded = {spread[255:128], 128'b0} ^ ({overflow, 128'b0} >> 0) ^ ({overflow, 128'b0} >> 1) ^ ({overflow, 128'b0} >> 2) ^ ({overflow, 128'b0} >> 7);

  // SECOND FOLD
  assign remainder = folded[127:0];
  assign square = folded[255:128] ^ remainder ^ (remainder >> 1) ^ (remainder >> 2) ^ (remainder >> 7);

endmodule
