// Window sum of one key's eight products (a tile's own score or dP share)
module abe_tile_window_sum
  import abe_pkg::*;
(
  input  logic [TILE_DIMS-1:0]        sign,
  input  logic [TILE_DIMS-1:0]        nonzero,
  input  logic [TILE_DIMS-1:0][6:0]   fraction,
  input  logic [TILE_DIMS-1:0][5:0]   distance,
  input  logic [5:0]                  quantum_max,
  output logic signed [EXP_WIDTH-1:0] q,
  output logic signed [OWN_WIDTH-1:0] v
);

  logic [TILE_DIMS-1:0][19:0]          aligned;
  logic [TILE_DIMS-1:0][OWN_WIDTH-1:0] term;
  logic [3:0]                          negatives;

  // Align to the largest product
  // The window quantum is q = quantum_max - 64, and each product, its leading
  // bit at bit 19, is shifted down by its distance below the largest one and
  // so cut toward zero below 2^q. Eight zero products give quantum_max = 0,
  // which is the zero window.
  always_comb begin
    for (int d = 0; d < TILE_DIMS; d++) begin
      aligned[d] = {nonzero[d], fraction[d], 12'd0} >> distance[d];
    end
  end

  // Signed terms
  // A negative term is the complement of its magnitude, and the count of
  // negative terms supplies the missing ones.
  always_comb begin
    negatives = 4'd0;
    for (int d = 0; d < TILE_DIMS; d++) begin
      term[d] = {4'd0, aligned[d]} ^ {OWN_WIDTH{sign[d]}};
      negatives = negatives + {3'd0, sign[d]};
    end
  end

  always_comb begin
    v = OWN_WIDTH'(negatives);
    for (int d = 0; d < TILE_DIMS; d++) begin
      v = v + term[d];
    end
  end

  assign q = {1'b0, quantum_max} - 7'd64;

endmodule
