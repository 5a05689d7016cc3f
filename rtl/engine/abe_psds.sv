// P/dS unit of the engine: turns each row's S and dP sums into E4M3 answers for the tiles.
// Every key of the pass has its own lane of nine stages, from the top's input register to
// out_*, which is the answer field of the down register. The lanes share the row's LSE, D,
// scales and control, which travel beside them. At the end of every block each lane offers
// the next block's dS scale on ds_scale_next with ds_scale_ready.
module abe_psds
  import abe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Row from the input register
  input  logic                         in_valid,
  input  logic [3:0]                   in_slot,
  input  logic [70*KEYS_PER_PASS-1:0]  in_data,
  input  logic [31:0]                  in_lse,
  input  logic [31:0]                  in_d,
  input  logic [5:0]                   in_sq,
  input  logic [5:0]                   in_sdo,
  input  logic                         in_block_first,
  input  logic                         in_block_last,
  input  logic                         in_pass_first,
  input  logic [KEYS_PER_PASS-1:0]     in_key_mask,

  // Job
  input  logic [5:0]                   sk,
  input  logic [5:0]                   sv,
  input  logic [5:0]                   ds_init,
  input  logic [31:0]                  sm_scale,
  input  logic [31:0]                  sm_scale_log2,

  // Answer
  output logic                         out_valid,
  output logic [3:0]                   out_slot,
  output logic [8*KEYS_PER_PASS-1:0]   out_p,
  output logic [8*KEYS_PER_PASS-1:0]   out_ds,

  // dS scales
  output logic [6*KEYS_PER_PASS-1:0]   ds_scale,
  output logic [6*KEYS_PER_PASS-1:0]   ds_scale_next,
  output logic                         ds_scale_ready
);

  localparam int QUANT_STAGE = 8;

  logic signed [6:0]          s_scale;
  logic signed [6:0]          dp_scale;
  logic [31:0]                d_late;
  logic [31:0]                lse_late [1:2];
  logic [31:0]                multiplier_constant;
  logic [31:0]                adder_operand;

  logic                       valid [1:QUANT_STAGE];
  logic [3:0]                 slot [1:QUANT_STAGE];
  logic [KEYS_PER_PASS-1:0]   key_mask [1:QUANT_STAGE];
  logic                       block_first [1:QUANT_STAGE-1];
  logic                       pass_first [1:QUANT_STAGE-1];
  logic                       block_last [1:QUANT_STAGE];

  // Combined power-of-two scales of S and dP
  assign s_scale = {in_sq[5], in_sq} + {sk[5], sk};
  assign dp_scale = {in_sdo[5], in_sdo} + {sv[5], sv};

  // Shared operands
  // The multiplier takes c at cycle 1 and a at cycle 4, the adder -D at cycle 2 and -LSE
  // at cycle 3. Both registers are loaded the cycle before, so no select sits in front of
  // the multiplier tree or the adder's compare.
  always_ff @(posedge clk) begin
    d_late <= in_d;
    lse_late[1] <= in_lse;
    lse_late[2] <= lse_late[1];
    multiplier_constant <= valid[3] ? sm_scale : sm_scale_log2;
    adder_operand <= valid[1] ? {~d_late[31], d_late[30:0]} : {~lse_late[2][31], lse_late[2][30:0]};
  end

  // Row control beside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= QUANT_STAGE; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (int stage = 2; stage <= QUANT_STAGE; stage++)
        valid[stage] <= valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    slot[1] <= in_slot;
    key_mask[1] <= in_key_mask;
    block_first[1] <= in_block_first;
    block_last[1] <= in_block_last;
    pass_first[1] <= in_pass_first;
    for (int stage = 2; stage <= QUANT_STAGE; stage++) begin
      slot[stage] <= slot[stage-1];
      key_mask[stage] <= key_mask[stage-1];
      block_last[stage] <= block_last[stage-1];
    end
    for (int stage = 2; stage < QUANT_STAGE; stage++) begin
      block_first[stage] <= block_first[stage-1];
      pass_first[stage] <= pass_first[stage-1];
    end
  end

  // Key lanes
  for (genvar key = 0; key < KEYS_PER_PASS; key++) begin : g_lane
    abe_psds_lane u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .s_window            (in_data[70*key +: 35]),
      .dp_window           (in_data[70*key+35 +: 35]),
      .s_scale             (s_scale),
      .dp_scale            (dp_scale),
      .multiplier_constant (multiplier_constant),
      .adder_operand       (adder_operand),
      .row_cycle           ({valid[3], valid[2], valid[1], in_valid}),
      .scale_block_first   (block_first[QUANT_STAGE-1]),
      .scale_pass_first    (pass_first[QUANT_STAGE-1]),
      .ds_init             (ds_init),
      .quant_valid         (valid[QUANT_STAGE]),
      .quant_key           (key_mask[QUANT_STAGE][key]),
      .quant_block_last    (block_last[QUANT_STAGE]),
      .out_p               (out_p[8*key +: 8]),
      .out_ds              (out_ds[8*key +: 8]),
      .ds_scale            (ds_scale[6*key +: 6]),
      .ds_scale_next       (ds_scale_next[6*key +: 6])
    );
  end

  // Answer control and scale strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_slot <= 4'd0;
      ds_scale_ready <= 1'b0;
    end else begin
      out_valid <= valid[QUANT_STAGE];
      if (valid[QUANT_STAGE])
        out_slot <= slot[QUANT_STAGE];
      ds_scale_ready <= valid[QUANT_STAGE] && block_last[QUANT_STAGE];
    end
  end

  // The lanes share their units across cycles 0 to 4 of a row
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && (valid[1] || valid[2] || valid[3] || valid[4])))
        else $error("rows less than five cycles apart");
    end
  end

endmodule
