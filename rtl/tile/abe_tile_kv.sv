// K and V slices of the tile, one bank for the running pass and one for the next
module abe_tile_kv
  import abe_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  test_enable,
  input  logic                                                  write_valid,
  input  logic                                                  write_bank,
  input  logic [KV_TILE_WIDTH-1:0]                              write_data,
  output logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] key,
  output logic [1:0][KEYS_PER_PASS-1:0][TILE_DIMS-1:0][CODE_WIDTH-1:0] value
);

  localparam int HALF = SLICE_WIDTH / 2;

  logic [1:0] bank_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [KV_TILE_WIDTH-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_bank == 1'(bank))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      stored <= write_data;
    end

    // Key k's K slice is the low half of its 128 bits, its V slice the high half
    for (genvar k = 0; k < KEYS_PER_PASS; k++) begin : g_key
      assign key[bank][k] = stored[k*SLICE_WIDTH +: HALF];
      assign value[bank][k] = stored[k*SLICE_WIDTH+HALF +: HALF];
    end
  end

endmodule
