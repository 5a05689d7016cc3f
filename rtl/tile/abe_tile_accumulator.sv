// Window banks and FP32 results of two lanes, sharing one bank update.
//
// The pair holds lanes u and u + LANES/2. A row's answer products reach it in
// four steps: P x dO of the first lane, dS x Q of the first lane, dS x Q of
// the second lane, and P x dO of the second lane, which waits in a side
// register for its turn. The bank update takes two cycles, and the same bank
// is written at most once per row, so no read ever meets a pending write.
module abe_tile_accumulator
  import abe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  // Products of both lanes, in the product registers
  input  logic [1:0]                            product_sign,
  input  logic [1:0][6:0]                       product_fraction,
  input  logic [1:0][5:0]                       product_quantum,
  input  logic [1:0]                            product_nonzero,

  // Update step
  input  logic                                  side_load,
  input  logic                                  update_valid,
  input  logic                                  update_lane,
  input  logic                                  update_kind,
  input  logic                                  update_bank,
  input  logic                                  update_side,

  // Promotion
  input  logic                                  read_lane,
  input  logic                                  read_kind,
  input  logic                                  read_bank,
  input  logic                                  clear_valid,
  output logic                                  read_zero,
  output logic [6:0]                            read_quantum,
  output logic                                  read_sign,
  output logic [19:0]                           read_magnitude,
  input  logic                                  result_valid,
  input  logic                                  result_lane,
  input  logic                                  result_kind,
  input  logic [FP32_WIDTH-1:0]                 result_value,

  // Results by lane, then kind (0 dV, 1 dK)
  output logic [1:0][1:0][FP32_WIDTH-1:0]       fp32
);

  // Banks are indexed by {lane, kind, bank}
  localparam int BANKS = 8;

  logic [6:0]  bank_quantum [BANKS];
  logic        bank_sign [BANKS];
  logic [19:0] bank_magnitude [BANKS];
  logic [BANKS-1:0] bank_zero;
  logic [BANKS-1:0] bank_clk;

  logic        side_sign;
  logic [6:0]  side_fraction;
  logic [5:0]  side_quantum;
  logic        side_nonzero;

  logic        source_sign;
  logic [6:0]  source_fraction;
  logic [5:0]  source_quantum;
  logic        source_nonzero;

  logic [2:0]  update_index;
  logic [2:0]  read_index;
  logic        write_valid;
  logic [2:0]  write_index;
  logic [6:0]  sum_quantum;
  logic        sum_sign;
  logic [19:0] sum_magnitude;
  logic [3:0]  fp32_clk;

  // Side register for the second lane's P x dO product
  always_ff @(posedge clk) begin
    if (side_load) begin
      side_sign <= product_sign[1];
      side_fraction <= product_fraction[1];
      side_quantum <= product_quantum[1];
      side_nonzero <= product_nonzero[1];
    end
  end

  // Update source
  always_comb begin
    if (update_side) begin
      source_sign = side_sign;
      source_fraction = side_fraction;
      source_quantum = side_quantum;
      source_nonzero = side_nonzero;
    end else begin
      source_sign = product_sign[update_lane];
      source_fraction = product_fraction[update_lane];
      source_quantum = product_quantum[update_lane];
      source_nonzero = product_nonzero[update_lane];
    end
  end

  assign update_index = {update_lane, update_kind, update_bank};
  assign read_index = {read_lane, read_kind, read_bank};

  // Shared bank update
  abe_tile_bank_update u_update (
    .clk              (clk),
    .enable           (update_valid),
    .product_sign     (source_sign),
    .product_fraction (source_fraction),
    .product_quantum  (source_quantum),
    .product_nonzero  (source_nonzero),
    .bank_zero        (bank_zero[update_index]),
    .bank_quantum     (bank_quantum[update_index]),
    .bank_sign        (bank_sign[update_index]),
    .bank_magnitude   (bank_magnitude[update_index]),
    .sum_quantum      (sum_quantum),
    .sum_sign         (sum_sign),
    .sum_magnitude    (sum_magnitude)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_index <= update_index;
    end
  end

  // Bank registers
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    logic [6:0]  quantum_stored;
    logic        sign_stored;
    logic [19:0] magnitude_stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_index == 3'(index))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[index])
    );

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
    for (int index = 0; index < BANKS; index++) begin
      if (rst) begin
        bank_zero[index] <= 1'b1;
      end else if (write_valid && (write_index == 3'(index))) begin
        bank_zero[index] <= 1'b0;
      end else if (clear_valid && (read_index == 3'(index))) begin
        bank_zero[index] <= 1'b1;
      end
    end
  end

  // Promotion read
  assign read_zero = bank_zero[read_index];
  assign read_quantum = bank_quantum[read_index];
  assign read_sign = bank_sign[read_index];
  assign read_magnitude = bank_magnitude[read_index];

  // FP32 results, indexed by {lane, kind}
  for (genvar index = 0; index < 4; index++) begin : g_fp32
    logic [FP32_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && ({result_lane, result_kind} == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (fp32_clk[index])
    );

    always_ff @(posedge fp32_clk[index]) begin
      stored <= result_value;
    end

    assign fp32[index / 2][index % 2] = stored;
  end

endmodule
