// One lane pair's accumulators behind a reset of two cycles or more
//
// Every input is free, except that a reset lasts at least two cycles, since
// the top holds the core reset for 64 cycles and more, and no update step
// comes in the cycle after a reset cycle, since the lanes' update steps come
// from registers that the reset clears. Inputs that would break these rules
// are changed here, which leaves a sequence that keeps them. The self-test
// sets RESET_RULE = 0. The bank read is an output only while the bank is not
// empty, because the promotion never uses an empty bank's value
// (promote_empty_banks.sv).
module accumulator_reset
  import abe_pkg::*;
#(
  parameter bit RESET_RULE = 1'b1
) (
  input  logic                            clk,
  input  logic                            rst_in,
  input  logic                            test_enable,
  input  logic [1:0]                      product_sign,
  input  logic [1:0][6:0]                 product_fraction,
  input  logic [1:0][5:0]                 product_quantum,
  input  logic [1:0]                      product_nonzero,
  input  logic                            side_load,
  input  logic                            update_in,
  input  logic                            update_lane,
  input  logic                            update_kind,
  input  logic                            update_bank,
  input  logic                            update_side,
  input  logic                            read_lane,
  input  logic                            read_kind,
  input  logic                            read_bank,
  input  logic                            clear_valid,
  input  logic                            result_valid,
  input  logic                            result_lane,
  input  logic                            result_kind,
  input  logic [FP32_WIDTH-1:0]           result_value,
  output logic                            read_zero,
  output logic [27:0]                     read_window,
  output logic [1:0][1:0][FP32_WIDTH-1:0] fp32
);

  logic        rst;
  logic        rst_last;
  logic        rst_before;
  logic [6:0]  read_quantum;
  logic        read_sign;
  logic [19:0] read_magnitude;

  always_ff @(posedge clk) begin
    rst_last <= rst;
    rst_before <= rst_last;
  end

  // Reset rule
  assign rst = rst_in || (RESET_RULE && rst_last && !rst_before);

  abe_tile_accumulator u_accumulators (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .product_sign     (product_sign),
    .product_fraction (product_fraction),
    .product_quantum  (product_quantum),
    .product_nonzero  (product_nonzero),
    .side_load        (side_load),
    .update_valid     (update_in && !(RESET_RULE && rst_last)),
    .update_lane      (update_lane),
    .update_kind      (update_kind),
    .update_bank      (update_bank),
    .update_side      (update_side),
    .read_lane        (read_lane),
    .read_kind        (read_kind),
    .read_bank        (read_bank),
    .clear_valid      (clear_valid),
    .read_zero        (read_zero),
    .read_quantum     (read_quantum),
    .read_sign        (read_sign),
    .read_magnitude   (read_magnitude),
    .result_valid     (result_valid),
    .result_lane      (result_lane),
    .result_kind      (result_kind),
    .result_value     (result_value),
    .fp32             (fp32)
  );

  assign read_window = read_zero ? '0 : {read_quantum, read_sign, read_magnitude};

endmodule
