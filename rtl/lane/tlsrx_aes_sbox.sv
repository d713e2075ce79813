// AES S-box by inversion in the tower field GF((2^4)^2).
module tlsrx_aes_sbox (
  input  logic [7:0] value,
  output logic [7:0] substituted
);

  // FIELDS
  // GF(2^4) is reduced by z^4 + z^3 + 1, and GF(2^8) is built over it as polynomials in y reduced by
  // y^2 + y + 8. A tower element holds the coefficient of y in bits 7:4.
  localparam logic [4:0] POLYNOMIAL = 5'b11001;
  localparam logic [3:0] LAMBDA = 4'h8;

  // BASIS CHANGE
  // Row i marks the input bits whose sum is output bit i. TO_TOWER sends x^k of the AES field to beta^k,
  // where beta = 8'hc3 is a root of x^8 + x^4 + x^3 + x + 1 in the tower field. FROM_TOWER is the inverse
  // map followed by the affine matrix of FIPS 197, section 5.1.1, whose constant 8'h63 is added after it.
  // Of the roots and field constants that give an isomorphism, these have the fewest ones in both matrices
  // (model/sbox_tower_field.py searches them and prints these rows).
  localparam logic [7:0] TO_TOWER [8] = '{
    8'b11000111,
    8'b11100110,
    8'b00100100,
    8'b00001000,
    8'b11010000,
    8'b00001100,
    8'b01111110,
    8'b11010010
  };
  localparam logic [7:0] FROM_TOWER [8] = '{
    8'b00010011,
    8'b00000101,
    8'b00000001,
    8'b01010011,
    8'b00011001,
    8'b00011010,
    8'b11010000,
    8'b00110100
  };
  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  // GF(2) MATRIX
  function automatic logic [7:0] transform(input logic [7:0] matrix [8], input logic [7:0] x);
    logic [7:0] y;
    for (int i = 0; i < 8; i++) begin
      y[i] = ^(matrix[i] & x);
    end
    return y;
  endfunction

  // GF(2^4) ARITHMETIC
  function automatic logic [3:0] reduce(input logic [6:0] product);
    logic [6:0] remainder;
    remainder = product;
    for (int i = 6; i >= 4; i--) begin
      remainder = remainder ^ ((7'(POLYNOMIAL) << (i - 4)) & {7{remainder[i]}});
    end
    return remainder[3:0];
  endfunction

  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ((7'(a) << i) & {7{b[i]}});
    end
    return reduce(product);
  endfunction

  function automatic logic [3:0] square(input logic [3:0] a);
    return reduce({a[3], 1'b0, a[2], 1'b0, a[1], 1'b0, a[0]});
  endfunction

  // The inverse is found by trying every element, which synthesis folds into four 4-input functions.
  function automatic logic [3:0] invert(input logic [3:0] a);
    logic [3:0] inverse;
    inverse = '0;
    for (int c = 1; c < 16; c++) begin
      if (multiply(a, 4'(c)) == 4'd1) begin
        inverse = 4'(c);
      end
    end
    return inverse;
  endfunction

  // INVERSION
  // (h y + l)^-1 = (h y + h + l) / (LAMBDA h^2 + h l + l^2), and zero maps to zero.
  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  assign tower = transform(TO_TOWER, value);
  assign high = tower[7:4];
  assign low = tower[3:0];
  assign norm = multiply(square(high), LAMBDA) ^ multiply(high, low) ^ square(low);
  assign norm_inverse = invert(norm);
  assign inverse = {multiply(high, norm_inverse), multiply(high ^ low, norm_inverse)};

  // AFFINE MAP
  assign substituted = transform(FROM_TOWER, inverse) ^ AFFINE_CONSTANT;

endmodule
