// One tile of the Venosa-ABE chain.
//
// Every query row passes down the chain and leaves an 8-dimension slice here.
// We multiply it with the pass's K and V slices, queue the tile's own score
// and dP sums, and add them to the partial sums as they come back up. When
// the top answers with P and dS, the same lanes accumulate the slice into
// window banks, which are promoted to FP32 once per query block and drained up
// the chain at the end of a pass.
module abe_tile
  import abe_pkg::*;
(
  input  logic                    clk,

  input  logic [TYPE_WIDTH-1:0]   dn_in_type,
  input  logic [TAG_WIDTH-1:0]    dn_in_tag,
  input  logic [BEAT_WIDTH-1:0]   dn_in_data,
  input  logic                    dn_in_ans_valid,
  input  logic [SLOT_WIDTH-1:0]   dn_in_ans_slot,
  input  logic [ANSWER_WIDTH-1:0] dn_in_ans_p,
  input  logic [ANSWER_WIDTH-1:0] dn_in_ans_ds,
  input  logic                    dn_in_rst,
  input  logic [ID_WIDTH-1:0]     dn_in_id,

  output logic                    up_out_valid,
  output logic                    up_out_kind,
  output logic [SLOT_WIDTH-1:0]   up_out_slot,
  output logic [UP_WIDTH-1:0]     up_out_data,

  input  logic [31:0]             scan_in,
  output logic [31:0]             scan_ret_out,
  input  logic                    scan_en_in,

  output logic [TYPE_WIDTH-1:0]   dn_out_type,
  output logic [TAG_WIDTH-1:0]    dn_out_tag,
  output logic [BEAT_WIDTH-1:0]   dn_out_data,
  output logic                    dn_out_ans_valid,
  output logic [SLOT_WIDTH-1:0]   dn_out_ans_slot,
  output logic [ANSWER_WIDTH-1:0] dn_out_ans_p,
  output logic [ANSWER_WIDTH-1:0] dn_out_ans_ds,
  output logic                    dn_out_rst,
  output logic [ID_WIDTH-1:0]     dn_out_id,

  input  logic                    up_in_valid,
  input  logic                    up_in_kind,
  input  logic [SLOT_WIDTH-1:0]   up_in_slot,
  input  logic [UP_WIDTH-1:0]     up_in_data,

  output logic [31:0]             scan_out,
  input  logic [31:0]             scan_ret_in,
  output logic                    scan_en_out
);


  logic [TYPE_WIDTH-1:0]                        dn_type;
  logic [TAG_WIDTH-1:0]                         dn_tag;
  logic [BEAT_WIDTH-1:0]                        dn_data;
  logic                                         dn_ans_valid;
  logic [SLOT_WIDTH-1:0]                        dn_ans_slot;
  logic [ANSWER_WIDTH-1:0]                      dn_ans_p;
  logic [ANSWER_WIDTH-1:0]                      dn_ans_ds;
  logic                                         rst;
  logic [ID_WIDTH-1:0]                          tile_id;

  logic [1:0]                                   slice_beat;
  logic [1:0]                                   slice_index;
  logic                                         direct;
  logic                                         last;
  logic                                         drain_late;
  logic [ID_WIDTH-1:0]                          kv_beat;
  logic [ID_WIDTH-1:0]                          kv_offset;

  logic                                         row_hit;
  logic                                         kv_hit;
  logic                                         header_hit;
  logic                                         drain_hit;
  logic [SLICE_WIDTH-1:0]                       slice_next;
  logic [SLICE_WIDTH-1:0]                       slice;
  logic [KV_TILE_WIDTH-1:0]                     kv_data;

  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] key;
  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] value;

  logic [SLOT_WIDTH-1:0]                        read_slot;
  logic [SLICE_WIDTH-1:0]                       read_slice;
  logic                                         read_acc_bank;
  logic                                         read_group_last;
  logic                                         release_valid;
  logic [SLOT_WIDTH-1:0]                        release_slot;

  logic                                         product_score;
  logic                                         product_dp;
  logic [SLOT_WIDTH-1:0]                        product_slot;
  logic                                         side_load;
  logic                                         update_valid;
  logic                                         update_lane;
  logic                                         update_kind;
  logic                                         update_bank;
  logic                                         update_side;
  logic                                         promote_request;
  logic                                         promote_bank;
  logic [LANES-1:0]                             product_sign;
  logic [LANES-1:0][6:0]                        product_fraction;
  logic [LANES-1:0][5:0]                        product_quantum;
  logic [LANES-1:0]                             product_nonzero;
  logic [KEYS_PER_PASS-1:0][5:0]                product_quantum_max;
  logic                                         group_last_pending;

  logic [KEYS_PER_PASS-1:0][EXP_WIDTH-1:0]      sum_q;
  logic [KEYS_PER_PASS-1:0][OWN_WIDTH-1:0]      sum_v;
  logic [KEYS_PER_PASS-1:0][1:0][EXP_WIDTH-1:0] word_q;
  logic [KEYS_PER_PASS-1:0][1:0][OWN_WIDTH-1:0] word_v;
  logic [KEYS_PER_PASS-1:0][1:0][EXP_WIDTH-1:0] head_q;
  logic [KEYS_PER_PASS-1:0][1:0][OWN_WIDTH-1:0] head_v;
  logic                                         pop;

  logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0]    header_sds;
  logic                                         promote_busy;
  logic                                         promote_read_valid;
  logic [PAIR_WIDTH-1:0]                        promote_read_pair;
  logic                                         promote_read_second;
  logic [DRAIN_TAG_WIDTH-1:0]                   promote_read_dim;
  logic                                         promote_read_kind;
  logic                                         promote_read_bank;
  logic                                         promote_result_valid;
  logic [PAIR_WIDTH-1:0]                        promote_result_pair;
  logic                                         promote_result_second;
  logic                                         promote_result_kind;
  logic [FP32_WIDTH-1:0]                        promote_result_value;
  logic [PAIRS-1:0]                             window_zero;
  logic [PAIRS-1:0][6:0]                        window_quantum;
  logic [PAIRS-1:0]                             window_sign;
  logic [PAIRS-1:0][19:0]                       window_magnitude;
  logic [PAIRS-1:0][1:0][1:0][FP32_WIDTH-1:0]   fp32;
  logic [DRAIN_TAG_WIDTH-1:0]                   dim;
  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] dim_fp32;

  logic                                         drain_waiting;
  logic [DRAIN_TAG_WIDTH-1:0]                   drain_waiting_index;
  logic                                         drain_now;
  logic [DRAIN_TAG_WIDTH-1:0]                   drain_index;
  logic [UP_WIDTH-1:0]                          drain_word;
  logic [UP_WIDTH-1:0]                          own_word;
  logic [UP_WIDTH-1:0]                          chain_word;
  logic                                         own_now;
  logic                                         up_load;
  logic                                         up_kind;
  logic [SLOT_WIDTH-1:0]                        up_slot;
  logic [UP_WIDTH-1:0]                          up_data;
  logic                                         up_clk;

  // Down register
  // The tile's own slice is picked from the incoming beat and registered
  // beside it, so the lanes see it without a mux. The pick is set by the
  // tile id, which never changes.
  always_comb begin
    slice_next = '0;
    for (int index = 0; index < SLICES_PER_BEAT; index++) begin
      if (slice_index == 2'(index)) begin
        slice_next = dn_in_data[index*SLICE_WIDTH +: SLICE_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    slice <= slice_next;
    dn_type <= dn_in_type;
    dn_tag <= dn_in_tag;
    dn_data <= dn_in_data;
    dn_ans_valid <= dn_in_ans_valid;
    dn_ans_slot <= dn_in_ans_slot;
    dn_ans_p <= dn_in_ans_p;
    dn_ans_ds <= dn_in_ans_ds;
    rst <= dn_in_rst;
    tile_id <= dn_in_id;
  end

  assign dn_out_type = dn_type;
  assign dn_out_tag = dn_tag;
  assign dn_out_data = dn_data;
  assign dn_out_ans_valid = dn_ans_valid;
  assign dn_out_ans_slot = dn_ans_slot;
  assign dn_out_ans_p = dn_ans_p;
  assign dn_out_ans_ds = dn_ans_ds;
  assign dn_out_rst = rst;
  assign dn_out_id = tile_id + 1'b1;

  // Scan feed-through
  assign scan_out = scan_in;
  assign scan_ret_out = scan_ret_in;
  assign scan_en_out = scan_en_in;

  // Position in the chain
  // Tile t's slice rides row beat (15 - t) / 4 at slot (15 - t) % 4. Tiles
  // 4, 9 and 14 put their drain word up one cycle late, which keeps it clear
  // of the row words arriving at the top.
  assign slice_beat = ~tile_id[3:2];
  assign slice_index = ~tile_id[1:0];
  assign last = tile_id == ID_WIDTH'(NUM_TILES - 1);
  assign drain_late = (tile_id == 4'd4) || (tile_id == 4'd9) || (tile_id == 4'd14);
  assign kv_beat = tile_id / ID_WIDTH'(KV_TILES_PER_BEAT);
  assign kv_offset = tile_id % ID_WIDTH'(KV_TILES_PER_BEAT);
  assign direct = slice_beat == 2'd0;

  // Beat decode
  assign row_hit = (dn_type == DN_ROW) && (dn_tag[ROW_TAG_BEAT +: 2] == slice_beat);
  assign kv_hit = (dn_type == DN_KV) && (dn_tag[0 +: ID_WIDTH] == kv_beat);
  assign header_hit = dn_type == DN_HEADER;
  assign drain_hit = dn_type == DN_DRAIN;

  // K and V
  always_comb begin
    kv_data = '0;
    for (int offset = 0; offset < KV_TILES_PER_BEAT; offset++) begin
      if (kv_offset == ID_WIDTH'(offset)) begin
        kv_data = dn_data[offset*KV_TILE_WIDTH +: KV_TILE_WIDTH];
      end
    end
  end

  abe_tile_kv u_kv (
    .clk         (clk),
    .test_enable (scan_en_in),
    .write_valid (kv_hit),
    .write_bank  (dn_tag[ROW_TAG_KV_BANK]),
    .write_data  (kv_data),
    .key         (key),
    .value       (value)
  );

  // Slice buffer
  abe_tile_slices u_slices (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en_in),
    .write_valid      (row_hit),
    .write_slot       (dn_tag[0 +: SLOT_WIDTH]),
    .write_slice      (slice),
    .write_acc_bank   (dn_tag[ROW_TAG_ACC_BANK]),
    .write_group_last (dn_tag[ROW_TAG_GROUP_LAST]),
    .read_slot        (read_slot),
    .read_slice       (read_slice),
    .read_acc_bank    (read_acc_bank),
    .read_group_last  (read_group_last),
    .release_valid    (release_valid),
    .release_slot     (release_slot)
  );

  // Lanes
  abe_tile_lanes u_lanes (
    .clk                 (clk),
    .rst                 (rst),
    .direct              (direct),
    .slice_beat          (slice_beat),
    .capture_valid       (row_hit),
    .capture_slot        (dn_tag[0 +: SLOT_WIDTH]),
    .capture_kv_bank     (dn_tag[ROW_TAG_KV_BANK]),
    .capture_slice       (slice),
    .answer_valid        (dn_ans_valid),
    .answer_slot         (dn_ans_slot),
    .answer_p            (dn_ans_p),
    .answer_ds           (dn_ans_ds),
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

  // Own sums
  for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_own
    abe_tile_window_sum u_sum (
      .sign        (product_sign[k*TILE_DIMS +: TILE_DIMS]),
      .nonzero     (product_nonzero[k*TILE_DIMS +: TILE_DIMS]),
      .fraction    (product_fraction[k*TILE_DIMS +: TILE_DIMS]),
      .distance    (product_quantum[k*TILE_DIMS +: TILE_DIMS]),
      .quantum_max (product_quantum_max[k]),
      .q           (sum_q[k]),
      .v           (sum_v[k])
    );
  end

  abe_tile_own_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en_in),
    .score_valid (product_score),
    .dp_valid    (product_dp),
    .push_enable (!last),
    .sum_q       (sum_q),
    .sum_v       (sum_v),
    .word_q      (word_q),
    .word_v      (word_v),
    .pop         (pop),
    .head_q      (head_q),
    .head_v      (head_v)
  );

  // Accumulators
  // Pair p holds lanes p and p + PAIRS, which for two keys are the same
  // dimension of both keys.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    abe_tile_accumulator u_accumulators (
      .clk              (clk),
      .rst              (rst),
      .test_enable      (scan_en_in),
      .product_sign     ({product_sign[pair+PAIRS], product_sign[pair]}),
      .product_fraction ({product_fraction[pair+PAIRS], product_fraction[pair]}),
      .product_quantum  ({product_quantum[pair+PAIRS], product_quantum[pair]}),
      .product_nonzero  ({product_nonzero[pair+PAIRS], product_nonzero[pair]}),
      .side_load        (side_load),
      .update_valid     (update_valid),
      .update_lane      (update_lane),
      .update_kind      (update_kind),
      .update_bank      (update_bank),
      .update_side      (update_side),
      .read_lane        (promote_read_second),
      .read_kind        (promote_read_kind),
      .read_bank        (promote_read_bank),
      .clear_valid      (promote_read_valid && (promote_read_pair == PAIR_WIDTH'(pair))),
      .read_zero        (window_zero[pair]),
      .read_quantum     (window_quantum[pair]),
      .read_sign        (window_sign[pair]),
      .read_magnitude   (window_magnitude[pair]),
      .result_valid     (promote_result_valid && (promote_result_pair == PAIR_WIDTH'(pair))),
      .result_lane      (promote_result_second),
      .result_kind      (promote_result_kind),
      .result_value     (promote_result_value),
      .fp32             (fp32[pair])
    );
  end

  // Promotion
  for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_header
    assign header_sds[k] = dn_data[HEADER_SDS + k*HEADER_SDS_STRIDE +: SCALE_WIDTH];
  end

  abe_tile_promote u_promote (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en_in),
    .header_valid     (header_hit),
    .header_bank      (dn_tag[HEADER_TAG_BANK]),
    .header_first     (dn_tag[HEADER_TAG_FIRST]),
    .header_sq        (dn_data[HEADER_SQ +: SCALE_WIDTH]),
    .header_sdo       (dn_data[HEADER_SDO +: SCALE_WIDTH]),
    .header_sds       (header_sds),
    .request_valid    (promote_request),
    .request_bank     (promote_bank),
    .busy             (promote_busy),
    .read_valid       (promote_read_valid),
    .read_pair        (promote_read_pair),
    .read_second      (promote_read_second),
    .read_dim         (promote_read_dim),
    .read_kind        (promote_read_kind),
    .read_bank        (promote_read_bank),
    .window_zero      (window_zero),
    .window_quantum   (window_quantum),
    .window_sign      (window_sign),
    .window_magnitude (window_magnitude),
    .fp32             (dim_fp32),
    .result_valid     (promote_result_valid),
    .result_pair      (promote_result_pair),
    .result_second    (promote_result_second),
    .result_kind      (promote_result_kind),
    .result_value     (promote_result_value)
  );

  // Drain
  // The word for request n carries dV and dK of dimension n for every key.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_waiting <= 1'b0;
    end else begin
      drain_waiting <= drain_hit && drain_late;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_hit) begin
      drain_waiting_index <= dn_tag[0 +: DRAIN_TAG_WIDTH];
    end
  end

  assign drain_now = drain_late ? drain_waiting : drain_hit;
  assign drain_index = drain_late ? drain_waiting_index : dn_tag[0 +: DRAIN_TAG_WIDTH];

  // One read of the accumulators serves both the drain and the promotion,
  // which never overlap.
  assign dim = promote_busy ? promote_read_dim : drain_index;

  always_comb begin
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      dim_fp32[k] = '0;
      for (int d = 0; d < TILE_DIMS; d++) begin
        if (dim == DRAIN_TAG_WIDTH'(d)) begin
          dim_fp32[k] = fp32[(k*TILE_DIMS + d) % PAIRS][(k*TILE_DIMS + d) / PAIRS];
        end
      end
    end
  end

  always_comb begin
    drain_word = '0;
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      drain_word[k*DRAIN_WIDTH +: DRAIN_WIDTH] = dim_fp32[k];
    end
  end

  // Row words
  // Tile 15 starts the word from its own sums, in the cycle they complete.
  // Every other tile adds its oldest own word to the word passing from below.
  always_comb begin
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      for (int window = 0; window < 2; window++) begin
        own_word[k*2*WINDOW_WIDTH + window*WINDOW_WIDTH +: WINDOW_WIDTH] = {word_q[k][window], CHAIN_WIDTH'($signed(word_v[k][window]))};
      end
    end
  end

  for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_chain
    for (genvar window = 0; window < 2; window++) begin : g_window
      localparam int BASE = k * 2 * WINDOW_WIDTH + window * WINDOW_WIDTH;

      abe_tile_chain_add u_add (
        .in_q  (up_in_data[BASE + CHAIN_WIDTH +: EXP_WIDTH]),
        .in_v  (up_in_data[BASE +: CHAIN_WIDTH]),
        .own_q (head_q[k][window]),
        .own_v (head_v[k][window]),
        .q     (chain_word[BASE + CHAIN_WIDTH +: EXP_WIDTH]),
        .v     (chain_word[BASE +: CHAIN_WIDTH])
      );
    end
  end

  // Up register
  assign own_now = last && product_dp;
  assign pop = up_in_valid && (up_in_kind == UP_ROW) && !last;
  assign up_load = drain_now || own_now || up_in_valid;

  always_comb begin
    if (drain_now) begin
      up_kind = UP_DRAIN;
      up_slot = '0;
      up_data = drain_word;
    end else if (own_now) begin
      up_kind = UP_ROW;
      up_slot = product_slot;
      up_data = own_word;
    end else if (up_in_kind == UP_DRAIN) begin
      up_kind = UP_DRAIN;
      up_slot = up_in_slot;
      up_data = up_in_data;
    end else begin
      up_kind = UP_ROW;
      up_slot = up_in_slot;
      up_data = chain_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_out_valid <= 1'b0;
      up_out_kind <= UP_ROW;
      up_out_slot <= '0;
    end else begin
      up_out_valid <= up_load;
      up_out_kind <= up_kind;
      up_out_slot <= up_slot;
    end
  end

  abe_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (up_load),
    .test_enable (scan_en_in),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_out_data <= up_data;
  end

  // Checks arm from the tile's own reset register (abe_tile_check_arm).
`ifdef ABE_CHECKS_AFTER_RESET
  logic checks_armed;

  abe_tile_check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );
`else
  logic checks_armed;

  assign checks_armed = 1'b1;
`endif

  // Chain checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(drain_hit && (promote_busy || group_last_pending)))
        else $error("drain request while a promotion is pending or running");
      assert (!(up_in_valid && (drain_now || own_now)))
        else $error("up register taken twice in one cycle");
    end
  end

endmodule
