// P = 2^x approximated from floor(x * 64) and a 64-entry mantissa table
module abe_exp2_approx (
  input  logic [31:0] x,
  output logic        p_zero,
  output logic [7:0]  p_exponent,
  output logic [9:0]  p_fraction
);

  logic               sign;
  logic               x_zero;
  logic signed [9:0]  exponent;
  logic               tiny;
  logic [3:0]         shift;
  logic [36:0]        shifted;
  logic [13:0]        magnitude;
  logic               fraction_left;
  logic [7:0]         whole;
  logic [5:0]         step;
  logic               below_whole;
  logic               clamp_high;
  logic [5:0]         table_index;

  assign sign = x[31];
  assign x_zero = (x[30:23] == 8'd0);
  assign exponent = $signed({2'd0, x[30:23]}) - 10'sd127;

  // Magnitude of x * 64, split at the binary point
  assign tiny = (exponent < -10'sd6);
  assign shift = 4'(exponent + 10'sd6);
  assign shifted = {13'd0, 1'b1, x[22:0]} << shift;
  assign magnitude = tiny ? 14'd0 : shifted[36:23];
  assign fraction_left = tiny ? !x_zero : |shifted[22:0];
  assign whole = magnitude[13:6];
  assign step = magnitude[5:0];
  assign below_whole = (step != 6'd0) || fraction_left;

  // floor(x * 64) = 64 n + k, clamped to 511 at x >= 8; P is zero below x = -64
  // For x < 0 we form n and k from |x| directly, without negating floor(|x| * 64):
  // n = -whole - below_whole and k = -(step + fraction_left) mod 64.
  assign clamp_high = !sign && (exponent >= 10'sd3);
  assign p_zero = sign && ((exponent > 10'sd6) || ((exponent == 10'sd6) && (x[22:0] != 23'd0)));

  always_comb begin
    if (clamp_high) begin
      p_exponent = 8'd134;
      table_index = 6'd63;
    end else if (sign) begin
      p_exponent = 8'd127 + ~whole + {7'd0, !below_whole};
      table_index = fraction_left ? ~step : 6'(~step + 6'd1);
    end else begin
      p_exponent = 8'd127 + whole;
      table_index = step;
    end
  end

  // Rounded 1024 * (2^((k + 0.5) / 64) - 1)
  always_comb begin
    case (table_index)
      6'd0: p_fraction = 10'd6;
      6'd1: p_fraction = 10'd17;
      6'd2: p_fraction = 10'd28;
      6'd3: p_fraction = 10'd40;
      6'd4: p_fraction = 10'd51;
      6'd5: p_fraction = 10'd63;
      6'd6: p_fraction = 10'd75;
      6'd7: p_fraction = 10'd87;
      6'd8: p_fraction = 10'd99;
      6'd9: p_fraction = 10'd111;
      6'd10: p_fraction = 10'd123;
      6'd11: p_fraction = 10'd136;
      6'd12: p_fraction = 10'd148;
      6'd13: p_fraction = 10'd161;
      6'd14: p_fraction = 10'd174;
      6'd15: p_fraction = 10'd187;
      6'd16: p_fraction = 10'd200;
      6'd17: p_fraction = 10'd214;
      6'd18: p_fraction = 10'd227;
      6'd19: p_fraction = 10'd241;
      6'd20: p_fraction = 10'd255;
      6'd21: p_fraction = 10'd268;
      6'd22: p_fraction = 10'd283;
      6'd23: p_fraction = 10'd297;
      6'd24: p_fraction = 10'd311;
      6'd25: p_fraction = 10'd326;
      6'd26: p_fraction = 10'd340;
      6'd27: p_fraction = 10'd355;
      6'd28: p_fraction = 10'd370;
      6'd29: p_fraction = 10'd385;
      6'd30: p_fraction = 10'd401;
      6'd31: p_fraction = 10'd416;
      6'd32: p_fraction = 10'd432;
      6'd33: p_fraction = 10'd448;
      6'd34: p_fraction = 10'd464;
      6'd35: p_fraction = 10'd480;
      6'd36: p_fraction = 10'd496;
      6'd37: p_fraction = 10'd513;
      6'd38: p_fraction = 10'd530;
      6'd39: p_fraction = 10'd547;
      6'd40: p_fraction = 10'd564;
      6'd41: p_fraction = 10'd581;
      6'd42: p_fraction = 10'd599;
      6'd43: p_fraction = 10'd616;
      6'd44: p_fraction = 10'd634;
      6'd45: p_fraction = 10'd652;
      6'd46: p_fraction = 10'd670;
      6'd47: p_fraction = 10'd689;
      6'd48: p_fraction = 10'd708;
      6'd49: p_fraction = 10'd726;
      6'd50: p_fraction = 10'd745;
      6'd51: p_fraction = 10'd765;
      6'd52: p_fraction = 10'd784;
      6'd53: p_fraction = 10'd804;
      6'd54: p_fraction = 10'd824;
      6'd55: p_fraction = 10'd844;
      6'd56: p_fraction = 10'd864;
      6'd57: p_fraction = 10'd885;
      6'd58: p_fraction = 10'd906;
      6'd59: p_fraction = 10'd927;
      6'd60: p_fraction = 10'd948;
      6'd61: p_fraction = 10'd969;
      6'd62: p_fraction = 10'd991;
      6'd63: p_fraction = 10'd1013;
    endcase
  end

endmodule
