// E4M3 round to nearest even, saturating at 448
module abe_e4m3_quant (
  input  logic              sign,
  input  logic              zero,
  input  logic signed [9:0] exponent,
  input  logic [22:0]       fraction,
  output logic [7:0]        code
);

  logic signed [9:0] subnormal_shift;
  logic [2:0]        shift;
  logic [3:0]        exponent_field;
  logic [31:0]       aligned;
  logic              round_up;
  logic [6:0]        magnitude;
  logic              saturate;

  // Below 2^-6 the significand slides into the subnormal codes
  assign subnormal_shift = -10'sd6 - exponent;
  assign shift = (subnormal_shift <= 10'sd0) ? 3'd0 : (subnormal_shift >= 10'sd7) ? 3'd7 : subnormal_shift[2:0];
  assign exponent_field = (subnormal_shift >= 10'sd0) ? 4'd0 : 4'(exponent + 10'sd6);
  assign aligned = {1'b1, fraction, 8'd0} >> shift;

  // Code = 8 * (E + 6) + integer part; a carry out of the mantissa moves into the exponent field
  assign round_up = aligned[27] & ((|aligned[26:0]) | aligned[28]);
  assign magnitude = {exponent_field, 3'd0} + {3'd0, aligned[31:28]} + {6'd0, round_up};

  assign saturate = (exponent > 10'sd8) || ((exponent == 10'sd8) && (fraction[22:21] == 2'b11));

  always_comb begin
    if (zero)
      code = 8'h00;
    else if (saturate)
      code = {sign, 7'h7E};
    else if (magnitude == 7'd0)
      code = 8'h00;
    else
      code = {sign, magnitude};
  end

endmodule
