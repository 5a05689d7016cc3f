// Self-test of the protocol checks in the tile's promotion unit
module promote_checks_tb;
  import abe_pkg::*;

  localparam int GROUPS = 4;
  localparam int GROUPS_PER_PASS = 2;
  localparam int GROUP_CYCLES = BLOCK_ROWS * 5;
  localparam int RESULTS = 2 * LANES;
  localparam int RESULT_CYCLES = 16 * KEYS_PER_PASS + 4;
  localparam int RESET_CYCLES = 64;

  typedef struct packed {
    logic                                      first;
    logic [SCALE_WIDTH-1:0]                    sq;
    logic [SCALE_WIDTH-1:0]                    sdo;
    logic [KEYS_PER_PASS-1:0][SCALE_WIDTH-1:0] sds;
  } header_t;

  typedef struct packed {
    logic        zero;
    logic [6:0]  quantum;
    logic        sign;
    logic [19:0] magnitude;
  } window_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // Promotion unit
  logic                                          header_valid = 1'b0;
  logic                                          header_bank = 1'b0;
  header_t                                       header = '0;
  logic                                          request_valid = 1'b0;
  logic                                          request_bank = 1'b0;
  logic                                          busy;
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
  logic [KEYS_PER_PASS-1:0][1:0][FP32_WIDTH-1:0] fp32;
  logic                                          result_valid;
  logic [PAIR_WIDTH-1:0]                         result_pair;
  logic                                          result_second;
  logic                                          result_kind;
  logic [FP32_WIDTH-1:0]                         result_value;

  abe_tile_promote u_promote (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .header_valid     (header_valid),
    .header_bank      (header_bank),
    .header_first     (header.first),
    .header_sq        (header.sq),
    .header_sdo       (header.sdo),
    .header_sds       (header.sds),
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
    .fp32             (fp32),
    .result_valid     (result_valid),
    .result_pair      (result_pair),
    .result_second    (result_second),
    .result_kind      (result_kind),
    .result_value     (result_value)
  );

  // Window banks and FP32 registers of the tile's accumulators
  // Lane k * 8 + d is pair (k * 8 + d) mod PAIRS, and kind 0 is dV, 1 is dK.
  window_t               window [2][LANES][2];
  logic [FP32_WIDTH-1:0] accumulator [LANES][2];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      window_zero[pair] = window[read_bank][pair + (read_second ? PAIRS : 0)][read_kind].zero;
      window_quantum[pair] = window[read_bank][pair + (read_second ? PAIRS : 0)][read_kind].quantum;
      window_sign[pair] = window[read_bank][pair + (read_second ? PAIRS : 0)][read_kind].sign;
      window_magnitude[pair] = window[read_bank][pair + (read_second ? PAIRS : 0)][read_kind].magnitude;
    end
    for (int k = 0; k < KEYS_PER_PASS; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fp32[k][kind] = accumulator[k * TILE_DIMS + int'(read_dim)][kind];
      end
    end
  end

  // FP32 values
  function automatic real power_of_two(input int exponent);
    real value = 1.0;
    for (int step = 0; step < exponent; step++)
      value = value * 2.0;
    for (int step = 0; step > exponent; step--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real fp32_value(input logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'd0)
      return 0.0;
    magnitude = real'(int'({1'b1, bits[22:0]})) * power_of_two(int'(bits[30:23]) - 150);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Rounds to nearest even. The values here stay in the normal range.
  function automatic logic [31:0] fp32_bits(input real value);
    logic [63:0] double;
    logic [52:0] significand;
    logic [24:0] kept;
    logic [28:0] rest;
    int          exponent;
    if (value == 0.0)
      return 32'd0;
    double = $realtobits(value);
    exponent = int'(double[62:52]) - 1023;
    significand = {1'b1, double[51:0]};
    kept = {1'b0, significand[52:29]};
    rest = significand[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0]))
      kept = kept + 1'b1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    return {double[63], 8'(exponent + 127), kept[22:0]};
  endfunction

  // A bank holds magnitude * 2^(quantum - 64)
  function automatic real window_value(input window_t entry, input int scale);
    real magnitude;
    if (entry.zero)
      return 0.0;
    magnitude = real'(int'(entry.magnitude)) * power_of_two(int'(entry.quantum) - 64 + scale);
    return entry.sign ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] expected_result(input header_t scales, input window_t entry,
                                                  input int key, input int kind,
                                                  input logic [31:0] previous);
    int  scale;
    real sum;
    if (kind == 0)
      scale = int'($signed(scales.sdo)) - P_SCALE;
    else
      scale = int'($signed(scales.sq)) + int'($signed(scales.sds[key]));
    sum = window_value(entry, scale);
    if (!scales.first)
      sum = sum + fp32_value(previous);
    return fp32_bits(sum);
  endfunction

  // Random bank contents
  // Nonzero banks keep Q within -37 to 5, and an empty bank keeps stale bits.
  function automatic window_t random_window();
    window_t entry;
    entry.zero = $urandom_range(7) == 0;
    entry.quantum = 7'(64 + $signed($urandom_range(42)) - 37);
    entry.sign = 1'($urandom);
    entry.magnitude = ($urandom_range(15) == 0) ? 20'd0 : 20'($urandom);
    if (entry.zero)
      entry.quantum = 7'($urandom);
    return entry;
  endfunction

  function automatic header_t random_header(input int group);
    header_t scales;
    scales.first = (group % GROUPS_PER_PASS) == 0;
    scales.sq = SCALE_WIDTH'($urandom);
    scales.sdo = SCALE_WIDTH'($urandom);
    for (int k = 0; k < KEYS_PER_PASS; k++)
      scales.sds[k] = SCALE_WIDTH'($urandom);
    return scales;
  endfunction

  header_t group_header [GROUPS];

  task automatic fill_bank(input int group);
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 2; kind++)
        window[group % 2][lane][kind] = random_window();
  endtask

  // Result check
  // Every accumulator of the walk must be written once, with the value that
  // the promoting group's own header gives.
  int   promoting = -1;
  int   results = 0;
  int   failures = 0;
  logic written [LANES][2];

  always @(posedge clk) begin
    if (!rst && result_valid) begin
      int          lane;
      int          kind;
      logic [31:0] expected;
      lane = int'(result_pair) + (result_second ? PAIRS : 0);
      kind = int'(result_kind);
      expected = expected_result(group_header[promoting], window[promoting % 2][lane][kind],
                                 lane / TILE_DIMS, kind, accumulator[lane][kind]);
      if (written[lane][kind]) begin
        $display("FAIL promote checks: group %0d wrote lane %0d kind %0d twice", promoting, lane, kind);
        failures++;
      end
      if (result_value !== expected) begin
        $display("FAIL promote checks: group %0d lane %0d kind %0d gave %h, expected %h",
                 promoting, lane, kind, result_value, expected);
        failures++;
      end
      written[lane][kind] = 1'b1;
      results++;
      accumulator[lane][kind] <= result_value;
    end
  end

  // One-cycle pulses on the unit's inputs
  task automatic send_header(input int group);
    header_valid = 1'b1;
    header_bank = 1'(group % 2);
    header = group_header[group];
  endtask

  task automatic send_request(input int group);
    request_valid = 1'b1;
    request_bank = 1'(group % 2);
    promoting = group;
    results = 0;
    foreach (written[lane, kind])
      written[lane][kind] = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    header_valid = 1'b0;
    request_valid = 1'b0;
  endtask

  string test_case;
  int    cycle;
  int    header_offset [GROUPS - 1] = '{1, 0, 16 * KEYS_PER_PASS - 2};

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "legal";
    if (!(test_case inside {"legal", "header_running", "header_at_request", "request_no_header",
                            "request_running", "request_finishing"}))
      $fatal(1, "unknown case %s", test_case);

    for (int group = 0; group < GROUPS; group++)
      group_header[group] = random_header(group);
    foreach (accumulator[lane, kind])
      accumulator[lane][kind] = {1'($urandom), 8'($urandom_range(254, 1)), 23'($urandom)};

    // Reset long enough to arm the checks
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;

    // Group 0 streams and its header arrives during it
    fill_bank(0);
    repeat (100) next_cycle();
    send_header(0);
    repeat (GROUP_CYCLES - 100) next_cycle();

    // Group g is promoted after its last row, while group g + 1 streams.
    // Group g + 1's header names the other bank and arrives during that
    // promotion: in its first read cycle, in the request cycle, and late in
    // the walk.
    for (int group = 0; group < GROUPS; group++) begin
      send_request(group);
      if (test_case == "request_no_header" && group == 2)
        $display("promote checks: group 2 requested without its header");
      if (test_case == "header_at_request" && group == 0) begin
        send_header(2);
        $display("promote checks: group 2's header sent in group 0's request cycle");
      end
      fill_bank(group + 1);
      for (cycle = 0; cycle < RESULT_CYCLES; cycle++) begin
        if (group + 1 < GROUPS && cycle == header_offset[group]
            && !(test_case == "request_no_header" && group == 1))
          send_header(group + 1);
        if (test_case == "header_running" && group == 0 && cycle == 5) begin
          send_header(2);
          $display("promote checks: group 2's header sent during group 0's walk");
        end
        if (test_case == "request_running" && group == 0 && cycle == 10) begin
          send_request(1);
          $display("promote checks: group 1 requested during group 0's walk");
        end
        if (test_case == "request_finishing" && group == 0 && cycle == RESULT_CYCLES - 3) begin
          send_request(1);
          $display("promote checks: group 1 requested while group 0's last results are written");
        end
        next_cycle();
      end

      // All results in at a + 12 + 16 KP, the request being at a + 8
      if (results != RESULTS || busy) begin
        $display("FAIL promote checks: group %0d wrote %0d of %0d results, busy %b, %0d cycles after its request",
                 group, results, RESULTS, busy, RESULT_CYCLES);
        failures++;
      end
      repeat (GROUP_CYCLES - RESULT_CYCLES) next_cycle();
    end

    if (test_case != "legal") begin
      $display("FAIL promote checks: case %s ran to its end without an assertion", test_case);
      $fatal(1, "no assertion");
    end
    if (failures != 0) begin
      $display("FAIL promote checks: %0d mismatches", failures);
      $fatal(1, "mismatches");
    end
    $display("PASS promote checks: %0d promotions, %0d results each", GROUPS, RESULTS);
    $finish;
  end

endmodule
