// Window banks and FP32 results of one lane's dV and dK accumulators
module abe_tile_accumulator
  import abe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  // Product from the lane
  input  logic                                  update_valid,
  input  logic                                  update_kind,
  input  logic                                  update_bank,
  input  logic                                  product_sign,
  input  logic [6:0]                            product_fraction,
  input  logic [5:0]                            product_quantum,
  input  logic                                  product_nonzero,

  // Promotion
  input  logic                                  read_kind,
  input  logic                                  read_bank,
  input  logic                                  clear_valid,
  output logic                                  read_zero,
  output logic [6:0]                            read_quantum,
  output logic                                  read_sign,
  output logic [19:0]                           read_magnitude,
  input  logic                                  result_valid,
  input  logic                                  result_kind,
  input  logic [FP32_WIDTH-1:0]                 result_value,
  output logic [1:0][FP32_WIDTH-1:0]            fp32
);

  // Banks are indexed by {kind, bank}, kind 0 for dV and 1 for dK
  logic [6:0]                  bank_quantum [4];
  logic                        bank_sign [4];
  logic [19:0]                 bank_magnitude [4];
  logic [3:0]                  bank_zero;
  logic [3:0]                  bank_clk;
  logic [1:0]                  update_index;
  logic [1:0]                  read_index;
  logic [6:0]                  sum_quantum;
  logic                        sum_sign;
  logic [19:0]                 sum_magnitude;
  logic [1:0]                  fp32_clk;

  assign update_index = {update_kind, update_bank};
  assign read_index = {read_kind, read_bank};

  // Bank update
  abe_tile_bank_update u_update (
    .product_sign        (product_sign),
    .product_fraction    (product_fraction),
    .product_quantum     (product_quantum),
    .product_nonzero     (product_nonzero),
    .bank_zero           (bank_zero[update_index]),
    .bank_quantum        (bank_quantum[update_index]),
    .bank_sign           (bank_sign[update_index]),
    .bank_magnitude      (bank_magnitude[update_index]),
    .sum_quantum         (sum_quantum),
    .sum_sign            (sum_sign),
    .sum_magnitude       (sum_magnitude)
  );

  for (genvar index = 0; index < 4; index++) begin : g_bank
    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_valid && (update_index == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[index])
    );

    logic [6:0]                  quantum_stored;
    logic                        sign_stored;
    logic [19:0]                 magnitude_stored;

    always_ff @(posedge bank_clk[index]) begin
      quantum_stored <= sum_quantum;
      sign_stored <= sum_sign;
      magnitude_stored <= sum_magnitude;
    end

    assign bank_quantum[index] = quantum_stored;
    assign bank_sign[index] = sign_stored;
    assign bank_magnitude[index] = magnitude_stored;
  end

  // Empty flags
  // A bank is emptied by flag rather than by writing zero, so the promotion
  // needs no write port into the bank registers.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rst) begin
        bank_zero[index] <= 1'b1;
      end else if (update_valid && (update_index == 2'(index))) begin
        bank_zero[index] <= 1'b0;
      end else if (clear_valid && (read_index == 2'(index))) begin
        bank_zero[index] <= 1'b1;
      end
    end
  end

  // Promotion read
  assign read_zero = bank_zero[read_index];
  assign read_quantum = bank_quantum[read_index];
  assign read_sign = bank_sign[read_index];
  assign read_magnitude = bank_magnitude[read_index];

  // FP32 results
  for (genvar kind = 0; kind < 2; kind++) begin : g_fp32
    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && (result_kind == 1'(kind))),
      .test_enable (test_enable),
      .gated_clk   (fp32_clk[kind])
    );

    logic [FP32_WIDTH-1:0] stored;

    always_ff @(posedge fp32_clk[kind]) begin
      stored <= result_value;
    end

    assign fp32[kind] = stored;
  end

endmodule
