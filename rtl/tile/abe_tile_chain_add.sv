// Chain add of one window: the passing partial sum plus this tile's own sum
module abe_tile_chain_add
  import abe_pkg::*;
(
  input  logic signed [EXP_WIDTH-1:0]   in_q,
  input  logic signed [CHAIN_WIDTH-1:0] in_v,
  input  logic signed [EXP_WIDTH-1:0]   own_q,
  input  logic signed [OWN_WIDTH-1:0]   own_v,
  output logic signed [EXP_WIDTH-1:0]   q,
  output logic signed [CHAIN_WIDTH-1:0] v
);

  logic signed [EXP_WIDTH:0]     gap;
  logic [4:0]                    in_shift;
  logic [4:0]                    own_shift;
  logic signed [CHAIN_WIDTH-1:0] own_wide;
  logic signed [CHAIN_WIDTH-1:0] in_floor;
  logic signed [CHAIN_WIDTH-1:0] own_floor;
  logic                          in_cut;
  logic                          own_cut;
  logic                          carry;

  // Shift amounts
  // Only the operand with the smaller quantum moves. A shift of 31 already
  // clears any 28-bit value, so larger gaps are clamped there.
  assign gap = {in_q[EXP_WIDTH-1], in_q} - {own_q[EXP_WIDTH-1], own_q};
  assign in_shift = (gap >= 0) ? 5'd0 : (gap < -8'sd31) ? 5'd31 : 5'(-gap);
  assign own_shift = (gap <= 0) ? 5'd0 : (gap > 8'sd31) ? 5'd31 : 5'(gap);
  assign q = (gap >= 0) ? in_q : own_q;

  // Truncate toward zero
  // The arithmetic shift rounds down, so a negative operand that lost set
  // bits gets one back through the adder's carry.
  assign own_wide = CHAIN_WIDTH'(own_v);
  assign in_floor = in_v >>> in_shift;
  assign own_floor = own_wide >>> own_shift;
  assign in_cut = (in_floor <<< in_shift) != in_v;
  assign own_cut = (own_floor <<< own_shift) != own_wide;
  assign carry = (in_v[CHAIN_WIDTH-1] & in_cut) | (own_v[OWN_WIDTH-1] & own_cut);

  assign v = in_floor + own_floor + CHAIN_WIDTH'(carry);

endmodule
