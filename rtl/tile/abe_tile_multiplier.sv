// Exact product of two E4M3 codes as sign, significand and exponent sum
module abe_tile_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic       sign,
  output logic [7:0] significand,
  output logic [4:0] exponent,
  output logic [5:0] top,
  output logic       nonzero
);

  logic [3:0] field_a;
  logic [3:0] field_b;
  logic [3:0] significand_a;
  logic [3:0] significand_b;
  logic [3:0] exponent_a;
  logic [3:0] exponent_b;
  logic [2:0] leading;

  // Decode
  assign field_a = a[6:3];
  assign field_b = b[6:3];
  assign significand_a = {field_a != 4'd0, a[2:0]};
  assign significand_b = {field_b != 4'd0, b[2:0]};
  assign exponent_a = {field_a[3:1], field_a[0] | (field_a == 4'd0)};
  assign exponent_b = {field_b[3:1], field_b[0] | (field_b == 4'd0)};

  // Product
  assign sign = a[7] ^ b[7];
  assign significand = significand_a * significand_b;
  assign nonzero = significand != 8'd0;

  // The value is significand * 2^(exponent - 20), and top - 20 is the
  // exponent of its leading bit.
  assign exponent = {1'b0, exponent_a} + {1'b0, exponent_b};

  always_comb begin
    leading = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (significand[bit_index]) begin
        leading = 3'(bit_index);
      end
    end
  end

  assign top = {1'b0, exponent} + {3'd0, leading};

endmodule
