// A tile at one fixed chain position with scan off, for mutant proofs
module tile_fixed_id
  import abe_pkg::*;
#(
  parameter int TILE_ID = 13
) (
  input  logic                    clk,

  input  logic [TYPE_WIDTH-1:0]   dn_in_type,
  input  logic [TAG_WIDTH-1:0]    dn_in_tag,
  input  logic [BEAT_WIDTH-1:0]   dn_in_data,
  input  logic                    dn_in_ans_valid,
  input  logic [SLOT_WIDTH-1:0]   dn_in_ans_slot,
  input  logic [ANSWER_WIDTH-1:0] dn_in_ans_p,
  input  logic [ANSWER_WIDTH-1:0] dn_in_ans_ds,
  input  logic                    dn_in_rst,

  output logic                    up_out_valid,
  output logic                    up_out_kind,
  output logic [SLOT_WIDTH-1:0]   up_out_slot,
  output logic [UP_WIDTH-1:0]     up_out_data,

  output logic [TYPE_WIDTH-1:0]   dn_out_type,
  output logic [TAG_WIDTH-1:0]    dn_out_tag,
  output logic [BEAT_WIDTH-1:0]   dn_out_data,
  output logic                    dn_out_ans_valid,
  output logic [SLOT_WIDTH-1:0]   dn_out_ans_slot,
  output logic [ANSWER_WIDTH-1:0] dn_out_ans_p,
  output logic [ANSWER_WIDTH-1:0] dn_out_ans_ds,
  output logic                    dn_out_rst,
  output logic [ID_WIDTH-1:0]     dn_out_id,

  input  logic                    up_in_valid,
  input  logic                    up_in_kind,
  input  logic [SLOT_WIDTH-1:0]   up_in_slot,
  input  logic [UP_WIDTH-1:0]     up_in_data
);

  logic [31:0] scan_ret_out;
  logic [31:0] scan_out;
  logic        scan_en_out;

  abe_tile u_tile (
    .clk              (clk),
    .dn_in_type       (dn_in_type),
    .dn_in_tag        (dn_in_tag),
    .dn_in_data       (dn_in_data),
    .dn_in_ans_valid  (dn_in_ans_valid),
    .dn_in_ans_slot   (dn_in_ans_slot),
    .dn_in_ans_p      (dn_in_ans_p),
    .dn_in_ans_ds     (dn_in_ans_ds),
    .dn_in_rst        (dn_in_rst),
    .dn_in_id         (ID_WIDTH'(TILE_ID)),
    .up_out_valid     (up_out_valid),
    .up_out_kind      (up_out_kind),
    .up_out_slot      (up_out_slot),
    .up_out_data      (up_out_data),
    .scan_in          ('0),
    .scan_ret_out     (scan_ret_out),
    .scan_en_in       (1'b0),
    .dn_out_type      (dn_out_type),
    .dn_out_tag       (dn_out_tag),
    .dn_out_data      (dn_out_data),
    .dn_out_ans_valid (dn_out_ans_valid),
    .dn_out_ans_slot  (dn_out_ans_slot),
    .dn_out_ans_p     (dn_out_ans_p),
    .dn_out_ans_ds    (dn_out_ans_ds),
    .dn_out_rst       (dn_out_rst),
    .dn_out_id        (dn_out_id),
    .up_in_valid      (up_in_valid),
    .up_in_kind       (up_in_kind),
    .up_in_slot       (up_in_slot),
    .up_in_data       (up_in_data),
    .scan_out         (scan_out),
    .scan_ret_in      ('0),
    .scan_en_out      (scan_en_out)
  );

endmodule
