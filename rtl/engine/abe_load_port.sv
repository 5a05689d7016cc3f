// Load port. It takes the job's key block and then the query rows of every
// pass, registers each beat and tells the stores behind it what the beat is.
// ld_ready comes from a flop, so every cycle we work out the readiness for
// both cases, the current beat taken or not, and let ld_valid pick one. A new
// row is only accepted with room for it in the query FIFO, in the LSE/D store
// and, for the first row of a block, in the block queue.
module abe_load_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // Job
  input  logic         job_start,
  input  logic [6:0]   num_keys,
  input  logic [7:0]   num_blocks,
  input  logic [6:0]   num_passes,

  // Port
  input  logic         ld_valid,
  input  logic [511:0] ld_data,
  output logic         ld_ready,

  // Space given back by the stores
  input  logic         row_freed,
  input  logic         lsed_freed,
  input  logic         block_freed,

  // Registered beat
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_key,
  output logic [7:0]   beat_key_index,
  output logic [2:0]   beat_index,
  output logic [6:0]   beat_row,
  output logic         beat_block_first,
  output logic         keys_loaded
);

  // Position of the next beat in the stream
  logic       loading;
  logic       in_keys;
  logic [7:0] key_count;
  logic [2:0] row_beat;
  logic [6:0] row_in_block;
  logic [7:0] block;
  logic [6:0] pass;
  logic [6:0] fifo_row;

  // Space in use
  logic [7:0] fifo_rows;
  logic [7:0] lsed_rows;
  logic [1:0] blocks_held;

  logic       accept;
  logic       last_key;
  logic       last_row_of_block;
  logic       last_block;
  logic       last_pass;
  logic       row_room;
  logic       block_room;
  logic       ready_stay;
  logic       ready_advance;
  logic       reserve;
  logic       block_reserve;
  logic       beat_last_key;
  logic       data_clk;

  assign accept = ld_valid && ld_ready;
  assign last_key = {1'b0, key_count} == {num_keys, 2'b00} - 9'd1;
  assign last_row_of_block = row_in_block == 7'd127;
  assign last_block = block == num_blocks - 8'd1;
  assign last_pass = pass == num_passes - 7'd1;

  // Readiness for the next beat
  assign row_room = fifo_rows < 8'd128 && lsed_rows < 8'd128;
  assign block_room = blocks_held < 2'd3;

  assign ready_stay = loading && (in_keys || row_beat != 3'd0 || (row_room && (row_in_block != 7'd0 || block_room)));

  always_comb begin
    if (in_keys)
      ready_advance = !last_key || (row_room && block_room);
    else if (row_beat != 3'd4)
      ready_advance = 1'b1;
    else if (last_row_of_block && last_block && last_pass)
      ready_advance = 1'b0;
    else
      ready_advance = row_room && (!last_row_of_block || block_room);
  end

  always_ff @(posedge clk) begin
    if (port_rst || job_start)
      ld_ready <= 1'b0;
    else if (accept)
      ld_ready <= ready_advance;
    else
      ld_ready <= ready_stay;
  end

  // Stream position
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else if (job_start) begin
      loading <= 1'b1;
      in_keys <= 1'b1;
      key_count <= 8'd0;
      row_beat <= 3'd0;
      row_in_block <= 7'd0;
      block <= 8'd0;
      pass <= 7'd0;
      fifo_row <= 7'd0;
    end else if (accept) begin
      if (in_keys) begin
        key_count <= key_count + 8'd1;
        if (last_key)
          in_keys <= 1'b0;
      end else if (row_beat != 3'd4) begin
        row_beat <= row_beat + 3'd1;
      end else begin
        row_beat <= 3'd0;
        fifo_row <= fifo_row + 7'd1;
        row_in_block <= row_in_block + 7'd1;
        if (last_row_of_block) begin
          block <= block + 8'd1;
          if (last_block) begin
            block <= 8'd0;
            pass <= pass + 7'd1;
            if (last_pass)
              loading <= 1'b0;
          end
        end
      end
    end
  end

  // Beat register
  abe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ld_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    beat_data <= ld_data;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
    beat_key <= in_keys;
    beat_key_index <= key_count;
    beat_last_key <= last_key;
    beat_index <= row_beat;
    beat_row <= fifo_row;
    beat_block_first <= row_in_block == 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || job_start)
      keys_loaded <= 1'b0;
    else if (beat_valid && beat_key && beat_last_key)
      keys_loaded <= 1'b1;
  end

  // Space is taken when a row's first beat is registered, one cycle after it
  // was accepted. The next row's first beat is at least five cycles later.
  assign reserve = beat_valid && !beat_key && beat_index == 3'd0;
  assign block_reserve = reserve && beat_block_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_rows <= 8'd0;
      lsed_rows <= 8'd0;
      blocks_held <= 2'd0;
    end else begin
      if (reserve && !row_freed)
        fifo_rows <= fifo_rows + 8'd1;
      else if (row_freed && !reserve)
        fifo_rows <= fifo_rows - 8'd1;
      if (reserve && !lsed_freed)
        lsed_rows <= lsed_rows + 8'd1;
      else if (lsed_freed && !reserve)
        lsed_rows <= lsed_rows - 8'd1;
      if (block_reserve && !block_freed)
        blocks_held <= blocks_held + 2'd1;
      else if (block_freed && !block_reserve)
        blocks_held <= blocks_held - 2'd1;
    end
  end

endmodule
