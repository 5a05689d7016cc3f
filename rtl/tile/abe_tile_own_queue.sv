// Own sums of the tile, held in row order until their partial sum passes
module abe_tile_own_queue
  import abe_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst,
  input  logic                                                  test_enable,

  // Window sums of the product registers
  input  logic                                                  score_valid,
  input  logic                                                  dp_valid,
  input  logic                                                  push_enable,
  input  logic [KEYS_PER_PASS-1:0][EXP_WIDTH-1:0]               sum_q,
  input  logic [KEYS_PER_PASS-1:0][OWN_WIDTH-1:0]               sum_v,

  // The row's whole own word, in the cycle of its dP sums (index 0 score, 1 dP)
  output logic [KEYS_PER_PASS-1:0][1:0][EXP_WIDTH-1:0]          word_q,
  output logic [KEYS_PER_PASS-1:0][1:0][OWN_WIDTH-1:0]          word_v,

  // Oldest word
  input  logic                                                  pop,
  output logic [KEYS_PER_PASS-1:0][1:0][EXP_WIDTH-1:0]          head_q,
  output logic [KEYS_PER_PASS-1:0][1:0][OWN_WIDTH-1:0]          head_v
);

  // Tile 0 writes a row's own word 8 cycles after the row's first beat left
  // the top and adds it 33 cycles after, and rows come 5 cycles apart, so at
  // most five words wait at once.
  localparam int DEPTH = 5;
  localparam int WORD_WIDTH = KEYS_PER_PASS * 2 * (EXP_WIDTH + OWN_WIDTH);
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                                                  score_clk;
  logic [KEYS_PER_PASS-1:0][EXP_WIDTH-1:0]               score_q;
  logic [KEYS_PER_PASS-1:0][OWN_WIDTH-1:0]               score_v;
  logic                                                  push;
  logic [WORD_WIDTH-1:0]                                 word;
  logic [WORD_WIDTH-1:0]                                 entry [DEPTH];
  logic [DEPTH-1:0]                                      entry_clk;
  logic [POINTER_WIDTH-1:0]                              write_pointer;
  logic [POINTER_WIDTH-1:0]                              read_pointer;
  logic [POINTER_WIDTH:0]                                count;

  // Score sums wait one cycle for the dP sums
  abe_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (test_enable),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_q <= sum_q;
    score_v <= sum_v;
  end

  for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_key
    assign word_q[k] = {sum_q[k], score_q[k]};
    assign word_v[k] = {sum_v[k], score_v[k]};
  end

  assign word = {word_q, word_v};
  assign push = dp_valid && push_enable;

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WORD_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= word;
    end

    assign entry[index] = stored;
  end

  always_comb begin
    {head_q, head_v} = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        {head_q, head_v} = entry[index];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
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

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(push && !pop && (count == (POINTER_WIDTH+1)'(DEPTH))))
        else $error("own sum queue overflow");
      assert (!(pop && (count == '0)))
        else $error("partial sum arrived before its own sum");
    end
  end

endmodule
