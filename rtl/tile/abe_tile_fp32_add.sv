// FP32 adder of the promotion, split over two stages
module abe_tile_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_larger;
  logic [7:0]  big_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic        big_sign;
  logic        subtract;
  logic [7:0]  gap;
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic        small_cut;
  logic [26:0] small_aligned;
  logic [27:0] raw_sum;

  logic [27:0] mid_sum;
  logic [7:0]  mid_exponent;
  logic        mid_sign;

  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  // Order by magnitude
  // Inputs with a zero exponent field count as zero. The operands here are
  // promoted window values between 2^-101 and 2^96, so no sum leaves the
  // normal range and the stage has no flush or saturation path.
  assign a_larger = a[30:0] >= b[30:0];
  assign big_exponent = a_larger ? a[30:23] : b[30:23];
  assign small_exponent = a_larger ? b[30:23] : a[30:23];
  assign big_significand = a_larger ? {a[30:23] != 8'd0, a[22:0]} : {b[30:23] != 8'd0, b[22:0]};
  assign small_significand = a_larger ? {b[30:23] != 8'd0, b[22:0]} : {a[30:23] != 8'd0, a[22:0]};
  assign big_sign = a_larger ? a[31] : b[31];
  assign subtract = a[31] ^ b[31];

  // Align with guard, round and sticky bits
  assign gap = big_exponent - small_exponent;
  assign small_wide = {small_significand, 3'd0};
  assign small_shifted = small_wide >> gap;
  assign small_cut = (small_shifted << gap) != small_wide;
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | small_cut};

  assign raw_sum = subtract ? {1'b0, big_significand, 3'd0} - {1'b0, small_aligned}
                            : {1'b0, big_significand, 3'd0} + {1'b0, small_aligned};

  always_ff @(posedge clk) begin
    if (enable) begin
      mid_sum <= raw_sum;
      mid_exponent <= big_exponent;
      mid_sign <= big_sign;
    end
  end

  // Normalize
  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (mid_sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = mid_sum << leading_zeros;

  // Round to nearest even
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (sticky | normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};

  assign exponent = mid_exponent + 8'd1 - {3'd0, leading_zeros} + {7'd0, rounded[24]};
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  // Exact cancellation gives +0
  assign sum = (mid_sum == 28'd0) ? 32'd0 : {mid_sign, exponent, fraction};

endmodule
