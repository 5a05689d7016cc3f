// One key of the P/dS unit: S and dP of a row in, P and dS as E4M3 codes out.
// S and dP are promoted to FP32, P comes from the exponent approximation of S * c - LSE,
// and dS = P * ((dP - D) * a). P takes a fixed scale of 2^8, dS the key's current scale,
// and the key keeps a running amax of |dS| from which each block sets the next block's scale.
module abe_psds_lane (
  input  logic              clk,
  input  logic              rst,

  // Stage 0, from the input register
  input  logic [34:0]       s_window,
  input  logic [34:0]       dp_window,
  input  logic signed [6:0] s_scale,
  input  logic signed [6:0] dp_scale,

  // Row values, each delayed to the stage that reads it
  input  logic [31:0]       neg_d,
  input  logic [31:0]       neg_lse,

  // Job
  input  logic [31:0]       sm_scale,
  input  logic [31:0]       sm_scale_log2,
  input  logic signed [5:0] ds_init,

  // Row control at the quantization stage
  input  logic              quant_valid,
  input  logic              quant_key,
  input  logic              quant_block_first,
  input  logic              quant_block_last,
  input  logic              quant_pass_first,

  output logic [7:0]        out_p,
  output logic [7:0]        out_ds,
  output logic signed [5:0] ds_scale,
  output logic signed [5:0] ds_scale_next
);

  logic [31:0]       score_value;
  logic [31:0]       dp_value;
  logic [31:0]       score;
  logic [31:0]       dp;
  logic [31:0]       score_log2;
  logic [31:0]       delta;
  logic [31:0]       log_probability;
  logic [31:0]       scaled_delta;
  logic              probability_zero_value;
  logic [7:0]        probability_exponent_value;
  logic [9:0]        probability_fraction_value;
  logic              probability_zero;
  logic [7:0]        probability_exponent;
  logic [9:0]        probability_fraction;
  logic [31:0]       probability;
  logic [31:0]       scaled_delta_late;
  logic [31:0]       ds;
  logic [7:0]        p_code_value;
  logic [7:0]        p_code;
  logic [7:0]        p_code_late;

  logic signed [5:0] scale_used;
  logic signed [9:0] ds_exponent;
  logic [7:0]        ds_code;
  logic [30:0]       amax;
  logic [30:0]       amax_candidate;
  logic signed [9:0] amax_log2;
  logic signed [5:0] amax_scale;

  // Stage 1: windows to FP32
  abe_window_to_fp32 u_score_convert (
    .window (s_window),
    .scale  (s_scale),
    .result (score_value)
  );

  abe_window_to_fp32 u_dp_convert (
    .window (dp_window),
    .scale  (dp_scale),
    .result (dp_value)
  );

  always_ff @(posedge clk) begin
    score <= score_value;
    dp <= dp_value;
  end

  // Stages 2 and 3: S * c and dP - D
  abe_fp32_mul u_score_mul (
    .clk     (clk),
    .a       (score),
    .b       (sm_scale_log2),
    .product (score_log2)
  );

  abe_fp32_add u_delta_add (
    .clk (clk),
    .a   (dp),
    .b   (neg_d),
    .sum (delta)
  );

  // Stages 4 and 5: x = S * c - LSE and (dP - D) * a
  abe_fp32_add u_log_probability_add (
    .clk (clk),
    .a   (score_log2),
    .b   (neg_lse),
    .sum (log_probability)
  );

  abe_fp32_mul u_delta_mul (
    .clk     (clk),
    .a       (delta),
    .b       (sm_scale),
    .product (scaled_delta)
  );

  // Stage 6: P
  abe_exp2_approx u_exp2 (
    .x          (log_probability),
    .p_zero     (probability_zero_value),
    .p_exponent (probability_exponent_value),
    .p_fraction (probability_fraction_value)
  );

  always_ff @(posedge clk) begin
    probability_zero <= probability_zero_value;
    probability_exponent <= probability_exponent_value;
    probability_fraction <= probability_fraction_value;
    scaled_delta_late <= scaled_delta;
  end

  assign probability = probability_zero ? 32'd0 : {1'b0, probability_exponent, probability_fraction, 13'd0};

  // Stages 7 and 8: dS = P * w, and P8 = P * 2^8 as E4M3
  abe_fp32_mul u_ds_mul (
    .clk     (clk),
    .a       (probability),
    .b       (scaled_delta_late),
    .product (ds)
  );

  abe_e4m3_quant u_p_quant (
    .sign     (1'b0),
    .zero     (probability_zero),
    .exponent ($signed({2'd0, probability_exponent}) - 10'sd119),
    .fraction ({probability_fraction, 13'd0}),
    .code     (p_code_value)
  );

  always_ff @(posedge clk) begin
    p_code <= p_code_value;
    p_code_late <= p_code;
  end

  // Stage 9: dS scale, quantization and amax
  // The first row of a block takes the scale that the previous block left in ds_scale_next
  // directly, because it can reach this stage one cycle after that block's last row.
  always_comb begin
    if (quant_pass_first)
      scale_used = ds_init;
    else if (quant_block_first)
      scale_used = ds_scale_next;
    else
      scale_used = ds_scale;
  end

  assign ds_exponent = $signed({2'd0, ds[30:23]}) - 10'sd127 - {{4{scale_used[5]}}, scale_used};

  abe_e4m3_quant u_ds_quant (
    .sign     (ds[31]),
    .zero     (ds[30:23] == 8'd0),
    .exponent (ds_exponent),
    .fraction (ds[22:0]),
    .code     (ds_code)
  );

  assign amax_candidate = (quant_key && (ds[30:0] > amax)) ? ds[30:0] : amax;

  // floor(log2(amax)) - 7, clamped to the scale range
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
        ds_scale_next <= scale_used;
      if (quant_block_first)
        ds_scale <= scale_used;
    end
  end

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
