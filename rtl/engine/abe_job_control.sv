// Job start, descriptor copy and job status in the core clock domain
module abe_job_control
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_rst,
  input  logic        scan_en,

  // Register file
  input  logic        start_toggle,
  input  logic        done_clear_toggle,
  input  logic [6:0]  cfg_num_keys,
  input  logic [7:0]  cfg_num_blocks,
  input  logic [5:0]  cfg_scale_k,
  input  logic [5:0]  cfg_scale_v,
  input  logic [5:0]  cfg_ds_init,
  input  logic [31:0] cfg_sm_scale,
  input  logic [31:0] cfg_sm_scale_log2,
  output logic        core_busy,
  output logic        core_done,
  output logic [6:0]  core_passes_done,

  // Job copy
  output logic        job_start,
  output logic [6:0]  num_keys,
  output logic [7:0]  num_blocks,
  output logic [6:0]  num_passes,
  output logic [5:0]  scale_k,
  output logic [5:0]  scale_v,
  output logic [5:0]  ds_init,
  output logic [31:0] sm_scale,
  output logic [31:0] sm_scale_log2,

  // Store port
  input  logic        pass_stored
);

  localparam int KP = KEYS_PER_PASS;

  logic       start_seen;
  logic       done_clear_seen;
  logic       start_request;
  logic       done_clear_request;
  logic [6:0] passes_needed;
  logic       copy_clk;

  // Toggle edges. An AXI reset returns both toggles to zero, so during that
  // reset the copies follow them and no request is taken.
  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
    done_clear_seen <= done_clear_toggle;
  end

  assign start_request = start_toggle != start_seen && !axi_rst && !core_busy;
  assign done_clear_request = done_clear_toggle != done_clear_seen && !axi_rst;
  assign passes_needed = 7'((cfg_num_keys + 7'(KP - 1)) / 7'(KP));

  // Descriptor copy
  always_ff @(posedge clk) begin
    if (rst) begin
      num_keys <= 7'd0;
      num_blocks <= 8'd0;
      num_passes <= 7'd0;
    end else if (start_request) begin
      num_keys <= cfg_num_keys;
      num_blocks <= cfg_num_blocks;
      num_passes <= passes_needed;
    end
  end

  abe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    scale_k <= cfg_scale_k;
    scale_v <= cfg_scale_v;
    ds_init <= cfg_ds_init;
    sm_scale <= cfg_sm_scale;
    sm_scale_log2 <= cfg_sm_scale_log2;
  end

  // Job status
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_passes_done <= 7'd0;
    end else begin
      job_start <= start_request;
      if (start_request) begin
        core_busy <= 1'b1;
        core_done <= 1'b0;
        core_passes_done <= 7'd0;
      end else if (pass_stored) begin
        core_passes_done <= core_passes_done + 7'd1;
        if (core_passes_done + 7'd1 == num_passes) begin
          core_busy <= 1'b0;
          core_done <= 1'b1;
        end
      end else if (done_clear_request) begin
        core_done <= 1'b0;
      end
    end
  end

endmodule
