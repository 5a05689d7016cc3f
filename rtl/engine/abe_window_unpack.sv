// Sign, magnitude and LSB exponent of a window number {Q, V} under a power-of-two scale
module abe_window_unpack (
  input  logic [34:0]       window,
  input  logic signed [6:0] scale,
  output logic              sign,
  output logic signed [9:0] lsb_exponent,
  output logic [27:0]       magnitude
);

  logic signed [6:0]  quantum;
  logic signed [27:0] value;

  assign quantum = window[34:28];
  assign value = window[27:0];
  assign sign = value[27];
  assign magnitude = value[27] ? 28'(-value) : value;
  assign lsb_exponent = {{3{quantum[6]}}, quantum} + {{3{scale[6]}}, scale};

endmodule
