// Key block store: K and V of up to 64 keys, one load beat per address,
// dimensions 0 to 31 of the beat in the low SRAM and 32 to 63 in the high one
module abe_key_store (
  input  logic         clk,

  // Key beats from the load port
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [511:0] write_data,

  // Reads of one SRAM, data on read_data in the next cycle
  input  logic         read_valid,
  input  logic         read_high,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data
);

  logic         low_ce;
  logic         high_ce;
  logic [7:0]   addr;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic         read_high_q;

  // Writes only come during the key block and reads only after it
  assign low_ce = write_valid || (read_valid && !read_high);
  assign high_ce = write_valid || (read_valid && read_high);
  assign addr = write_valid ? write_addr : read_addr;

  abe_sram_256x256 u_sram_low (
    .clk   (clk),
    .ce    (low_ce),
    .we    (write_valid),
    .addr  (addr),
    .wdata (write_data[255:0]),
    .rdata (low_rdata)
  );

  abe_sram_256x256 u_sram_high (
    .clk   (clk),
    .ce    (high_ce),
    .we    (write_valid),
    .addr  (addr),
    .wdata (write_data[511:256]),
    .rdata (high_rdata)
  );

  always_ff @(posedge clk)
    read_high_q <= read_high;

  assign read_data = read_high_q ? high_rdata : low_rdata;

  always @(posedge clk)
    if (write_valid)
      assert (!read_valid)
        else $error("key store read during a key write");

endmodule
