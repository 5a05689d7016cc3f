// One data column of the fakeram7_256x256 model, for proofs of one read data bit
//
// The query FIFO joins SRAM data pins bit by bit to its own data bits, and
// its enables and addresses never depend on data, so the cone of one read
// data bit holds one column of each SRAM. This model keeps that column
// (QUERY_FIFO_COLUMN) and reads zeros on the others. A write replaces the
// word and the read data is registered, as in tb/macros/fakeram7_256x256.sv,
// but without that model's spoiling of the array on an unknown enable or
// address, which two-state logic cannot show.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int COLUMN = `QUERY_FIFO_COLUMN;

  logic [255:0] mem;
  logic         rd_column;

  always_ff @(posedge clk)
    if (ce_in) begin
      rd_column <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in[COLUMN];
    end

  assign rd_out = 256'(rd_column) << COLUMN;

endmodule
