// K/V prefetch: gathers the K/V beats of each pass from the key store, one
// beat at a time, and holds the beat until the chain head sends it. A beat is
// built from 2*KP reads, one per key and kind (K or V), each giving the slices
// of the beat's tiles. Key slots past the job's last key are filled with zeros.
module abe_kv_prefetch
  import abe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Job
  input  logic         job_start,
  input  logic         keys_loaded,
  input  logic [6:0]   num_keys,
  input  logic [6:0]   num_passes,

  // Key store
  output logic         read_valid,
  output logic         read_high,
  output logic [7:0]   read_addr,
  input  logic [255:0] read_data,

  // Beat for the chain head
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [3:0]   beat_index,
  output logic [6:0]   beat_pass,
  output logic         beat_last,
  input  logic         beat_sent
);

  localparam int KP = KEYS_PER_PASS;
  localparam int TILES_PER_BEAT = 4 / KP;
  localparam int BEATS_PER_PASS = 16 / TILES_PER_BEAT;
  localparam int SLICE_BITS = 64 * TILES_PER_BEAT;
  localparam int PIECES = 2 * KP;
  localparam int TILE_BITS = 128 * KP;
  localparam int SLICES_PER_WORD = 256 / SLICE_BITS;
  localparam int SELECT_BITS = SLICES_PER_WORD > 1 ? $clog2(SLICES_PER_WORD) : 1;

  logic       gathering;
  logic       finished;
  logic [2:0] piece;
  logic [6:0] key_base;
  logic [6:0] piece_key;
  logic [1:0] word_index;
  logic       request_valid;
  logic       request_zero;
  logic       request_last;
  logic [2:0] request_piece;
  logic       load_valid;
  logic       load_zero;
  logic       load_last;
  logic [2:0] load_piece;
  logic [SLICE_BITS-1:0] slice;

  // Which 32 dimensions hold the beat's tiles, and the key of the current piece
  assign word_index = 2'(beat_index / 4'(SLICES_PER_WORD));
  assign piece_key = key_base + 7'(piece >> 1);

  // Read sequence: one piece per cycle
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      gathering <= 1'b0;
      finished <= 1'b0;
      piece <= 3'd0;
      request_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 4'd0;
      beat_pass <= 7'd0;
      key_base <= 7'd0;
    end else begin
      request_valid <= gathering;
      request_piece <= piece;
      request_zero <= piece_key >= num_keys;
      request_last <= piece == 3'(PIECES - 1);
      read_high <= word_index[0];
      read_addr <= {piece_key[5:0], piece[0], word_index[1]};

      if (gathering) begin
        piece <= piece + 3'd1;
        if (piece == 3'(PIECES - 1)) begin
          gathering <= 1'b0;
          piece <= 3'd0;
        end
      end else if (keys_loaded && !beat_valid && !load_valid && !request_valid && !finished) begin
        gathering <= 1'b1;
      end

      if (load_valid && load_last)
        beat_valid <= 1'b1;

      if (beat_sent) begin
        beat_valid <= 1'b0;
        beat_index <= beat_index + 4'd1;
        if (beat_last) begin
          beat_index <= 4'd0;
          beat_pass <= beat_pass + 7'd1;
          key_base <= key_base + 7'(KP);
          if (beat_pass == num_passes - 7'd1)
            finished <= 1'b1;
        end
      end
    end
  end

  // Slots past the last key are not read
  assign read_valid = request_valid && !request_zero;
  assign beat_last = beat_index == 4'(BEATS_PER_PASS - 1);

  // Read data is placed in the cycle after the request
  always_ff @(posedge clk) begin
    if (rst || job_start)
      load_valid <= 1'b0;
    else
      load_valid <= request_valid;
    load_piece <= request_piece;
    load_zero <= request_zero;
    load_last <= request_last;
  end

  // Slices of the beat's tiles within the 32 dimensions of the word
  if (SLICES_PER_WORD == 1) begin : g_whole_word
    assign slice = read_data;
  end else begin : g_word_part
    logic [SELECT_BITS-1:0] request_select;
    logic [SELECT_BITS-1:0] load_select;

    always_ff @(posedge clk) begin
      request_select <= SELECT_BITS'(beat_index % 4'(SLICES_PER_WORD));
      load_select <= request_select;
    end

    assign slice = read_data[load_select * SLICE_BITS +: SLICE_BITS];
  end

  // Piece registers, each behind its own clock gate
  for (genvar index = 0; index < PIECES; index++) begin : g_piece
    logic                  piece_clk;
    logic [SLICE_BITS-1:0] stored;

    abe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid && load_piece == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk)
      stored <= load_zero ? '0 : slice;

    for (genvar tile = 0; tile < TILES_PER_BEAT; tile++) begin : g_tile
      assign beat_data[tile*TILE_BITS + 64*index +: 64] = stored[64*tile +: 64];
    end
  end

  if (TILES_PER_BEAT * TILE_BITS < 512) begin : g_unused
    assign beat_data[511:TILES_PER_BEAT*TILE_BITS] = '0;
  end

endmodule
