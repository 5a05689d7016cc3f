// Store port: the output register of the drained results
module abe_store_port
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        job_start,

  // Beats from the drain buffer
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_take,

  // Port
  output logic        st_valid,
  output logic [63:0] st_data,
  output logic        st_last,
  input  logic        st_ready,

  // A pass has left completely
  output logic        pass_stored
);

  localparam int PASS_BEATS = 128 * KEYS_PER_PASS;

  logic [8:0] beat_count;
  logic       data_clk;

  assign beat_take = beat_valid && (!st_valid || st_ready);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      st_valid <= 1'b0;
      st_last <= 1'b0;
      pass_stored <= 1'b0;
    end else begin
      if (beat_take) begin
        st_valid <= 1'b1;
        st_last <= beat_count == 9'(PASS_BEATS - 1);
      end else if (st_ready) begin
        st_valid <= 1'b0;
        st_last <= 1'b0;
      end
      pass_stored <= st_valid && st_ready && st_last;
    end
  end

  // The data register is gated by the take, which keeps the late st_ready
  // off 64 enable muxes.
  abe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    st_data <= beat_data;

  always_ff @(posedge clk) begin
    if (rst || job_start)
      beat_count <= 9'd0;
    else if (beat_take)
      beat_count <= beat_count == 9'(PASS_BEATS - 1) ? 9'd0 : beat_count + 9'd1;
  end

endmodule
