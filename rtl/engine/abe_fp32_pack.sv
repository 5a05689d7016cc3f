// FP32 round to nearest even and pack, with flush to zero and saturation
module abe_fp32_pack (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [23:0]       significand,
  input  logic              guard,
  input  logic              sticky,
  output logic [31:0]       result
);

  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] final_exponent;

  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign final_exponent = exponent + {9'd0, rounded[24]};

  // A zero result is +0, and the range is checked after rounding
  always_comb begin
    if (!significand[23] || final_exponent <= 10'sd0)
      result = 32'd0;
    else if (final_exponent >= 10'sd255)
      result = {sign, 31'h7F7F_FFFF};
    else
      result = {sign, final_exponent[7:0], rounded[22:0]};
  end

endmodule
