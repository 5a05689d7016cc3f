// Normalize an unsigned magnitude and round it to FP32
module abe_fp32_normalize (
  input  logic              sign,
  input  logic signed [9:0] lsb_exponent,
  input  logic [27:0]       magnitude,
  output logic [31:0]       result
);

  logic [4:0]        lead_zeros;
  logic [27:0]       shifted;
  logic signed [9:0] exponent;

  // Leading zero count
  always_comb begin
    lead_zeros = 5'd0;
    for (int index = 0; index < 28; index++) begin
      if (magnitude[index])
        lead_zeros = 5'(27 - index);
    end
  end

  assign shifted = magnitude << lead_zeros;
  assign exponent = lsb_exponent + 10'sd154 - $signed({5'd0, lead_zeros});

  abe_fp32_pack u_pack (
    .sign        (sign),
    .exponent    (exponent),
    .significand (shifted[27:4]),
    .guard       (shifted[3]),
    .sticky      (|shifted[2:0]),
    .result      (result)
  );

endmodule
