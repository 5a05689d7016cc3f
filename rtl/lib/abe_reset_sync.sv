// Two-flop reset synchronizer, active low
module abe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta_n;

  // The scan flops of the library have no asynchronous clear, so both the
  // assertion and the release of the reset pass through the two stages.
  always_ff @(posedge clk) begin
    meta_n <= rst_async_n;
    rst_sync_n <= meta_n;
  end

endmodule
