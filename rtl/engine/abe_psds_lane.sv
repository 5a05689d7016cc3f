// One key of the P/dS unit: S and dP of a row in, P and dS as E4M3 codes out.
// Rows come at least five cycles apart, so the lane runs the S and dP halves of the
// arithmetic through one normalizer, one multiplier and one adder at different cycles, as
// below, and only dS = P * w has a multiplier of its own. The key keeps a running amax of
// |dS|, from which each block sets the scale of the next one.
//
//   cycle  normalizer      multiplier      adder          other
//   0      S to FP32
//   1      dP to FP32      S * c
//   2                                      dP - D
//   3      round dP - D                    S * c - LSE
//   4      round x         (dP - D) * a
//   5                                                     P from x
//   6                                                     dS = P * w, P8
//   8                                                     dS8, amax
module abe_psds_lane (
  input  logic              clk,
  input  logic              rst,

  // Row at cycle 0
  input  logic [34:0]       s_window,
  input  logic [34:0]       dp_window,
  input  logic signed [6:0] s_scale,
  input  logic signed [6:0] dp_scale,

  // Shared operands, and where rows are (bit c: a row is at cycle c)
  input  logic [31:0]       multiplier_constant,
  input  logic [31:0]       adder_operand,
  input  logic [3:0]        row_cycle,

  // Row control at cycles 7 and 8
  input  logic              scale_block_first,
  input  logic              scale_pass_first,
  input  logic signed [5:0] ds_init,
  input  logic              quant_valid,
  input  logic              quant_key,
  input  logic              quant_block_last,

  output logic [7:0]        out_p,
  output logic [7:0]        out_ds,
  output logic signed [5:0] ds_scale,
  output logic signed [5:0] ds_scale_next
);

  logic              s_sign;
  logic signed [9:0] s_exponent;
  logic [27:0]       s_magnitude;
  logic              dp_sign_value;
  logic signed [9:0] dp_exponent_value;
  logic [27:0]       dp_magnitude_value;
  logic              dp_sign;
  logic signed [9:0] dp_exponent;
  logic [27:0]       dp_magnitude;

  logic              select_dp;
  logic              select_difference;
  logic              select_sum;

  logic              sum_sign;
  logic signed [9:0] sum_lsb_exponent;
  logic [27:0]       sum_magnitude;

  logic              norm_sign;
  logic signed [9:0] norm_exponent;
  logic [27:0]       norm_magnitude;
  logic [31:0]       norm_value;
  logic [31:0]       norm_result;
  logic [31:0]       product;
  logic [31:0]       adder_input;

  logic              probability_zero_value;
  logic [7:0]        probability_exponent_value;
  logic [9:0]        probability_fraction_value;
  logic [7:0]        probability_exponent;
  logic [9:0]        probability_fraction;
  logic [31:0]       probability;
  logic [31:0]       ds;
  logic [7:0]        p_code_value;
  logic [7:0]        p_code;
  logic [7:0]        p_code_late;

  logic signed [5:0] row_scale;
  logic signed [9:0] ds_exponent;
  logic [7:0]        ds_code;
  logic [30:0]       amax;
  logic [30:0]       amax_candidate;
  logic signed [9:0] amax_log2;
  logic signed [5:0] amax_scale;

  // Windows
  abe_window_unpack u_s_unpack (
    .window       (s_window),
    .scale        (s_scale),
    .sign         (s_sign),
    .lsb_exponent (s_exponent),
    .magnitude    (s_magnitude)
  );

  abe_window_unpack u_dp_unpack (
    .window       (dp_window),
    .scale        (dp_scale),
    .sign         (dp_sign_value),
    .lsb_exponent (dp_exponent_value),
    .magnitude    (dp_magnitude_value)
  );

  always_ff @(posedge clk) begin
    dp_sign <= dp_sign_value;
    dp_exponent <= dp_exponent_value;
    dp_magnitude <= dp_magnitude_value;
  end

  // Each lane registers its own selects a cycle ahead, to keep their fanout small
  always_ff @(posedge clk) begin
    select_dp <= row_cycle[0];
    select_difference <= row_cycle[1];
    select_sum <= row_cycle[2] || row_cycle[3];
  end

  // Normalizer
  always_comb begin
    if (select_dp) begin
      norm_sign = dp_sign;
      norm_exponent = dp_exponent;
      norm_magnitude = dp_magnitude;
    end else if (select_sum) begin
      norm_sign = sum_sign;
      norm_exponent = sum_lsb_exponent;
      norm_magnitude = sum_magnitude;
    end else begin
      norm_sign = s_sign;
      norm_exponent = s_exponent;
      norm_magnitude = s_magnitude;
    end
  end

  abe_fp32_normalize u_normalize (
    .sign         (norm_sign),
    .lsb_exponent (norm_exponent),
    .magnitude    (norm_magnitude),
    .result       (norm_value)
  );

  always_ff @(posedge clk) begin
    norm_result <= norm_value;
  end

  // Multiplier
  abe_fp32_mul u_multiplier (
    .clk     (clk),
    .a       (norm_result),
    .b       (multiplier_constant),
    .product (product)
  );

  // Adder
  assign adder_input = select_difference ? norm_result : product;

  abe_fp32_add u_adder (
    .clk              (clk),
    .a                (adder_input),
    .b                (adder_operand),
    .sum_sign         (sum_sign),
    .sum_lsb_exponent (sum_lsb_exponent),
    .sum_magnitude    (sum_magnitude)
  );

  // P
  abe_exp2_approx u_exp2 (
    .x          (norm_result),
    .p_zero     (probability_zero_value),
    .p_exponent (probability_exponent_value),
    .p_fraction (probability_fraction_value)
  );

  // A zero P keeps its table fraction, because the multiplier and the quantizer look
  // only at the exponent field
  always_ff @(posedge clk) begin
    probability_exponent <= probability_zero_value ? 8'd0 : probability_exponent_value;
    probability_fraction <= probability_fraction_value;
  end

  assign probability = {1'b0, probability_exponent, probability_fraction, 13'd0};

  // dS and P8
  // P goes in as a, so the split operand is w and both half products are only 11 by 12 bits
  abe_fp32_mul u_ds_multiplier (
    .clk     (clk),
    .a       (probability),
    .b       (product),
    .product (ds)
  );

  abe_e4m3_quant u_p_quant (
    .sign     (1'b0),
    .zero     (probability_exponent == 8'd0),
    .exponent ($signed({2'd0, probability_exponent}) - 10'sd119),
    .fraction ({probability_fraction, 13'd0}),
    .code     (p_code_value)
  );

  always_ff @(posedge clk) begin
    p_code <= p_code_value;
    p_code_late <= p_code;
  end

  // dS scale
  // The first row of a block takes the scale that the previous block left in ds_scale_next.
  // It is chosen a cycle ahead, which is safe because rows come at least five cycles apart.
  always_ff @(posedge clk) begin
    if (scale_pass_first)
      row_scale <= ds_init;
    else if (scale_block_first)
      row_scale <= ds_scale_next;
    else
      row_scale <= ds_scale;
  end

  assign ds_exponent = $signed({2'd0, ds[30:23]}) - 10'sd127 - {{4{row_scale[5]}}, row_scale};

  abe_e4m3_quant u_ds_quant (
    .sign     (ds[31]),
    .zero     (ds[30:23] == 8'd0),
    .exponent (ds_exponent),
    .fraction (ds[22:0]),
    .code     (ds_code)
  );

  // Running amax and the next block's scale, floor(log2(amax)) - 7 within the scale range
  assign amax_candidate = (quant_key && (ds[30:0] > amax)) ? ds[30:0] : amax;
  assign amax_log2 = $signed({2'd0, amax_candidate[30:23]}) - 10'sd134;
  assign amax_scale = (amax_log2 < -10'sd32) ? -6'sd32 : (amax_log2 > 10'sd31) ? 6'sd31 : amax_log2[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      amax <= 31'd0;
      ds_scale <= 6'sd0;
      ds_scale_next <= 6'sd0;
    end else if (quant_valid) begin
      if (quant_block_last)
        amax <= 31'd0;
      else
        amax <= amax_candidate;
      if (quant_block_last && (amax_candidate != 31'd0))
        ds_scale_next <= amax_scale;
      else if (quant_block_last)
        ds_scale_next <= row_scale;
      ds_scale <= row_scale;
    end
  end

  // Answer codes
  always_ff @(posedge clk) begin
    if (rst) begin
      out_p <= 8'd0;
      out_ds <= 8'd0;
    end else if (quant_valid) begin
      out_p <= quant_key ? p_code_late : 8'd0;
      out_ds <= quant_key ? ds_code : 8'd0;
    end
  end

endmodule
