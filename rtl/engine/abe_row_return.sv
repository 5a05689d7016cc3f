// Row return: the top's input register on the up chain. A row word reaches
// it exactly 39 cycles after the chain head issued the row, so the row's LSE
// and D are read from their SRAM two cycles before and land in the same
// register. The row's flags, key mask and block scales come from counters
// that follow the rows in order. Drain words go on to the drain buffer.
module abe_row_return
  import abe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Job
  input  logic                         job_start,
  input  logic [6:0]                   num_keys,
  input  logic [7:0]                   num_blocks,

  // Frame
  input  logic [2:0]                   phase,
  input  logic                         row_issued,

  // Up chain from tile 0
  input  logic                         up_valid,
  input  logic                         up_kind,
  input  logic [3:0]                   up_slot,
  input  logic [70*KEYS_PER_PASS-1:0]  up_data,

  // LSE/D store
  output logic                         lsed_read,
  output logic [6:0]                   lsed_row,
  input  logic [63:0]                  lsed_data,

  // Block queue
  input  logic [5:0]                   block_sq,
  input  logic [5:0]                   block_sdo,
  output logic                         block_next,

  // P/dS unit
  output logic                         psds_valid,
  output logic [3:0]                   psds_slot,
  output logic [70*KEYS_PER_PASS-1:0]  psds_data,
  output logic [31:0]                  psds_lse,
  output logic [31:0]                  psds_d,
  output logic [5:0]                   psds_sq,
  output logic [5:0]                   psds_sdo,
  output logic                         psds_block_first,
  output logic                         psds_block_last,
  output logic                         psds_pass_first,
  output logic [KEYS_PER_PASS-1:0]     psds_key_mask,
  input  logic                         ds_scale_ready,
  input  logic [6*KEYS_PER_PASS-1:0]   ds_scale_next,

  // dS scale for the next header
  output logic                         scale_valid,
  output logic [6*KEYS_PER_PASS-1:0]   scale,
  input  logic                         scale_taken,

  // Drain buffer
  output logic                         word_valid,
  output logic [64*KEYS_PER_PASS-1:0]  word_data
);

  localparam int KP = KEYS_PER_PASS;

  logic [6:0]          issue_history;
  logic                lsed_pending;
  logic                up_valid_q;
  logic                up_kind_q;
  logic [3:0]          up_slot_q;
  logic [70*KP-1:0]    up_data_q;
  logic [63:0]         lsed_q;
  logic                up_clk;
  logic                lsed_clk;
  logic [6:0]          row;
  logic [7:0]          block;
  logic [6:0]          key_base;
  logic                scale_pending;

  // One bit per frame, shifted at phase 2 when the bit of the frame's issue
  // is ready. The row issued 36 cycles ago reads its LSE/D in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_history <= 7'd0;
      lsed_read <= 1'b0;
      lsed_pending <= 1'b0;
    end else begin
      if (phase == 3'd2)
        issue_history <= {issue_history[5:0], row_issued};
      lsed_read <= phase == 3'd2 && issue_history[6];
      lsed_pending <= lsed_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start)
      lsed_row <= 7'd0;
    else if (lsed_read)
      lsed_row <= lsed_row + 7'd1;
  end

  // Input register
  always_ff @(posedge clk) begin
    if (rst)
      up_valid_q <= 1'b0;
    else
      up_valid_q <= up_valid;
    up_kind_q <= up_kind;
    up_slot_q <= up_slot;
  end

  abe_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (up_valid),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk)
    up_data_q <= up_data;

  abe_clock_gate u_lsed_gate (
    .clk         (clk),
    .enable      (lsed_pending),
    .test_enable (scan_en),
    .gated_clk   (lsed_clk)
  );

  always_ff @(posedge lsed_clk)
    lsed_q <= lsed_data;

  // Row to the P/dS unit
  assign psds_valid = up_valid_q && !up_kind_q;
  assign psds_slot = up_slot_q;
  assign psds_data = up_data_q;
  assign psds_lse = lsed_q[31:0];
  assign psds_d = lsed_q[63:32];
  assign psds_sq = block_sq;
  assign psds_sdo = block_sdo;
  assign psds_block_first = row == 7'd0;
  assign psds_block_last = row == 7'd127;
  assign psds_pass_first = block == 8'd0;

  always_comb begin
    for (int key = 0; key < KP; key++)
      psds_key_mask[key] = key_base + 7'(key) < num_keys;
  end

  // Position of the next row word
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      row <= 7'd0;
      block <= 8'd0;
      key_base <= 7'd0;
    end else if (psds_valid) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        block <= block + 8'd1;
        if (block == num_blocks - 8'd1) begin
          block <= 8'd0;
          key_base <= key_base + 7'(KP);
        end
      end
    end
  end

  assign block_next = psds_valid && row == 7'd127;

  // The P/dS unit strobes a new dS scale at the end of every block. Only
  // those of blocks followed by another block of the same pass are kept.
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      scale_pending <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      if (block_next && block != num_blocks - 8'd1)
        scale_pending <= 1'b1;
      else if (ds_scale_ready)
        scale_pending <= 1'b0;
      if (ds_scale_ready && scale_pending)
        scale_valid <= 1'b1;
      else if (scale_taken)
        scale_valid <= 1'b0;
    end
    if (ds_scale_ready && scale_pending)
      scale <= ds_scale_next;
  end

  // Drain words
  assign word_valid = up_valid_q && up_kind_q;
  assign word_data = up_data_q[64*KP-1:0];

  always @(posedge clk)
    if (!rst && psds_valid)
      assert (phase == 3'd0)
        else $error("row word outside its frame slot");

endmodule
