// One lane pair's accumulators with the tile's promotion and drain read
//
// The pair sits at PAIR and sees the promotion as the tile connects it. The
// other pairs' banks and FP32 registers are free inputs of the promotion, and
// so are the lanes' products and update steps, the block headers, the
// promotion requests and the reset. The drain reads the pair's FP32 registers
// with drain_valid.
//
// The inputs keep the chain head's rules as the tile's assertions state them.
// No drain request and no promotion request arrive while a promotion runs,
// and no header arrives for the bank being promoted. A bank is promoted only
// after a header for it, and gets its next header only after that promotion
// was requested. After a reset, the first promotion is of a group that
// starts its pass (its header's first bit is set), and no drain request comes
// before that promotion has ended, because a new job starts with pass 0 and
// drains a pass only after its promotions. A request that would break a rule
// is dropped here, which leaves a sequence that keeps them. The self-test
// sets PROMOTE_RULE = 0.
module pair_promote
  import abe_pkg::*;
#(
  parameter int PAIR = 6,
  parameter bit PROMOTE_RULE = 1'b1
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          test_enable,

  input  logic [1:0]                                    product_sign,
  input  logic [1:0][6:0]                               product_fraction,
  input  logic [1:0][5:0]                               product_quantum,
  input  logic [1:0]                                    product_nonzero,
  input  logic                                          side_load,
  input  logic                                          update_valid,
  input  logic                                          update_lane,
  input  logic                                          update_kind,
  input  logic                                          update_bank,
  input  logic                                          update_side,

  input  logic                                          header_in,
  input  logic                                          header_bank,
  input  logic                                          header_first,
  input  logic [SCALE_WIDTH-1:0]                        header_sq,
  input  logic [SCALE_WIDTH-1:0]                        header_sdo,
  input  logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0]     header_sds,
  input  logic                                          request_in,
  input  logic                                          request_bank,

  input  logic [PAIRS-1:0]                              other_zero,
  input  logic [PAIRS-1:0][6:0]                         other_quantum,
  input  logic [PAIRS-1:0]                              other_sign,
  input  logic [PAIRS-1:0][19:0]                        other_magnitude,
  input  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] other_fp32,

  input  logic                                          drain_in,

  output logic                                          busy,
  output logic                                          result_valid,
  output logic [PAIR_WIDTH-1:0]                         result_pair,
  output logic                                          result_second,
  output logic                                          result_kind,
  output logic [FP32_WIDTH-1:0]                         result_value,
  output logic [1:0][1:0][FP32_WIDTH-1:0]               drain_fp32
);

  logic                                          header_valid;
  logic                                          request_valid;
  logic                                          drain_valid;

  logic [1:0]                                    bank_first;
  logic [1:0]                                    bank_ready;
  logic                                          stale;
  logic                                          fresh_walk;
  logic                                          busy_last;

  logic                                          read_valid;
  logic [PAIR_WIDTH-1:0]                         read_pair;
  logic                                          read_second;
  logic [DRAIN_TAG_WIDTH-1:0]                    read_dim;
  logic                                          read_kind;
  logic                                          read_bank;
  logic [PAIRS-1:0]                              window_zero;
  logic [PAIRS-1:0][6:0]                         window_quantum;
  logic [PAIRS-1:0]                              window_sign;
  logic [PAIRS-1:0][19:0]                        window_magnitude;
  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] dim_fp32;
  logic [1:0][1:0][FP32_WIDTH-1:0]               fp32;

  // Promotion rules
  always_ff @(posedge clk) begin
    busy_last <= busy;
    if (header_valid) begin
      bank_first[header_bank] <= header_first;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        bank_ready[bank] <= 1'b0;
      end else if (header_valid && (header_bank == 1'(bank))) begin
        bank_ready[bank] <= 1'b1;
      end else if (request_valid && (request_bank == 1'(bank))) begin
        bank_ready[bank] <= 1'b0;
      end
    end
    if (rst) begin
      stale <= 1'b1;
      fresh_walk <= 1'b0;
    end else begin
      if (request_valid) begin
        fresh_walk <= bank_first[request_bank];
      end
      if (busy_last && !busy && fresh_walk) begin
        stale <= 1'b0;
      end
    end
  end

  assign header_valid = header_in && !(PROMOTE_RULE && ((read_valid && (header_bank == read_bank))
                                                         || bank_ready[header_bank]));
  assign request_valid = request_in && !(PROMOTE_RULE && (busy || !bank_ready[request_bank]
                                                          || (stale && !bank_first[request_bank])));
  assign drain_valid = drain_in && !(PROMOTE_RULE && (busy || stale));

  abe_tile_accumulator u_accumulators (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .product_sign     (product_sign),
    .product_fraction (product_fraction),
    .product_quantum  (product_quantum),
    .product_nonzero  (product_nonzero),
    .side_load        (side_load),
    .update_valid     (update_valid),
    .update_lane      (update_lane),
    .update_kind      (update_kind),
    .update_bank      (update_bank),
    .update_side      (update_side),
    .read_lane        (read_second),
    .read_kind        (read_kind),
    .read_bank        (read_bank),
    .clear_valid      (read_valid && (read_pair == PAIR_WIDTH'(PAIR))),
    .read_zero        (window_zero[PAIR]),
    .read_quantum     (window_quantum[PAIR]),
    .read_sign        (window_sign[PAIR]),
    .read_magnitude   (window_magnitude[PAIR]),
    .result_valid     (result_valid && (result_pair == PAIR_WIDTH'(PAIR))),
    .result_lane      (result_second),
    .result_kind      (result_kind),
    .result_value     (result_value),
    .fp32             (fp32)
  );

  // Other pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_other
    if (pair != PAIR) begin : g_free
      assign window_zero[pair] = other_zero[pair];
      assign window_quantum[pair] = other_quantum[pair];
      assign window_sign[pair] = other_sign[pair];
      assign window_magnitude[pair] = other_magnitude[pair];
    end
  end

  // Lane k * 8 + d sits in pair d as its lane k, so dimension PAIR reads
  // this pair's registers for every key.
  always_comb begin
    dim_fp32 = other_fp32;
    if (read_dim == DRAIN_TAG_WIDTH'(PAIR)) begin
      for (int k = 0; k < KEYS_PER_PASS; k++) begin
        dim_fp32[k] = fp32[k];
      end
    end
  end

  abe_tile_promote u_promote (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .header_valid     (header_valid),
    .header_bank      (header_bank),
    .header_first     (header_first),
    .header_sq        (header_sq),
    .header_sdo       (header_sdo),
    .header_sds       (header_sds),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .busy             (busy),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_second      (read_second),
    .read_dim         (read_dim),
    .read_kind        (read_kind),
    .read_bank        (read_bank),
    .window_zero      (window_zero),
    .window_quantum   (window_quantum),
    .window_sign      (window_sign),
    .window_magnitude (window_magnitude),
    .fp32             (dim_fp32),
    .result_valid     (result_valid),
    .result_pair      (result_pair),
    .result_second    (result_second),
    .result_kind      (result_kind),
    .result_value     (result_value)
  );

  // Drain read
  assign drain_fp32 = drain_valid ? fp32 : '0;

endmodule
