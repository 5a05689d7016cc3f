// A tile's lanes and slice buffer, with row and answer slots below 12
//
// A row's slot is its index in the job modulo 12, and an answer carries the
// slot of its row, so no slot reaches 12. A row beat or an answer with a slot
// of 12 or more is dropped here, which leaves a sequence that keeps the rule.
// Every other input is free. The self-test sets SLOT_RULE = 0, which lets
// slots 12 to 15 through.
module lanes_slices_slots
  import abe_pkg::*;
#(
  parameter bit SLOT_RULE = 1'b1
) (
  input  logic                                                  clk,
  input  logic                                                  rst,
  input  logic                                                  test_enable,
  input  logic                                                  direct,
  input  logic [1:0]                                            slice_beat,
  input  logic                                                  row_valid,
  input  logic [SLOT_WIDTH-1:0]                                 row_slot,
  input  logic                                                  row_kv_bank,
  input  logic                                                  row_acc_bank,
  input  logic                                                  row_group_last,
  input  logic [SLICE_WIDTH-1:0]                                row_slice,
  input  logic                                                  answer_valid,
  input  logic [SLOT_WIDTH-1:0]                                 answer_slot,
  input  logic [ANSWER_WIDTH-1:0]                               answer_p,
  input  logic [ANSWER_WIDTH-1:0]                               answer_ds,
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

  logic                   row_kept;
  logic                   answer_kept;
  logic [SLOT_WIDTH-1:0]  read_slot;
  logic [SLICE_WIDTH-1:0] read_slice;
  logic                   read_acc_bank;
  logic                   read_group_last;
  logic                   release_valid;
  logic [SLOT_WIDTH-1:0]  release_slot;

  // Slot rule
  assign row_kept = row_valid && (!SLOT_RULE || (row_slot < SLOT_WIDTH'(SLICE_ROWS)));
  assign answer_kept = answer_valid && (!SLOT_RULE || (answer_slot < SLOT_WIDTH'(SLICE_ROWS)));

  abe_tile_slices u_slices (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .write_valid      (row_kept),
    .write_slot       (row_slot),
    .write_slice      (row_slice),
    .write_acc_bank   (row_acc_bank),
    .write_group_last (row_group_last),
    .read_slot        (read_slot),
    .read_slice       (read_slice),
    .read_acc_bank    (read_acc_bank),
    .read_group_last  (read_group_last),
    .release_valid    (release_valid),
    .release_slot     (release_slot)
  );

  abe_tile_lanes u_lanes (
    .clk                 (clk),
    .rst                 (rst),
    .direct              (direct),
    .slice_beat          (slice_beat),
    .capture_valid       (row_kept),
    .capture_slot        (row_slot),
    .capture_kv_bank     (row_kv_bank),
    .capture_slice       (row_slice),
    .answer_valid        (answer_kept),
    .answer_slot         (answer_slot),
    .answer_p            (answer_p),
    .answer_ds           (answer_ds),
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
