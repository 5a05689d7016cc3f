// Exact product of two E4M3 codes as sign, normalized significand and quantum
module abe_tile_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic       sign,
  output logic [6:0] fraction,
  output logic [5:0] quantum,
  output logic       nonzero
);

  logic [3:0] field_a;
  logic [3:0] field_b;
  logic [3:0] significand_a;
  logic [3:0] significand_b;
  logic [1:0] leading_a;
  logic [1:0] leading_b;
  logic [2:0] fraction_a;
  logic [2:0] fraction_b;
  logic [4:0] top_a;
  logic [4:0] top_b;
  logic [7:0] product;
  logic       carry;

  // Decode
  // A code with a zero exponent field has exponent field 1 and no hidden bit.
  assign field_a = a[6:3];
  assign field_b = b[6:3];
  assign significand_a = {field_a != 4'd0, a[2:0]};
  assign significand_b = {field_b != 4'd0, b[2:0]};
  assign sign = a[7] ^ b[7];
  assign nonzero = (a[6:0] != 7'd0) && (b[6:0] != 7'd0);

  // Normalize each significand to 1.fff
  always_comb begin
    leading_a = 2'd0;
    fraction_a = 3'd0;
    leading_b = 2'd0;
    fraction_b = 3'd0;
    for (int position = 0; position < 4; position++) begin
      if (significand_a[position]) begin
        leading_a = 2'(position);
        fraction_a = 3'({significand_a, 3'd0} >> position);
      end
      if (significand_b[position]) begin
        leading_b = 2'(position);
        fraction_b = 3'({significand_b, 3'd0} >> position);
      end
    end
  end

  // Normalized product
  // (8 + fa) * (8 + fb) lies in [64, 225]; its top bit is the carry into
  // the next binade. A zero product keeps a zero fraction, so that it adds
  // nothing wherever it is shifted.
  assign product = {4'd1, fraction_a} * {4'd1, fraction_b};
  assign carry = product[7];
  assign fraction = !nonzero ? 7'd0 : carry ? product[6:0] : {product[5:0], 1'b0};

  // Quantum
  // The leading bit of the product is 2^(quantum - 45), so quantum - 64 is
  // the window quantum the product would have alone. Each operand adds its
  // exponent field (1 for a zero field) and its leading-bit position.
  assign top_a = {1'b0, field_a[3:1], field_a[0] | (field_a == 4'd0)} + {3'd0, leading_a};
  assign top_b = {1'b0, field_b[3:1], field_b[0] | (field_b == 4'd0)} + {3'd0, leading_b};
  assign quantum = {1'b0, top_a} + {1'b0, top_b} + {5'd0, carry} + 6'd25;

endmodule
