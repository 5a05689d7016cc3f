// Query FIFO: 128 rows of four 512-bit beats in four 256x256 SRAMs. Beats 0
// and 2 of a row live in pair A and beats 1 and 3 in pair B, each beat split
// over the two SRAMs of its pair. A read always wins its pair, and one beat
// is written per cycle, the held one first. The reader never takes one pair
// in two cycles running and the writer alternates pairs, so a single holding
// register is enough for a write that has to wait.
module abe_query_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Writes from the load port
  input  logic         write_valid,
  input  logic [1:0]   write_beat,
  input  logic [6:0]   write_row,
  input  logic [511:0] write_data,

  // Reads for the chain head, data registered two cycles later
  input  logic         read_valid,
  input  logic [1:0]   read_beat,
  input  logic [6:0]   read_row,
  output logic [511:0] read_data
);

  logic         hold_valid;
  logic [1:0]   hold_beat;
  logic [6:0]   hold_row;
  logic [511:0] hold_data;
  logic         hold_clk;

  logic         hold_write;
  logic         direct_write;
  logic         hold_load;

  logic [1:0]   pair_read;
  logic [1:0]   pair_held;
  logic [1:0]   pair_hold;
  logic [1:0]   pair_direct;
  logic [1:0]   pair_ce;
  logic [1:0]   pair_we;
  logic [7:0]   pair_addr [2];
  logic [511:0] wdata;
  logic [511:0] pair_rdata [2];

  logic         read_pending;
  logic         read_pair;
  logic         read_clk;

  // Who gets each pair
  assign hold_write = hold_valid && !(read_valid && read_beat[0] == hold_beat[0]);
  assign direct_write = write_valid
                     && !(read_valid && read_beat[0] == write_beat[0])
                     && !hold_write;
  assign hold_load = write_valid && !direct_write;
  assign wdata = hold_write ? hold_data : write_data;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_read[pair] = read_valid && read_beat[0] == 1'(pair);
      pair_held[pair] = hold_valid && hold_beat[0] == 1'(pair);
      pair_hold[pair] = pair_held[pair] && !pair_read[pair];
      pair_direct[pair] = direct_write && write_beat[0] == 1'(pair);
      pair_ce[pair] = pair_read[pair] || pair_hold[pair] || pair_direct[pair];
      pair_we[pair] = !pair_read[pair] && (pair_hold[pair] || pair_direct[pair]);
      // The address select leaves out the write decision, which also
      // drives the wide data select, to keep it off the address path.
      if (pair_read[pair])
        pair_addr[pair] = {read_row, read_beat[1]};
      else if (pair_held[pair])
        pair_addr[pair] = {hold_row, hold_beat[1]};
      else
        pair_addr[pair] = {write_row, write_beat[1]};
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load || (hold_valid && !hold_write);
    if (hold_load) begin
      hold_beat <= write_beat;
      hold_row <= write_row;
    end
  end

  abe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= write_data;

  always @(posedge clk)
    if (!rst)
      assert (!(hold_load && hold_valid && !hold_write))
        else $error("query FIFO holding register overrun");

  // SRAMs
  abe_sram_256x256 u_sram_a_low (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (wdata[255:0]),
    .rdata (pair_rdata[0][255:0])
  );

  abe_sram_256x256 u_sram_a_high (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (wdata[511:256]),
    .rdata (pair_rdata[0][511:256])
  );

  abe_sram_256x256 u_sram_b_low (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (wdata[255:0]),
    .rdata (pair_rdata[1][255:0])
  );

  abe_sram_256x256 u_sram_b_high (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (wdata[511:256]),
    .rdata (pair_rdata[1][511:256])
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_valid;
    read_pair <= read_beat[0];
  end

  abe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= pair_rdata[read_pair];

  always @(posedge clk)
    if (!rst && read_valid)
      assert (!(read_pending && read_pair == read_beat[0]))
        else $error("query FIFO read of one pair in two cycles running");

endmodule
