// ----------------------------------------------------------------------------
// xsf_sbox.sv    AES forward S-box in a composite field
// ----------------------------------------------------------------------------

module xsf_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // The byte is inverted in GF((2^4)^2): GF(2^4) is GF(2)[y] / (y^4 + y + 1),
  // and GF(2^8) is GF(2^4)[x] / (x^2 + x + LAMBDA). Row j of a matrix is the
  // mask of input bits whose parity gives output bit j. FROM_TOWER holds the
  // affine transform's matrix as well, so only its constant is left.
  localparam logic [3:0]  LAMBDA     = 4'b1010;
  localparam logic [63:0] TO_TOWER   = {8'b10100000, 8'b11010010, 8'b00001100, 8'b10100010,
                                        8'b00011000, 8'b00000100, 8'b11100100, 8'b10100101};
  localparam logic [63:0] FROM_TOWER = {8'b00001110, 8'b01110000, 8'b01100110, 8'b00011001,
                                        8'b01001111, 8'b11101101, 8'b00010011, 8'b10101111};
  localparam logic [7:0]  AFFINE     = 8'h63;

  function automatic logic [7:0] transform(input logic [63:0] rows, input logic [7:0] value);
    for (int j = 0; j < 8; j++) begin
      transform[j] = ^(rows[8*j +: 8] & value);
    end
  endfunction

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'b0010011 << (i - 4));
      end
    end
    gf16_multiply = product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h0:    gf16_inverse = 4'h0;
      4'h1:    gf16_inverse = 4'h1;
      4'h2:    gf16_inverse = 4'h9;
      4'h3:    gf16_inverse = 4'he;
      4'h4:    gf16_inverse = 4'hd;
      4'h5:    gf16_inverse = 4'hb;
      4'h6:    gf16_inverse = 4'h7;
      4'h7:    gf16_inverse = 4'h6;
      4'h8:    gf16_inverse = 4'hf;
      4'h9:    gf16_inverse = 4'h2;
      4'ha:    gf16_inverse = 4'hc;
      4'hb:    gf16_inverse = 4'h5;
      4'hc:    gf16_inverse = 4'ha;
      4'hd:    gf16_inverse = 4'h4;
      4'he:    gf16_inverse = 4'h3;
      default: gf16_inverse = 4'h8;
    endcase
  endfunction

  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  // Into the tower field
  assign tower = transform(TO_TOWER, in_byte);
  assign high  = tower[7:4];
  assign low   = tower[3:0];

  // Inverse of high x + low is (high x + high + low) / norm, zero for zero
  assign norm         = gf16_multiply(gf16_multiply(high, high), LAMBDA) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse      = {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};

  // Back, with the affine transform
  assign out_byte = transform(FROM_TOWER, inverse) ^ AFFINE;

endmodule
