// Lane schedule, operand register and the tile's E4M3 multipliers.
//
// Every row takes the lanes for four cycles of its 5-cycle frame: score
// products (Q x K) and dP products (dO x V) for the pass's keys, then, once the
// top has answered, P x dO for the dV banks and dS x Q for the dK banks. We
// time all of it from the row beat and the answer themselves, so there is no
// frame counter. Products are registered together with the largest quantum
// of each key, which the window sums need.
module abe_tile_lanes
  import abe_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst,
  input  logic                                                  direct,
  input  logic [1:0]                                            slice_beat,

  // Row beat carrying this tile's slice, in the down register
  input  logic                                                  capture_valid,
  input  logic [SLOT_WIDTH-1:0]                                 capture_slot,
  input  logic                                                  capture_kv_bank,
  input  logic [SLICE_WIDTH-1:0]                                capture_slice,

  // Answer, in the down register
  input  logic                                                  answer_valid,
  input  logic [SLOT_WIDTH-1:0]                                 answer_slot,
  input  logic [ANSWER_WIDTH-1:0]                               answer_p,
  input  logic [ANSWER_WIDTH-1:0]                               answer_ds,

  // Slice buffer
  output logic [SLOT_WIDTH-1:0]                                 read_slot,
  input  logic [SLICE_WIDTH-1:0]                                read_slice,
  input  logic                                                  read_acc_bank,
  input  logic                                                  read_group_last,
  output logic                                                  release_valid,
  output logic [SLOT_WIDTH-1:0]                                 release_slot,

  // K and V
  input  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] key,
  input  logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] value,

  // Product registers
  output logic                                                  product_score,
  output logic                                                  product_dp,
  output logic [SLOT_WIDTH-1:0]                                 product_slot,
  output logic [LANES-1:0]                                      product_sign,
  output logic [LANES-1:0][6:0]                                 product_fraction,
  output logic [LANES-1:0][5:0]                                 product_quantum,
  output logic [LANES-1:0]                                      product_nonzero,
  output logic [KEYS_PER_PASS-1:0][5:0]                         product_quantum_max,

  // Bank update steps of the lane pairs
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

  localparam int HALF = SLICE_WIDTH / 2;

  logic                             score_wait;
  logic [1:0]                       score_count;
  logic                             score_fire;
  logic [SLOT_WIDTH-1:0]            score_slot;
  logic                             score_kv_bank;
  logic                             score_direct;
  logic                             score_late;
  logic                             dp_run;
  logic [1:0]                       answer_wait;
  logic                             answer_p_run;
  logic                             answer_ds_run;
  logic [SLOT_WIDTH-1:0]            answer_slot_held;
  logic [ANSWER_WIDTH-1:0]          answer_p_held;
  logic [ANSWER_WIDTH-1:0]          answer_ds_held;
  logic                             answer_acc_bank;
  logic                             answer_group_last;
  logic                             product_answer_p;
  logic                             product_answer_ds;
  logic                             product_acc_bank;
  logic                             product_group_last;
  logic                             second_ds;
  logic                             second_p;
  logic                             late_acc_bank;
  logic                             late_group_last;

  logic                             lane_score;
  logic                             lane_busy;
  logic                             from_operand;
  logic                             kv_bank;
  logic                             operand_load;
  logic [HALF-1:0]                  operand_next;
  logic [HALF-1:0]                  operand;
  logic [HALF-1:0]                  operand_a;

  logic [LANES-1:0][CODE_WIDTH-1:0] lane_b;
  logic [LANES-1:0]                 lane_sign;
  logic [LANES-1:0][6:0]            lane_fraction;
  logic [LANES-1:0][5:0]            lane_quantum;
  logic [LANES-1:0][5:0]            lane_field;
  logic [LANES-1:0]                 lane_nonzero;
  logic [KEYS_PER_PASS-1:0][5:0]    quantum_max;

  // Score timing
  // Tiles 12 to 15 multiply their slice straight from the slice register,
  // which is what lets tile 15 reach its up register 3 cycles after the
  // slice. The other tiles read the slice back in the fifth cycle of the
  // frame, so that every tile runs its lanes in the same order: score, dP,
  // P x dO, dS x Q and one idle cycle. Both reads of K and V come at most 5
  // cycles after the slice, so a row never meets the K/V beats that refill
  // its bank for a later pass.
  assign score_direct = direct && capture_valid;
  assign score_fire = score_wait && (score_count == 2'd0);
  assign lane_score = score_direct || score_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_wait <= 1'b0;
      score_late <= 1'b0;
      dp_run <= 1'b0;
    end else begin
      if (capture_valid && !direct) begin
        score_wait <= 1'b1;
      end else if (score_fire) begin
        score_wait <= 1'b0;
      end
      score_late <= score_fire;
      dp_run <= lane_score;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      score_count <= 2'd3 - slice_beat;
      score_slot <= capture_slot;
      score_kv_bank <= capture_kv_bank;
    end else if (score_wait && (score_count != 2'd0)) begin
      score_count <= score_count - 2'd1;
    end
  end

  // Answer timing
  // The answer is held for the P x dO products three cycles later and the
  // dS x Q products four cycles later. The slice is last read 3 cycles after
  // the answer, when the next row into the same slot can already be written.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_wait <= 2'b00;
      answer_p_run <= 1'b0;
      answer_ds_run <= 1'b0;
    end else begin
      answer_wait <= {answer_wait[0], answer_valid};
      answer_p_run <= answer_wait[1];
      answer_ds_run <= answer_p_run;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      answer_slot_held <= answer_slot;
      answer_p_held <= answer_p;
      answer_ds_held <= answer_ds;
    end
    if (answer_wait[1]) begin
      answer_acc_bank <= read_acc_bank;
      answer_group_last <= read_group_last;
    end
  end

  assign release_valid = answer_p_run;
  assign release_slot = answer_slot_held;

  // Operand register
  // It holds the slice half that the lanes use in the next cycle.
  assign read_slot = (score_fire || score_late) ? score_slot : answer_slot_held;

  always_comb begin
    operand_load = 1'b1;
    operand_next = read_slice[HALF +: HALF];
    if (score_direct) begin
      operand_next = capture_slice[HALF +: HALF];
    end else if (score_fire || answer_p_run) begin
      operand_next = read_slice[0 +: HALF];
    end else if (!(score_late || answer_wait[1])) begin
      operand_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand <= operand_next;
    end
  end

  // Multipliers
  // Operand selects come from registers only. In a cycle with no registered
  // operation the lanes take the slice register, which is the direct score
  // case and harmless otherwise.
  assign from_operand = score_late || dp_run || answer_p_run || answer_ds_run;
  assign operand_a = from_operand ? operand : capture_slice[0 +: HALF];
  assign kv_bank = (score_late || dp_run) ? score_kv_bank : capture_kv_bank;

  for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_key
    for (genvar d = 0; d < TILE_DIMS; d++) begin : g_dim
      localparam int LANE = k * TILE_DIMS + d;

      always_comb begin
        if (dp_run) begin
          lane_b[LANE] = value[kv_bank][k][d];
        end else if (answer_p_run) begin
          lane_b[LANE] = answer_p_held[k*CODE_WIDTH +: CODE_WIDTH];
        end else if (answer_ds_run) begin
          lane_b[LANE] = answer_ds_held[k*CODE_WIDTH +: CODE_WIDTH];
        end else begin
          lane_b[LANE] = key[kv_bank][k][d];
        end
      end

      abe_tile_multiplier u_multiplier (
        .a           (operand_a[d*CODE_WIDTH +: CODE_WIDTH]),
        .b           (lane_b[LANE]),
        .sign        (lane_sign[LANE]),
        .fraction    (lane_fraction[LANE]),
        .quantum     (lane_quantum[LANE]),
        .nonzero     (lane_nonzero[LANE])
      );
    end

    // Largest quantum of the key's eight products
    // Zero products take part as 0, below every real quantum (27 or more).
    logic [TILE_DIMS-1:0][5:0] masked;
    logic [3:0][5:0]           pair_max;
    logic [1:0][5:0]           quad_max;

    for (genvar d = 0; d < TILE_DIMS; d++) begin : g_mask
      assign masked[d] = lane_nonzero[k*TILE_DIMS+d] ? lane_quantum[k*TILE_DIMS+d] : 6'd0;
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign pair_max[pair] = (masked[2*pair] > masked[2*pair+1]) ? masked[2*pair] : masked[2*pair+1];
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      assign quad_max[quad] = (pair_max[2*quad] > pair_max[2*quad+1]) ? pair_max[2*quad] : pair_max[2*quad+1];
    end

    assign quantum_max[k] = (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];

    // Score and dP products keep their distance below the largest quantum in
    // place of their quantum, which saves the window sum a subtraction.
    for (genvar d = 0; d < TILE_DIMS; d++) begin : g_distance
      assign lane_field[k*TILE_DIMS+d] = (lane_score || dp_run) ? quantum_max[k] - lane_quantum[k*TILE_DIMS+d] : lane_quantum[k*TILE_DIMS+d];
    end
  end

  // Product registers
  assign lane_busy = lane_score || dp_run || answer_p_run || answer_ds_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_score <= 1'b0;
      product_dp <= 1'b0;
      product_answer_p <= 1'b0;
      product_answer_ds <= 1'b0;
    end else begin
      product_score <= lane_score;
      product_dp <= dp_run;
      product_answer_p <= answer_p_run;
      product_answer_ds <= answer_ds_run;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_busy) begin
      product_sign <= lane_sign;
      product_fraction <= lane_fraction;
      product_quantum <= lane_field;
      product_nonzero <= lane_nonzero;
      product_quantum_max <= quantum_max;
      product_slot <= score_slot;
      product_acc_bank <= answer_acc_bank;
      product_group_last <= answer_group_last;
    end
  end

  // Bank update steps
  // Each lane pair takes P x dO of its first lane while the P products are in
  // the product registers, dS x Q of both lanes in the two cycles that the dS
  // products stay there (the lanes are idle in the second), and then P x dO
  // of its second lane from the side register. The promotion may start once
  // the last step of a group's last row has been written.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_ds <= 1'b0;
      second_p <= 1'b0;
      promote_request <= 1'b0;
    end else begin
      second_ds <= product_answer_ds;
      second_p <= second_ds;
      promote_request <= second_p && late_group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_answer_ds) begin
      late_acc_bank <= product_acc_bank;
      late_group_last <= product_group_last;
    end
  end

  assign side_load = product_answer_p;
  assign update_valid = product_answer_p || product_answer_ds || second_ds || second_p;
  assign update_lane = second_ds || second_p;
  assign update_kind = product_answer_ds || second_ds;
  assign update_bank = (second_ds || second_p) ? late_acc_bank : product_acc_bank;
  assign update_side = second_p;
  assign promote_bank = late_acc_bank;

  assign group_last_pending = (answer_group_last && (answer_p_run || answer_ds_run || product_answer_p || product_answer_ds))
                              || (late_group_last && (second_ds || second_p)) || promote_request;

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

  // Schedule checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert ($onehot0({lane_score, dp_run, answer_p_run, answer_ds_run}))
        else $error("two lane operations in one cycle");
      assert (!(score_fire && (answer_wait[1] || answer_p_run)))
        else $error("score and answer read the slice buffer in one cycle");
      assert (!(product_answer_ds && lane_busy))
        else $error("dS products replaced before the second lanes took them");
    end
  end

endmodule
