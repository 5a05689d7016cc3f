// First stage of the FP32 adder: order, align and add; abe_fp32_normalize rounds the sum
module abe_fp32_add (
  input  logic              clk,
  input  logic [31:0]       a,
  input  logic [31:0]       b,
  output logic              sum_sign,
  output logic signed [9:0] sum_lsb_exponent,
  output logic [27:0]       sum_magnitude
);

  logic        a_larger;
  logic [31:0] greater;
  logic [30:0] lesser;
  logic [7:0]  exponent_difference;
  logic [4:0]  shift;
  logic [23:0] greater_significand;
  logic [23:0] lesser_significand;
  logic [50:0] lesser_shifted;
  logic [26:0] lesser_aligned;
  logic [27:0] raw_sum;

  // Order by magnitude
  assign a_larger = a[30:0] >= b[30:0];
  assign greater = a_larger ? a : b;
  assign lesser = a_larger ? b[30:0] : a[30:0];
  assign exponent_difference = a_larger ? a[30:23] - b[30:23] : b[30:23] - a[30:23];

  // Inputs with a zero exponent field count as zero
  assign greater_significand = (greater[30:23] == 8'd0) ? 24'd0 : {1'b1, greater[22:0]};
  assign lesser_significand = (lesser[30:23] == 8'd0) ? 24'd0 : {1'b1, lesser[22:0]};

  // Align with guard, round and sticky bits
  assign shift = (exponent_difference > 8'd27) ? 5'd27 : exponent_difference[4:0];
  assign lesser_shifted = {lesser_significand, 27'd0} >> shift;
  assign lesser_aligned = {lesser_shifted[50:25], |lesser_shifted[24:0]};

  assign raw_sum = (a[31] ^ b[31]) ? {1'b0, greater_significand, 3'd0} - {1'b0, lesser_aligned}
                                   : {1'b0, greater_significand, 3'd0} + {1'b0, lesser_aligned};

  // The sum's LSB weighs 2^(E - 153) for the larger operand's exponent field E
  always_ff @(posedge clk) begin
    sum_sign <= greater[31];
    sum_lsb_exponent <= $signed({2'd0, greater[30:23]}) - 10'sd153;
    sum_magnitude <= raw_sum;
  end

endmodule
