// Window number {Q, V} times a power-of-two scale, rounded to FP32
module abe_window_to_fp32 (
  input  logic [34:0]       window,
  input  logic signed [6:0] scale,
  output logic [31:0]       result
);

  logic signed [6:0]  quantum;
  logic signed [27:0] value;
  logic [27:0]        magnitude;
  logic signed [9:0]  lsb_exponent;

  assign quantum = window[34:28];
  assign value = window[27:0];
  assign magnitude = value[27] ? 28'(-value) : value;
  assign lsb_exponent = {{3{quantum[6]}}, quantum} + {{3{scale[6]}}, scale};

  abe_fp32_normalize u_normalize (
    .sign         (value[27]),
    .lsb_exponent (lsb_exponent),
    .magnitude    (magnitude),
    .result       (result)
  );

endmodule
