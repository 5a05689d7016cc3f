// One product into a window bank, kept as sign and 20-bit magnitude
module abe_tile_bank_update
  import abe_pkg::*;
(
  input  logic                        product_sign,
  input  logic [7:0]                  product_significand,
  input  logic [4:0]                  product_exponent,
  input  logic [5:0]                  product_top,
  input  logic                        product_nonzero,
  input  logic                        bank_zero,
  input  logic signed [EXP_WIDTH-1:0] bank_q,
  input  logic                        bank_sign,
  input  logic [19:0]                 bank_magnitude,
  output logic signed [EXP_WIDTH-1:0] sum_q,
  output logic                        sum_sign,
  output logic [19:0]                 sum_magnitude
);

  logic signed [EXP_WIDTH-1:0] old_q;
  logic                        old_sign;
  logic [19:0]                 old_magnitude;
  logic signed [EXP_WIDTH:0]   product_q;
  logic signed [EXP_WIDTH:0]   rise;
  logic                        raises;
  logic signed [EXP_WIDTH:0]   new_q;
  logic [4:0]                  old_shift;
  logic signed [EXP_WIDTH+1:0] product_distance;
  logic [4:0]                  product_shift;
  logic [19:0]                 old_aligned;
  logic [19:0]                 product_aligned;
  logic [20:0]                 total;
  logic [20:0]                 old_minus_product;
  logic [20:0]                 product_minus_old;
  logic                        same_sign;
  logic                        old_larger;
  logic [20:0]                 result;
  logic                        result_sign;

  // An empty bank reads as zero (q = -64)
  assign old_q = bank_zero ? ZERO_EXP : bank_q;
  assign old_sign = bank_zero ? 1'b0 : bank_sign;
  assign old_magnitude = bank_zero ? 20'd0 : bank_magnitude;

  // New quantum
  // The product's own quantum is top - 39. The bank moves up to it when the
  // product is larger and never moves down within a group.
  assign product_q = $signed({2'b00, product_top}) - 8'sd39;
  assign rise = product_q - {old_q[EXP_WIDTH-1], old_q};
  assign raises = product_nonzero && (rise > 0);
  assign new_q = raises ? product_q : {old_q[EXP_WIDTH-1], old_q};

  // Alignment, both toward zero
  // The product is placed as significand * 2^19 shifted right by
  // new_q + 39 - exponent, which is never below its leading-bit position.
  assign old_shift = !raises ? 5'd0 : (rise > 8'sd31) ? 5'd31 : 5'(rise);
  assign product_distance = {new_q[EXP_WIDTH], new_q} + 9'sd39 - $signed({4'd0, product_exponent});
  assign product_shift = (product_distance > 9'sd31) ? 5'd31 : 5'(product_distance);
  assign old_aligned = old_magnitude >> old_shift;
  assign product_aligned = 20'({product_significand, 19'd0} >> product_shift);

  // Signed-magnitude add
  assign same_sign = old_sign == product_sign;
  assign total = {1'b0, old_aligned} + {1'b0, product_aligned};
  assign old_minus_product = {1'b0, old_aligned} - {1'b0, product_aligned};
  assign product_minus_old = {1'b0, product_aligned} - {1'b0, old_aligned};
  assign old_larger = !old_minus_product[20];
  assign result = same_sign ? total : old_larger ? old_minus_product : product_minus_old;
  assign result_sign = (same_sign || old_larger) ? old_sign : product_sign;

  // Register truncation
  // A result of 2^20 or more is halved toward zero and the quantum goes up.
  assign sum_q = EXP_WIDTH'(new_q + {7'd0, result[20]});
  assign sum_sign = result_sign;
  assign sum_magnitude = result[20] ? result[20:1] : result[19:0];

endmodule
