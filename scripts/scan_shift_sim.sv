// Scan shift through every chain of the placed engine netlist
`timescale 1ns/1ps

module scan_shift_sim;

  // Chain lengths and output polarity, traced from the netlists
  `include "scan_chains.svh"

  localparam int CHAINS = 38;
  localparam int BITS = 192;
  localparam int WALK = 16;
  localparam int REPORTED = 4;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [37:0]  scan_in = '0;
  wire  [37:0]  scan_out;

  // Both clocks shift at 100 MHz, in phase.
  always #5 clk = ~clk;
  always #5 axi_clk = ~axi_clk;

  abe_engine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b0),
    .axi_rst_n     (1'b0),
    .ld_valid      (1'b0),
    .ld_data       (512'd0),
    .ld_ready      (),
    .st_valid      (),
    .st_data       (),
    .st_last       (),
    .st_ready      (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awready (),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wready  (),
    .s_axi_bvalid  (),
    .s_axi_bresp   (),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arready (),
    .s_axi_rvalid  (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Patterns
  // Each chain gets a walking one, a walking zero at another place, then
  // random bits of its own, so a chain that reaches another's output fails.
  bit pattern [CHAINS][BITS];
  int mismatches [CHAINS];
  int longest;
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < BITS; k++) begin
        if (k < WALK)
          pattern[chain][k] = (k == chain % WALK);
        else if (k < 2 * WALK)
          pattern[chain][k] = (k - WALK != (chain + 5) % WALK);
        else
          pattern[chain][k] = 1'($urandom);
      end
      if (CHAIN_LENGTH[chain] < 1)
        $fatal(1, "FAIL scan shift simulation: chain %0d has no traced length", chain);
    end
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;

    // Shift
    // Bit k enters at negedge k and is taken by the next rising edge, so a
    // chain of L flops shows it at its output from negedge k + L on.
    for (int cycle = 0; cycle < longest + BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        logic expected;
        k = cycle - CHAIN_LENGTH[chain];
        if (k >= 0 && k < BITS) begin
          expected = pattern[chain][k] ^ CHAIN_INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED)
              $display("scan_out[%0d] bit %0d: %b, expected %b", chain, k, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < BITS) ? pattern[chain][cycle] : 1'b0;
    end

    // Result
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("FAIL scan shift simulation: chain %0d, %0d flops, %0d of %0d bits wrong",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], BITS);
        failed++;
      end
    end
    if (failed != 0)
      $error("FAIL scan shift simulation: %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS scan shift simulation: %0d chains, %0d bits each through up to %0d flops",
               CHAINS, BITS, longest);
    $finish;
  end

endmodule
