// The chain of 16 tiles with the top's row return and P/dS unit behind it
//
// Tiles are joined as the engine joins them: tile 0 takes the down chain from
// the chain head with id 0, and tile 15's up input is tied to zero. The chain
// head's outputs, the reset and every other input of the row return and the
// P/dS unit are free, with scan enable low.
module up_chain_return
  import abe_pkg::*;
(
  input  logic                         clk,

  input  logic [TYPE_WIDTH-1:0]        dn_type,
  input  logic [TAG_WIDTH-1:0]         dn_tag,
  input  logic [BEAT_WIDTH-1:0]        dn_data,
  input  logic                         dn_ans_valid,
  input  logic [SLOT_WIDTH-1:0]        dn_ans_slot,
  input  logic [ANSWER_WIDTH-1:0]      dn_ans_p,
  input  logic [ANSWER_WIDTH-1:0]      dn_ans_ds,
  input  logic                         dn_rst,

  input  logic                         core_rst,
  input  logic                         job_start,
  input  logic [6:0]                   num_keys,
  input  logic [7:0]                   num_blocks,
  input  logic [2:0]                   phase,
  input  logic                         row_issued,
  output logic                         lsed_read,
  output logic [6:0]                   lsed_row,
  input  logic [63:0]                  lsed_data,
  input  logic [5:0]                   block_sq,
  input  logic [5:0]                   block_sdo,
  output logic                         block_next,
  output logic                         scale_valid,
  output logic [6*KEYS_PER_PASS-1:0]   scale,
  input  logic                         scale_taken,
  output logic                         word_valid,
  output logic [64*KEYS_PER_PASS-1:0]  word_data,

  input  logic [5:0]                   sk,
  input  logic [5:0]                   sv,
  input  logic [5:0]                   ds_init,
  input  logic [31:0]                  sm_scale,
  input  logic [31:0]                  sm_scale_log2,
  output logic                         answer_valid,
  output logic [3:0]                   answer_slot,
  output logic [8*KEYS_PER_PASS-1:0]   answer_p,
  output logic [8*KEYS_PER_PASS-1:0]   answer_ds,
  output logic [6*KEYS_PER_PASS-1:0]   ds_scale,
  output logic [6*KEYS_PER_PASS-1:0]   ds_scale_next,
  output logic                         ds_scale_ready
);

  logic [NUM_TILES:0][TYPE_WIDTH-1:0]   chain_type;
  logic [NUM_TILES:0][TAG_WIDTH-1:0]    chain_tag;
  logic [NUM_TILES:0][BEAT_WIDTH-1:0]   chain_data;
  logic [NUM_TILES:0]                   chain_ans_valid;
  logic [NUM_TILES:0][SLOT_WIDTH-1:0]   chain_ans_slot;
  logic [NUM_TILES:0][ANSWER_WIDTH-1:0] chain_ans_p;
  logic [NUM_TILES:0][ANSWER_WIDTH-1:0] chain_ans_ds;
  logic [NUM_TILES:0]                   chain_rst;
  logic [NUM_TILES:0][ID_WIDTH-1:0]     chain_id;

  logic [NUM_TILES:0]                   up_valid;
  logic [NUM_TILES:0]                   up_kind;
  logic [NUM_TILES:0][SLOT_WIDTH-1:0]   up_slot;
  logic [NUM_TILES:0][UP_WIDTH-1:0]     up_data;

  logic                                 psds_valid;
  logic [3:0]                           psds_slot;
  logic [70*KEYS_PER_PASS-1:0]          psds_data;
  logic [31:0]                          psds_lse;
  logic [31:0]                          psds_d;
  logic [5:0]                           psds_sq;
  logic [5:0]                           psds_sdo;
  logic                                 psds_block_first;
  logic                                 psds_block_last;
  logic                                 psds_pass_first;
  logic [KEYS_PER_PASS-1:0]             psds_key_mask;

  assign chain_type[0] = dn_type;
  assign chain_tag[0] = dn_tag;
  assign chain_data[0] = dn_data;
  assign chain_ans_valid[0] = dn_ans_valid;
  assign chain_ans_slot[0] = dn_ans_slot;
  assign chain_ans_p[0] = dn_ans_p;
  assign chain_ans_ds[0] = dn_ans_ds;
  assign chain_rst[0] = dn_rst;
  assign chain_id[0] = '0;

  assign up_valid[NUM_TILES] = 1'b0;
  assign up_kind[NUM_TILES] = 1'b0;
  assign up_slot[NUM_TILES] = '0;
  assign up_data[NUM_TILES] = '0;

  // Tiles
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    logic [31:0] scan_out;
    logic [31:0] scan_ret_out;
    logic        scan_en_out;

    abe_tile u_tile (
      .clk              (clk),
      .dn_in_type       (chain_type[tile]),
      .dn_in_tag        (chain_tag[tile]),
      .dn_in_data       (chain_data[tile]),
      .dn_in_ans_valid  (chain_ans_valid[tile]),
      .dn_in_ans_slot   (chain_ans_slot[tile]),
      .dn_in_ans_p      (chain_ans_p[tile]),
      .dn_in_ans_ds     (chain_ans_ds[tile]),
      .dn_in_rst        (chain_rst[tile]),
      .dn_in_id         (chain_id[tile]),
      .up_out_valid     (up_valid[tile]),
      .up_out_kind      (up_kind[tile]),
      .up_out_slot      (up_slot[tile]),
      .up_out_data      (up_data[tile]),
      .scan_in          ('0),
      .scan_ret_out     (scan_ret_out),
      .scan_en_in       (1'b0),
      .dn_out_type      (chain_type[tile+1]),
      .dn_out_tag       (chain_tag[tile+1]),
      .dn_out_data      (chain_data[tile+1]),
      .dn_out_ans_valid (chain_ans_valid[tile+1]),
      .dn_out_ans_slot  (chain_ans_slot[tile+1]),
      .dn_out_ans_p     (chain_ans_p[tile+1]),
      .dn_out_ans_ds    (chain_ans_ds[tile+1]),
      .dn_out_rst       (chain_rst[tile+1]),
      .dn_out_id        (chain_id[tile+1]),
      .up_in_valid      (up_valid[tile+1]),
      .up_in_kind       (up_kind[tile+1]),
      .up_in_slot       (up_slot[tile+1]),
      .up_in_data       (up_data[tile+1]),
      .scan_out         (scan_out),
      .scan_ret_in      ('0),
      .scan_en_out      (scan_en_out)
    );
  end

  // Return side of the top
  abe_row_return u_row_return (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (1'b0),
    .job_start        (job_start),
    .num_keys         (num_keys),
    .num_blocks       (num_blocks),
    .phase            (phase),
    .row_issued       (row_issued),
    .up_valid         (up_valid[0]),
    .up_kind          (up_kind[0]),
    .up_slot          (up_slot[0]),
    .up_data          (up_data[0]),
    .lsed_read        (lsed_read),
    .lsed_row         (lsed_row),
    .lsed_data        (lsed_data),
    .block_sq         (block_sq),
    .block_sdo        (block_sdo),
    .block_next       (block_next),
    .psds_valid       (psds_valid),
    .psds_slot        (psds_slot),
    .psds_data        (psds_data),
    .psds_lse         (psds_lse),
    .psds_d           (psds_d),
    .psds_sq          (psds_sq),
    .psds_sdo         (psds_sdo),
    .psds_block_first (psds_block_first),
    .psds_block_last  (psds_block_last),
    .psds_pass_first  (psds_pass_first),
    .psds_key_mask    (psds_key_mask),
    .ds_scale_ready   (ds_scale_ready),
    .ds_scale_next    (ds_scale_next),
    .scale_valid      (scale_valid),
    .scale            (scale),
    .scale_taken      (scale_taken),
    .word_valid       (word_valid),
    .word_data        (word_data)
  );

  abe_psds u_psds (
    .clk            (clk),
    .rst            (core_rst),
    .in_valid       (psds_valid),
    .in_slot        (psds_slot),
    .in_data        (psds_data),
    .in_lse         (psds_lse),
    .in_d           (psds_d),
    .in_sq          (psds_sq),
    .in_sdo         (psds_sdo),
    .in_block_first (psds_block_first),
    .in_block_last  (psds_block_last),
    .in_pass_first  (psds_pass_first),
    .in_key_mask    (psds_key_mask),
    .sk             (sk),
    .sv             (sv),
    .ds_init        (ds_init),
    .sm_scale       (sm_scale),
    .sm_scale_log2  (sm_scale_log2),
    .out_valid      (answer_valid),
    .out_slot       (answer_slot),
    .out_p          (answer_p),
    .out_ds         (answer_ds),
    .ds_scale       (ds_scale),
    .ds_scale_next  (ds_scale_next),
    .ds_scale_ready (ds_scale_ready)
  );

endmodule
