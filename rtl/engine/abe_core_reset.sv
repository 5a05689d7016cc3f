// Core reset: synchronized release followed by a 64-cycle hold
module abe_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst,
  output logic port_rst
);

  logic       rst_sync_n;
  logic [5:0] hold_count;

  abe_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // The hold lets the reset walk down the sixteen tiles and the up chain
  // empty before the top starts again.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_count <= 6'd63;
      core_rst <= 1'b1;
    end else begin
      if (hold_count != 6'd0)
        hold_count <= hold_count - 6'd1;
      core_rst <= hold_count != 6'd0;
    end
  end

  // The port handshakes drop a cycle ahead of core_rst, so that no beat is
  // taken in the first cycle of the reset and then lost.
  assign port_rst = !rst_sync_n || core_rst;

endmodule
