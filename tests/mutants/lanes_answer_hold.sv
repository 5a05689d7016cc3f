// A tile's lanes fed as the engine feeds them, for mutant proofs
//
// The P/dS unit loads its answer outputs only with an answer and clears them
// in the core reset, which the chain head registers once. The tile registers
// the answer and the reset once more before its lanes. This wrapper gives the
// lanes' answer and reset inputs that same path and leaves every other input
// free, so a proof here covers the lanes of every tile.
module lanes_answer_hold
  import abe_pkg::*;
(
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

  logic                    top_valid;
  logic [SLOT_WIDTH-1:0]   top_slot;
  logic [ANSWER_WIDTH-1:0] top_p;
  logic [ANSWER_WIDTH-1:0] top_ds;
  logic                    chain_rst;

  logic                    tile_rst;
  logic                    tile_valid;
  logic [SLOT_WIDTH-1:0]   tile_slot;
  logic [ANSWER_WIDTH-1:0] tile_p;
  logic [ANSWER_WIDTH-1:0] tile_ds;

  // Answer register of the top
  always_ff @(posedge clk) begin
    chain_rst <= core_rst;
    if (core_rst) begin
      top_valid <= 1'b0;
      top_slot <= '0;
      top_p <= '0;
      top_ds <= '0;
    end else begin
      top_valid <= answer_in_valid;
      if (answer_in_valid) begin
        top_slot <= answer_in_slot;
        top_p <= answer_in_p;
        top_ds <= answer_in_ds;
      end
    end
  end

  // Down register of the tile
  always_ff @(posedge clk) begin
    tile_rst <= chain_rst;
    tile_valid <= top_valid;
    tile_slot <= top_slot;
    tile_p <= top_p;
    tile_ds <= top_ds;
  end

  abe_tile_lanes u_lanes (
    .clk                 (clk),
    .rst                 (tile_rst),
    .direct              (direct),
    .slice_beat          (slice_beat),
    .capture_valid       (capture_valid),
    .capture_slot        (capture_slot),
    .capture_kv_bank     (capture_kv_bank),
    .capture_slice       (capture_slice),
    .answer_valid        (tile_valid),
    .answer_slot         (tile_slot),
    .answer_p            (tile_p),
    .answer_ds           (tile_ds),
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
