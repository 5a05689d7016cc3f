// Block queue: the Q and dO scale exponents of up to three query blocks
module abe_block_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       job_start,

  // From the first row's trailer
  input  logic       write_valid,
  input  logic [5:0] write_sq,
  input  logic [5:0] write_sdo,

  // Block of the next header
  input  logic       header_next,
  output logic [5:0] header_sq,
  output logic [5:0] header_sdo,

  // Block of the rows entering the P/dS unit
  input  logic       row_next,
  output logic [5:0] row_sq,
  output logic [5:0] row_sdo
);

  logic [5:0] sq [3];
  logic [5:0] sdo [3];
  logic [1:0] write_ptr;
  logic [1:0] header_ptr;
  logic [1:0] row_ptr;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'd2 ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      write_ptr <= 2'd0;
      header_ptr <= 2'd0;
      row_ptr <= 2'd0;
    end else begin
      if (write_valid)
        write_ptr <= next_entry(write_ptr);
      if (header_next)
        header_ptr <= next_entry(header_ptr);
      if (row_next)
        row_ptr <= next_entry(row_ptr);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      sq[write_ptr] <= write_sq;
      sdo[write_ptr] <= write_sdo;
    end
  end

  assign header_sq = sq[header_ptr];
  assign header_sdo = sdo[header_ptr];
  assign row_sq = sq[row_ptr];
  assign row_sdo = sdo[row_ptr];

  // Pointers stay within the three entries
  // Equivalence of the engine lets the x of a read at entry 3 take any value,
  // so these checks must hold for that proof to stand. They arm at the first
  // edge that sees reset, because a random start may hold any pointer.
`ifdef ABE_CHECKS_AFTER_RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (!rst && reset_seen) begin
      assert (!write_valid || write_ptr != 2'd3)
        else $error("block queue written at entry 3");
      assert (header_ptr != 2'd3)
        else $error("block queue header read at entry 3");
      assert (row_ptr != 2'd3)
        else $error("block queue row read at entry 3");
    end
  end
`endif

endmodule
