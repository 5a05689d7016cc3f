// Sizes, field positions and codes shared by the engine and its tiles
package abe_pkg;

`ifdef ABE_KEYS_PER_PASS
  localparam int KEYS_PER_PASS = `ABE_KEYS_PER_PASS;
`else
  localparam int KEYS_PER_PASS = 2;
`endif

  // Array and head
  localparam int NUM_TILES = 16;
  localparam int TILE_DIMS = 8;
  localparam int HEAD_DIM = NUM_TILES * TILE_DIMS;
  localparam int LANES = TILE_DIMS * KEYS_PER_PASS;
  localparam int ACCS = 2 * LANES;
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int PAIRS = LANES / 2;
  localparam int PAIR_WIDTH = $clog2(PAIRS);
  localparam int SLICE_ROWS = 12;
  localparam int BLOCK_ROWS = 128;

  // Window numbers
  localparam int EXP_WIDTH = 7;
  localparam int OWN_WIDTH = 24;
  localparam int CHAIN_WIDTH = 28;
  localparam int BANK_WIDTH = 21;
  localparam int WINDOW_WIDTH = EXP_WIDTH + CHAIN_WIDTH;
  localparam logic signed [EXP_WIDTH-1:0] ZERO_EXP = -7'sd64;

  // Scale exponents
  localparam int SCALE_WIDTH = 6;
  localparam int P_SCALE = 8;

  // Down chain fields
  localparam int TYPE_WIDTH = 3;
  localparam int TAG_WIDTH = 10;
  localparam int BEAT_WIDTH = 512;
  localparam int SLOT_WIDTH = 4;
  localparam int ID_WIDTH = 4;
  localparam int CODE_WIDTH = 8;
  localparam int ANSWER_WIDTH = CODE_WIDTH * KEYS_PER_PASS;
  localparam int SLICE_WIDTH = 2 * TILE_DIMS * CODE_WIDTH;
  localparam int SLICES_PER_BEAT = BEAT_WIDTH / SLICE_WIDTH;
  localparam int ROW_BEATS = NUM_TILES / SLICES_PER_BEAT;

  // Down chain beat types
  localparam logic [TYPE_WIDTH-1:0] DN_IDLE = 3'd0;
  localparam logic [TYPE_WIDTH-1:0] DN_ROW = 3'd1;
  localparam logic [TYPE_WIDTH-1:0] DN_KV = 3'd2;
  localparam logic [TYPE_WIDTH-1:0] DN_HEADER = 3'd3;
  localparam logic [TYPE_WIDTH-1:0] DN_DRAIN = 3'd4;

  // Row beat tag
  localparam int ROW_TAG_BEAT = 4;
  localparam int ROW_TAG_KV_BANK = 6;
  localparam int ROW_TAG_ACC_BANK = 7;
  localparam int ROW_TAG_GROUP_LAST = 8;

  // Block header tag and data
  localparam int HEADER_TAG_BANK = 7;
  localparam int HEADER_TAG_FIRST = 8;
  localparam int HEADER_SQ = 0;
  localparam int HEADER_SDO = 8;
  localparam int HEADER_SDS = 16;
  localparam int HEADER_SDS_STRIDE = 8;

  // K/V beats
  localparam int KV_TILE_WIDTH = SLICE_WIDTH * KEYS_PER_PASS;
  localparam int KV_TILES_PER_BEAT = SLICES_PER_BEAT / KEYS_PER_PASS;
  localparam int KV_BEATS = NUM_TILES / KV_TILES_PER_BEAT;

  // Drain request tag
  localparam int DRAIN_TAG_WIDTH = 3;

  // Up chain
  localparam int UP_WIDTH = 2 * WINDOW_WIDTH * KEYS_PER_PASS;
  localparam int FP32_WIDTH = 32;
  localparam int DRAIN_WIDTH = 2 * FP32_WIDTH;
  localparam logic UP_ROW = 1'b0;
  localparam logic UP_DRAIN = 1'b1;

endpackage
