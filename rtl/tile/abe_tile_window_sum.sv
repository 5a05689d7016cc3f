// Window sum of one key's eight products (a tile's own score or dP share)
module abe_tile_window_sum
  import abe_pkg::*;
(
  input  logic [TILE_DIMS-1:0]                sign,
  input  logic [TILE_DIMS-1:0][7:0]           significand,
  input  logic [TILE_DIMS-1:0][4:0]           exponent,
  input  logic [5:0]                          top,
  input  logic                                nonzero,
  output logic signed [EXP_WIDTH-1:0]         q,
  output logic signed [OWN_WIDTH-1:0]         v
);

  logic [TILE_DIMS-1:0][5:0]           distance;
  logic [TILE_DIMS-1:0][26:0]          aligned;
  logic [TILE_DIMS-1:0][OWN_WIDTH-1:0] term;
  logic [3:0]                          negatives;

  // Align to the largest top
  // Each product is cut toward zero below 2^q, with q = top - 39. A zero
  // product may have an exponent above the top, but its significand is zero.
  always_comb begin
    for (int d = 0; d < TILE_DIMS; d++) begin
      distance[d] = top - {1'b0, exponent[d]};
      aligned[d] = {significand[d], 19'd0} >> distance[d];
    end
  end

  // Signed terms
  // A negative term is the complement of its magnitude, and the count of
  // negative terms supplies the missing ones.
  always_comb begin
    negatives = 4'd0;
    for (int d = 0; d < TILE_DIMS; d++) begin
      term[d] = {4'd0, aligned[d][19:0]} ^ {OWN_WIDTH{sign[d]}};
      negatives = negatives + {3'd0, sign[d]};
    end
  end

  always_comb begin
    v = OWN_WIDTH'(negatives);
    for (int d = 0; d < TILE_DIMS; d++) begin
      v = v + term[d];
    end
  end

  assign q = nonzero ? EXP_WIDTH'({1'b0, top} - 7'd39) : ZERO_EXP;

endmodule
