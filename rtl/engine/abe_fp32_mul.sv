// FP32 multiplier, two pipeline stages
module abe_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic [47:0]       full_product;
  logic signed [9:0] exponent_sum;

  logic              mid_sign;
  logic              mid_zero;
  logic signed [9:0] mid_exponent;
  logic [25:0]       mid_product;
  logic              mid_sticky;

  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;
  logic [31:0]       rounded;

  // Significand product
  assign full_product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign exponent_sum = $signed({2'd0, a[30:23]}) + $signed({2'd0, b[30:23]}) - 10'sd127;

  // Only the top 26 product bits and a sticky bit cross the register
  always_ff @(posedge clk) begin
    mid_sign <= a[31] ^ b[31];
    mid_zero <= (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
    mid_exponent <= exponent_sum;
    mid_product <= full_product[47:22];
    mid_sticky <= |full_product[21:0];
  end

  // One-bit normalization
  always_comb begin
    if (mid_product[25]) begin
      significand = mid_product[25:2];
      guard = mid_product[1];
      sticky = mid_product[0] | mid_sticky;
      exponent = mid_exponent + 10'sd1;
    end else begin
      significand = mid_product[24:1];
      guard = mid_product[0];
      sticky = mid_sticky;
      exponent = mid_exponent;
    end
    if (mid_zero)
      significand = 24'd0;
  end

  abe_fp32_pack u_pack (
    .sign        (mid_sign),
    .exponent    (exponent),
    .significand (significand),
    .guard       (guard),
    .sticky      (sticky),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    product <= rounded;
  end

endmodule
