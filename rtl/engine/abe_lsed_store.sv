// LSE/D store: each row's LSE and D in a 128x64 SRAM, indexed by FIFO row
module abe_lsed_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Trailers from the load port
  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  output logic        write_done,

  // Reads for the P/dS unit, data on read_data in the next cycle
  input  logic        read_valid,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  logic        hold_valid;
  logic [6:0]  hold_row;
  logic [63:0] hold_data;
  logic        hold_write;
  logic        direct_write;
  logic        hold_load;
  logic        hold_clk;
  logic        ce;
  logic [6:0]  addr;

  // A read has a fixed time slot, so a trailer that meets it waits one cycle
  // in the holding register. Trailers and reads come at most every 5 cycles.
  assign hold_write = hold_valid && !read_valid;
  assign direct_write = write_valid && !read_valid && !hold_valid;
  assign hold_load = write_valid && !direct_write;

  assign ce = read_valid || hold_write || direct_write;

  always_comb begin
    if (read_valid)
      addr = read_row;
    else if (hold_write)
      addr = hold_row;
    else
      addr = write_row;
  end

  abe_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (!read_valid),
    .addr  (addr),
    .wdata (hold_write ? hold_data : write_data),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !hold_write);
      write_done <= hold_write || direct_write;
    end
    if (hold_load)
      hold_row <= write_row;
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
        else $error("LSE/D holding register overrun");

endmodule
