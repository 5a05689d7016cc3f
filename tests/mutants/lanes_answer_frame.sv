// A tile's lanes behind the top's answer path, with answers a frame apart
//
// The P/dS unit answers only in the fifth slot of the 5-cycle frame, so two
// answers leave the top at least ANSWER_GAP = 5 cycles apart. An answer that
// comes sooner after the last one taken is dropped here, which leaves a
// sequence that keeps the rule. The self-test sets ANSWER_GAP = 1, which lets
// answers come in any cycle.
module lanes_answer_frame
  import abe_pkg::*;
#(
  parameter int ANSWER_GAP = 5
) (
  input  logic                                                  clk,
  input  logic                                                  core_rst,
  input  logic                                                  direct,
  input  logic [1:0]                                            slice_beat,
  input  logic                                                  capture_valid,
  input  logic [SLOT_WIDTH-1:0]                                 capture_slot,
  input  logic                                                  capture_kv_bank,
  input  logic [SLICE_WIDTH-1:0]                                capture_slice,
  input  logic                                                  answer_in_valid,
  input  logic [SLOT_WIDTH-1:0]                                 answer_in_slot,
  input  logic [ANSWER_WIDTH-1:0]                               answer_in_p,
  input  logic [ANSWER_WIDTH-1:0]                               answer_in_ds,
  output logic [SLOT_WIDTH-1:0]                                 read_slot,
  input  logic [SLICE_WIDTH-1:0]                                read_slice,
  input  logic                                                  read_acc_bank,
  input  logic                                                  read_group_last,
  output logic                                                  release_valid,
  output logic [SLOT_WIDTH-1:0]                                 release_slot,
  input  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] key,
  input  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] value,
  output logic                                                  product_score,
  output logic                                                  product_dp,
  output logic [SLOT_WIDTH-1:0]                                 product_slot,
  output logic [LANES-1:0]                                      product_sign,
  output logic [LANES-1:0][6:0]                                 product_fraction,
  output logic [LANES-1:0][5:0]                                 product_quantum,
  output logic [LANES-1:0]                                      product_nonzero,
  output logic [KEYS_PER_PASS-1:0][5:0]                         product_quantum_max,
  output logic                                                  side_load,
  output logic                                                  update_valid,
  output logic                                                  update_lane,
  output logic                                                  update_kind,
  output logic                                                  update_bank,
  output logic                                                  update_side,
  output logic                                                  promote_request,
  output logic                                                  promote_bank,
  output logic                                                  group_last_pending
);

  logic       answer_taken;
  logic [3:0] answer_age;

  // Answer spacing
  assign answer_taken = answer_in_valid && (answer_age >= 4'(ANSWER_GAP - 1));

  always_ff @(posedge clk) begin
    if (answer_taken) begin
      answer_age <= '0;
    end else if (answer_age != 4'hF) begin
      answer_age <= answer_age + 4'd1;
    end
  end

  lanes_answer_hold u_hold (
    .clk                 (clk),
    .core_rst            (core_rst),
    .direct              (direct),
    .slice_beat          (slice_beat),
    .capture_valid       (capture_valid),
    .capture_slot        (capture_slot),
    .capture_kv_bank     (capture_kv_bank),
    .capture_slice       (capture_slice),
    .answer_in_valid     (answer_taken),
    .answer_in_slot      (answer_in_slot),
    .answer_in_p         (answer_in_p),
    .answer_in_ds        (answer_in_ds),
    .read_slot           (read_slot),
    .read_slice          (read_slice),
    .read_acc_bank       (read_acc_bank),
    .read_group_last     (read_group_last),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .key                 (key),
    .value               (value),
    .product_score       (product_score),
    .product_dp          (product_dp),
    .product_slot        (product_slot),
    .product_sign        (product_sign),
    .product_fraction    (product_fraction),
    .product_quantum     (product_quantum),
    .product_nonzero     (product_nonzero),
    .product_quantum_max (product_quantum_max),
    .side_load           (side_load),
    .update_valid        (update_valid),
    .update_lane         (update_lane),
    .update_kind         (update_kind),
    .update_bank         (update_bank),
    .update_side         (update_side),
    .promote_request     (promote_request),
    .promote_bank        (promote_bank),
    .group_last_pending  (group_last_pending)
  );

endmodule
