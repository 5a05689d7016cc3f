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

  logic signed [EXP_WIDTH:0]     in_lead;
  logic signed [EXP_WIDTH:0]     own_lead;
  logic                          in_ahead;
  logic [4:0]                    in_shift;
  logic [4:0]                    own_shift;
  logic signed [CHAIN_WIDTH-1:0] own_wide;
  logic                          in_seen;
  logic                          own_seen;
  logic [31:0]                   in_cut;
  logic [31:0]                   own_cut;
  logic signed [CHAIN_WIDTH-1:0] in_floor;
  logic signed [CHAIN_WIDTH-1:0] own_floor;
  logic                          in_carry;
  logic                          own_carry;
  logic signed [CHAIN_WIDTH-1:0] sum_in_ahead;
  logic signed [CHAIN_WIDTH-1:0] sum_own_ahead;

  // The operand with the smaller quantum moves right. Both cases are summed
  // in parallel and picked at the end, because the incoming word arrives
  // late in the cycle and the own word is ready at its start.
  assign in_lead = {in_q[EXP_WIDTH-1], in_q} - {own_q[EXP_WIDTH-1], own_q};
  assign own_lead = {own_q[EXP_WIDTH-1], own_q} - {in_q[EXP_WIDTH-1], in_q};
  assign in_ahead = !in_lead[EXP_WIDTH];
  assign own_shift = (in_lead > 8'sd31) ? 5'd31 : 5'(in_lead);
  assign in_shift = (own_lead > 8'sd31) ? 5'd31 : 5'(own_lead);
  assign q = in_ahead ? in_q : own_q;

  // Truncation toward zero
  // The arithmetic shift rounds down, so a negative operand that lost set
  // bits gets one back through the adder's carry. cut[s] tells whether a
  // shift by s drops a set bit.
  assign own_wide = CHAIN_WIDTH'(own_v);

  always_comb begin
    in_seen = 1'b0;
    own_seen = 1'b0;
    for (int s = 0; s < 32; s++) begin
      in_cut[s] = in_seen;
      own_cut[s] = own_seen;
      if (s < CHAIN_WIDTH) begin
        in_seen = in_seen | in_v[s];
        own_seen = own_seen | own_wide[s];
      end
    end
  end

  assign in_floor = in_v >>> in_shift;
  assign own_floor = own_wide >>> own_shift;
  assign in_carry = in_v[CHAIN_WIDTH-1] & in_cut[in_shift];
  assign own_carry = own_v[OWN_WIDTH-1] & own_cut[own_shift];

  assign sum_in_ahead = in_v + own_floor + CHAIN_WIDTH'(own_carry);
  assign sum_own_ahead = in_floor + own_wide + CHAIN_WIDTH'(in_carry);
  assign v = in_ahead ? sum_in_ahead : sum_own_ahead;

endmodule
