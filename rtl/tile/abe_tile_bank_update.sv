// One product into a window bank, kept as sign and 20-bit magnitude, in two stages
module abe_tile_bank_update (
  input  logic        clk,
  input  logic        enable,

  input  logic        product_sign,
  input  logic [6:0]  product_fraction,
  input  logic [5:0]  product_quantum,
  input  logic        product_nonzero,
  input  logic        bank_zero,
  input  logic [6:0]  bank_quantum,
  input  logic        bank_sign,
  input  logic [19:0] bank_magnitude,

  // One cycle later
  output logic [6:0]  sum_quantum,
  output logic        sum_sign,
  output logic [19:0] sum_magnitude
);

  logic [6:0]        old_quantum;
  logic              old_sign;
  logic [19:0]       old_magnitude;
  logic [19:0]       product_magnitude;
  logic signed [7:0] rise;
  logic signed [7:0] fall;
  logic              raises;
  logic [4:0]        shift;
  logic [19:0]       moving;
  logic [19:0]       staying;

  logic [19:0]       moved;
  logic              moving_sign;
  logic [19:0]       kept;
  logic              kept_sign;
  logic [6:0]        new_quantum;

  logic [20:0]       total;
  logic [20:0]       kept_minus_moved;
  logic [20:0]       moved_minus_kept;
  logic              same_sign;
  logic              kept_larger;
  logic [20:0]       result;

  // Quanta here are q + 64, so an empty bank reads as quantum 0
  assign old_quantum = bank_zero ? 7'd0 : bank_quantum;
  assign old_sign = bank_zero ? 1'b0 : bank_sign;
  assign old_magnitude = bank_zero ? 20'd0 : bank_magnitude;

  // The product's leading bit sits at bit 19 of its own window
  assign product_magnitude = {product_nonzero, product_fraction, 12'd0};

  // Alignment
  // The bank moves up to the product's quantum when that is larger, and never
  // moves down within a group. Only one operand is ever shifted: the bank
  // when the product raises the quantum, else the product. Both are cut
  // toward zero, which for a magnitude is a plain right shift.
  assign rise = $signed({2'b00, product_quantum}) - $signed({1'b0, old_quantum});
  assign fall = $signed({1'b0, old_quantum}) - $signed({2'b00, product_quantum});
  assign raises = product_nonzero && (rise > 8'sd0);
  assign shift = raises ? ((rise > 8'sd31) ? 5'd31 : 5'(rise))
                        : ((fall > 8'sd31) ? 5'd31 : 5'(fall));
  assign moving = raises ? old_magnitude : product_magnitude;
  assign staying = raises ? product_magnitude : old_magnitude;

  always_ff @(posedge clk) begin
    if (enable) begin
      moved <= moving >> shift;
      moving_sign <= raises ? old_sign : product_sign;
      kept <= staying;
      kept_sign <= raises ? product_sign : old_sign;
      new_quantum <= raises ? {1'b0, product_quantum} : old_quantum;
    end
  end

  // Signed-magnitude add
  assign same_sign = moving_sign == kept_sign;
  assign total = {1'b0, kept} + {1'b0, moved};
  assign kept_minus_moved = {1'b0, kept} - {1'b0, moved};
  assign moved_minus_kept = {1'b0, moved} - {1'b0, kept};
  assign kept_larger = !kept_minus_moved[20];
  assign result = same_sign ? total : kept_larger ? kept_minus_moved : moved_minus_kept;
  assign sum_sign = (same_sign || kept_larger) ? kept_sign : moving_sign;

  // Register truncation
  // A result of 2^20 or more is halved toward zero and the quantum goes up.
  assign sum_quantum = new_quantum + {6'd0, result[20]};
  assign sum_magnitude = result[20] ? result[20:1] : result[19:0];

endmodule
