// Promotion of a window bank into the FP32 accumulators.
//
// When the last row of a group has gone into its bank, we walk the tile's
// accumulators one per cycle, in the order the drain reads them. Each bank
// value is scaled by the group's block header into an exact FP32 value, which
// replaces the accumulator in the first group of a pass and is added to it
// otherwise. The bank is then empty again. Each bank has its own header
// registers, so a header for the other bank may arrive at any time.
module abe_tile_promote
  import abe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          test_enable,

  // Block header
  input  logic                                          header_valid,
  input  logic                                          header_bank,
  input  logic                                          header_first,
  input  logic [SCALE_WIDTH-1:0]                        header_sq,
  input  logic [SCALE_WIDTH-1:0]                        header_sdo,
  input  logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0]     header_sds,

  // Last row of a group is in its bank
  input  logic                                          request_valid,
  input  logic                                          request_bank,
  output logic                                          busy,

  // Bank read, shared by the accumulators
  output logic                                          read_valid,
  output logic [PAIR_WIDTH-1:0]                         read_pair,
  output logic                                          read_second,
  output logic [DRAIN_TAG_WIDTH-1:0]                    read_dim,
  output logic                                          read_kind,
  output logic                                          read_bank,
  input  logic [PAIRS-1:0]                              window_zero,
  input  logic [PAIRS-1:0][6:0]                         window_quantum,
  input  logic [PAIRS-1:0]                              window_sign,
  input  logic [PAIRS-1:0][19:0]                        window_magnitude,

  // Accumulators of dimension read_dim, as the drain sees them
  input  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] fp32,

  // Accumulator write
  output logic                                          result_valid,
  output logic [PAIR_WIDTH-1:0]                         result_pair,
  output logic                                          result_second,
  output logic                                          result_kind,
  output logic [FP32_WIDTH-1:0]                         result_value
);

  localparam int HEADER_WIDTH = 1 + 2 * SCALE_WIDTH + KEYS_PER_PASS * SCALE_WIDTH;
  localparam int KEY_WIDTH = (KEYS_PER_PASS > 1) ? $clog2(KEYS_PER_PASS) : 1;

  logic [1:0]                                   header_clk;
  logic [1:0][HEADER_WIDTH-1:0]                 header;
  logic [1:0]                                   header_ready;
  logic                                         first;
  logic signed [SCALE_WIDTH-1:0]                scale_q;
  logic signed [SCALE_WIDTH-1:0]                scale_do;
  logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0]    scale_ds;
  logic signed [SCALE_WIDTH-1:0]                scale_dk;

  logic                                         running;
  logic [KEY_WIDTH-1:0]                         read_key;
  logic                                         last_step;
  logic                                         zero;
  logic [6:0]                                   quantum;
  logic                                         sign;
  logic [19:0]                                  magnitude;
  logic signed [SCALE_WIDTH:0]                  scale;
  logic [4:0]                                   leading_zeros;
  logic [18:0]                                  normalized;
  logic [7:0]                                   exponent;
  logic [FP32_WIDTH-1:0]                        grown;
  logic [FP32_WIDTH-1:0]                        previous;

  logic [LANE_WIDTH-1:0]                        read_lane;
  logic                                         add_valid;
  logic [LANE_WIDTH-1:0]                        add_lane;
  logic                                         add_kind;
  logic [FP32_WIDTH-1:0]                        add_a;
  logic [FP32_WIDTH-1:0]                        add_b;
  logic                                         sum_valid;
  logic [LANE_WIDTH-1:0]                        sum_lane;
  logic                                         sum_kind;
  logic [FP32_WIDTH-1:0]                        sum_value;

  // Header registers, one set per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_header
    logic [HEADER_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_valid && (header_bank == 1'(bank))),
      .test_enable (test_enable),
      .gated_clk   (header_clk[bank])
    );

    always_ff @(posedge header_clk[bank]) begin
      stored <= {header_first, header_sq, header_sdo, header_sds};
    end

    assign header[bank] = stored;
  end

  assign {first, scale_q, scale_do, scale_ds} = header[read_bank];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        header_ready[bank] <= 1'b0;
      end else if (header_valid && (header_bank == 1'(bank))) begin
        header_ready[bank] <= 1'b1;
      end else if (request_valid && (request_bank == 1'(bank))) begin
        header_ready[bank] <= 1'b0;
      end
    end
  end

  // Walk: dimension, then key, then dV before dK
  assign last_step = read_kind && (read_key == KEY_WIDTH'(KEYS_PER_PASS - 1))
                     && (read_dim == DRAIN_TAG_WIDTH'(TILE_DIMS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (request_valid) begin
      running <= 1'b1;
    end else if (last_step) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_bank <= request_bank;
      read_dim <= '0;
      read_key <= '0;
      read_kind <= 1'b0;
    end else if (running) begin
      read_kind <= !read_kind;
      if (read_kind) begin
        if (read_key == KEY_WIDTH'(KEYS_PER_PASS - 1)) begin
          read_key <= '0;
          read_dim <= read_dim + 1'b1;
        end else begin
          read_key <= read_key + 1'b1;
        end
      end
    end
  end

  // Lane k * 8 + d sits in pair (k * 8 + d) % PAIRS
  assign read_valid = running;
  assign read_lane = LANE_WIDTH'(int'(read_key) * TILE_DIMS + int'(read_dim));
  assign read_pair = PAIR_WIDTH'(int'(read_lane) % PAIRS);
  assign read_second = int'(read_lane) >= PAIRS;

  // Bank value to FP32
  // The value is magnitude * 2^(quantum - 64 + scale), with scale sdO - 8 for
  // dV and sdS + sQ for dK. A 20-bit magnitude fits the significand, so the
  // conversion is exact.
  always_comb begin
    zero = 1'b1;
    quantum = '0;
    sign = 1'b0;
    magnitude = '0;
    scale_dk = '0;
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      if (read_key == KEY_WIDTH'(k)) begin
        scale_dk = scale_ds[k];
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (read_pair == PAIR_WIDTH'(pair)) begin
        zero = window_zero[pair];
        quantum = window_quantum[pair];
        sign = window_sign[pair];
        magnitude = window_magnitude[pair];
      end
    end
  end

  assign scale = read_kind ? (SCALE_WIDTH+1)'(scale_q) + (SCALE_WIDTH+1)'(scale_dk)
                           : (SCALE_WIDTH+1)'(scale_do) - (SCALE_WIDTH+1)'(P_SCALE);

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(19 - bit_index);
      end
    end
  end

  assign normalized = 19'(magnitude << leading_zeros);
  assign exponent = {1'b0, quantum} + 8'(scale) + 8'd82 - {3'd0, leading_zeros};
  assign grown = (zero || (magnitude == 20'd0)) ? '0 : {sign, exponent, normalized, 4'd0};

  always_comb begin
    previous = '0;
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      if (read_key == KEY_WIDTH'(k)) begin
        previous = fp32[k][read_kind];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      add_valid <= running;
      sum_valid <= add_valid;
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      add_lane <= read_lane;
      add_kind <= read_kind;
      add_a <= first ? '0 : previous;
      add_b <= grown;
    end
    if (add_valid) begin
      sum_lane <= add_lane;
      sum_kind <= add_kind;
    end
    if (sum_valid) begin
      result_pair <= PAIR_WIDTH'(int'(sum_lane) % PAIRS);
      result_second <= int'(sum_lane) >= PAIRS;
      result_kind <= sum_kind;
      result_value <= sum_value;
    end
  end

  // Shared FP32 adder
  // Its sum is registered once more before it fans out to the accumulators.
  abe_tile_fp32_add u_add (
    .clk    (clk),
    .enable (add_valid),
    .a      (add_a),
    .b      (add_b),
    .sum    (sum_value)
  );

  assign busy = running || add_valid || sum_valid || result_valid;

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

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(request_valid && !header_ready[request_bank]))
        else $error("bank %0d promoted without its block header", request_bank);
      assert (!(request_valid && busy))
        else $error("promotion requested while one is running");
      assert (!(header_valid && running && (header_bank == read_bank)))
        else $error("block header for bank %0d arrived during its promotion", header_bank);
      assert (!(header_valid && header_ready[header_bank]))
        else $error("block header for bank %0d arrived before its last header was promoted", header_bank);
    end
  end

endmodule
