// The query FIFO behind the core reset, with inputs kept to its interface rules
//
// The reset comes from the engine's own core reset block, so it lasts at
// least 64 cycles. Every other input is free, but a request that breaks a rule
// below is dropped before it reaches the FIFO. Dropping a request leaves a
// sequence that also keeps the rules, so a proof here covers every sequence
// that keeps them.
//
// The load port's beat register and the chain head's read register are
// cleared by the core reset, so both can still be valid in its first cycle
// and never later in it. The writer moves to the other pair with each beat,
// and the reader never takes one pair in two cycles running. The chain head
// reads a beat at least four cycles after its write (beat 3, then the
// trailer, the L and D store's write_done, the issue and the read register),
// and only beats of rows that were loaded after the reset. The rule kept here
// is weaker: a beat may be read from the third cycle after a write of it that
// came after the last reset cycle. The self-test drops that rule
// (READ_RULE = 0), which lets a read reach a beat left from before the reset.
module query_fifo_rules #(
  parameter bit READ_RULE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_request,
  input  logic [1:0]   write_beat,
  input  logic [6:0]   write_row,
  input  logic [511:0] write_data,

  input  logic         read_request,
  input  logic [1:0]   read_beat,
  input  logic [6:0]   read_row,
  output logic [511:0] read_data
);

  logic         core_rst;
  logic         port_rst;
  logic         core_rst_last;
  logic         requests_open;

  logic         write_valid;
  logic         write_last;
  logic         write_last_pair;
  logic         read_valid;
  logic         read_last;
  logic         read_last_pair;

  logic [1:0]   written_valid;
  logic [8:0]   written_beat [2];
  logic [511:0] readable;

  abe_core_reset u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .core_rst (core_rst),
    .port_rst (port_rst)
  );

  // Requests in the first reset cycle only
  always_ff @(posedge clk)
    core_rst_last <= core_rst;

  assign requests_open = !core_rst || !core_rst_last;

  // Pair rules
  assign write_valid = write_request && requests_open
                    && !(write_last && write_last_pair == write_beat[0]);
  assign read_valid = read_request && requests_open
                   && (readable[{read_row, read_beat}] || !READ_RULE)
                   && !(read_last && read_last_pair == read_beat[0]);

  always_ff @(posedge clk) begin
    write_last <= write_valid;
    write_last_pair <= write_beat[0];
    read_last <= read_valid;
    read_last_pair <= read_beat[0];
  end

  // Beats written since the reset, readable three cycles later
  always_ff @(posedge clk) begin
    if (core_rst) begin
      written_valid <= 2'b00;
      readable <= '0;
    end else begin
      written_valid <= {written_valid[0], write_valid};
      if (written_valid[1])
        readable[written_beat[1]] <= 1'b1;
    end
    written_beat[0] <= {write_row, write_beat};
    written_beat[1] <= written_beat[0];
  end

  abe_query_fifo u_query_fifo (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_beat   (read_beat),
    .read_row    (read_row),
    .read_data   (read_data)
  );

endmodule
