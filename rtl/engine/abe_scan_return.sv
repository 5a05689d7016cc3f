// Scan outputs of the engine, each from a rising-edge flop
module abe_scan_return (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic [31:0] tile_scan_ret,
  input  logic [37:32] scan_in,
  output logic [37:0] scan_out
);

  logic [31:0] tile_chains;
  logic [4:0]  core_chains;
  logic        axi_chain;

  // Chains returned through the tiles
  always_ff @(posedge clk)
    tile_chains <= tile_scan_ret;

  // Core chains of the column
  always_ff @(posedge clk)
    core_chains <= scan_in[36:32];

  // AXI chain of the column
  always_ff @(posedge axi_clk)
    axi_chain <= scan_in[37];

  assign scan_out = {axi_chain, core_chains, tile_chains};

endmodule
