// FP32 multiplier, two pipeline stages
module abe_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic [23:0]       a_significand;
  logic [23:0]       b_significand;
  logic [35:0]       low_product;
  logic [35:0]       high_product;
  logic signed [9:0] exponent_sum;

  logic              mid_sign;
  logic              mid_zero;
  logic signed [9:0] mid_exponent;
  logic [35:0]       mid_high;
  logic [23:0]       mid_low;
  logic              mid_low_sticky;

  logic [35:0]       upper;
  logic [47:0]       full_product;
  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;
  logic [31:0]       rounded;

  // Two half products, added in the second stage to keep the first one short
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign low_product = a_significand * b_significand[11:0];
  assign high_product = a_significand * b_significand[23:12];
  assign exponent_sum = $signed({2'd0, a[30:23]}) + $signed({2'd0, b[30:23]}) - 10'sd127;

  always_ff @(posedge clk) begin
    mid_sign <= a[31] ^ b[31];
    mid_zero <= (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
    mid_exponent <= exponent_sum;
    mid_high <= high_product;
    mid_low <= low_product[35:12];
    mid_low_sticky <= |low_product[11:0];
  end

  // Full product and one-bit normalization
  assign upper = mid_high + {12'd0, mid_low};
  assign full_product = {upper, 12'd0};

  always_comb begin
    if (full_product[47]) begin
      significand = full_product[47:24];
      guard = full_product[23];
      sticky = (|full_product[22:12]) | mid_low_sticky;
      exponent = mid_exponent + 10'sd1;
    end else begin
      significand = full_product[46:23];
      guard = full_product[22];
      sticky = (|full_product[21:12]) | mid_low_sticky;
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
