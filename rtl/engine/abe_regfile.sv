// AXI4-Lite control registers of the engine, in the axi_clk domain.
// Address and data are taken in either order into holding registers, and the
// write is done, with its response, in the cycle after both are held. A read
// address is held for one cycle and the read data registered from it, with at
// most one write and one read outstanding.
module abe_regfile
  import abe_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [6:0]  cfg_num_keys,
  output logic [7:0]  cfg_num_blocks,
  output logic [5:0]  cfg_scale_k,
  output logic [5:0]  cfg_scale_v,
  output logic [5:0]  cfg_ds_init,
  output logic [31:0] cfg_sm_scale,
  output logic [31:0] cfg_sm_scale_log2,
  output logic        start_toggle,
  output logic        done_clear_toggle,
  output logic        irq,

  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_in_reset,
  input  logic [6:0]  core_passes_done
);

  // Register map, as word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_NUM_KEYS      = 10'h003;
  localparam logic [9:0] ADDR_NUM_BLOCKS    = 10'h004;
  localparam logic [9:0] ADDR_SCALE_KV      = 10'h005;
  localparam logic [9:0] ADDR_DS_SCALE_INIT = 10'h006;
  localparam logic [9:0] ADDR_SM_SCALE      = 10'h007;
  localparam logic [9:0] ADDR_SM_SCALE_LOG2 = 10'h008;
  localparam logic [9:0] ADDR_PASSES_DONE   = 10'h009;

  localparam logic [23:0] ENGINE_ID = 24'hABE001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        ar_held;
  logic [9:0]  read_addr;

  logic        irq_enable;
  logic        start_pending;
  logic        busy;

  // Write channel handshakes
  logic aw_take;
  logic w_take;
  logic write_go;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign write_go = aw_held && w_held;

  always_comb begin
    aw_held_next = (aw_held || aw_take) && !write_go;
    w_held_next = (w_held || w_take) && !write_go;
    bvalid_next = write_go || (s_axi_bvalid && !s_axi_bready);
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready <= !w_held_next && !bvalid_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_addr <= s_axi_awaddr[11:2];
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write decode and error rules
  logic write_ctrl;
  logic write_status;
  logic start_request;
  logic job_valid;
  logic write_error;
  logic write_apply;

  assign busy = core_busy || start_pending;
  assign write_ctrl = write_addr == ADDR_CTRL;
  assign write_status = write_addr == ADDR_STATUS;
  assign start_request = write_ctrl && write_strobe[0] && write_data[0];
  assign job_valid = cfg_num_keys != 7'd0 && cfg_num_keys <= 7'd64 && cfg_num_blocks != 8'd0;

  always_comb begin
    write_error = 1'b0;
    if ((write_ctrl || write_status) && core_in_reset)
      write_error = 1'b1;
    if (start_request && (busy || !job_valid))
      write_error = 1'b1;
  end

  assign write_apply = write_go && !write_error;

  always_ff @(posedge axi_clk) begin
    if (axi_rst)
      s_axi_bresp <= RESP_OKAY;
    else if (write_go)
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
  end

  // Descriptor and control fields
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_enable <= 1'b0;
      cfg_num_keys <= '0;
      cfg_num_blocks <= '0;
      cfg_scale_k <= '0;
      cfg_scale_v <= '0;
      cfg_ds_init <= '0;
      cfg_sm_scale <= '0;
      cfg_sm_scale_log2 <= '0;
    end
    else if (write_apply) begin
      if (write_ctrl && write_strobe[0])
        irq_enable <= write_data[1];
      if (write_addr == ADDR_NUM_KEYS && write_strobe[0])
        cfg_num_keys <= write_data[6:0];
      if (write_addr == ADDR_NUM_BLOCKS && write_strobe[0])
        cfg_num_blocks <= write_data[7:0];
      if (write_addr == ADDR_SCALE_KV && write_strobe[0])
        cfg_scale_k <= write_data[5:0];
      if (write_addr == ADDR_SCALE_KV && write_strobe[1])
        cfg_scale_v <= write_data[13:8];
      if (write_addr == ADDR_DS_SCALE_INIT && write_strobe[0])
        cfg_ds_init <= write_data[5:0];
      for (int b = 0; b < 4; b++) begin
        if (write_addr == ADDR_SM_SCALE && write_strobe[b])
          cfg_sm_scale[8*b +: 8] <= write_data[8*b +: 8];
        if (write_addr == ADDR_SM_SCALE_LOG2 && write_strobe[b])
          cfg_sm_scale_log2[8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // Job start and done clear
  logic start_apply;
  logic done_clear_apply;

  assign start_apply = write_apply && start_request;
  assign done_clear_apply = write_apply && write_status && write_strobe[0] && write_data[1] && core_done;

  // The toggles follow the core reset, not the AXI reset, because the core
  // clears its own copies of them. An AXI reset alone would otherwise look
  // like a START to an idle core.
  always_ff @(posedge axi_clk) begin
    if (core_in_reset) begin
      start_toggle <= 1'b0;
      done_clear_toggle <= 1'b0;
    end
    else begin
      if (start_apply)
        start_toggle <= !start_toggle;
      if (done_clear_apply)
        done_clear_toggle <= !done_clear_toggle;
    end
  end

  // BUSY is held from the START response until the core shows it, which
  // takes a core cycle or two after the toggle.
  always_ff @(posedge axi_clk) begin
    if (axi_rst || core_in_reset)
      start_pending <= 1'b0;
    else if (start_apply)
      start_pending <= 1'b1;
    else if (core_busy)
      start_pending <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst)
      irq <= 1'b0;
    else
      irq <= core_done && irq_enable;
  end

  // Read channel
  logic ar_take;
  logic ar_held_next;
  logic rvalid_next;
  logic [31:0] read_value;

  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_comb begin
    ar_held_next = ar_take;
    rvalid_next = ar_held || (s_axi_rvalid && !s_axi_rready);
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ar_held <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      ar_held <= ar_held_next;
      s_axi_arready <= !ar_held_next && !rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take)
      read_addr <= s_axi_araddr[11:2];
  end

  always_comb begin
    case (read_addr)
      ADDR_ID:            read_value = {ENGINE_ID, 4'd0, 4'(KEYS_PER_PASS)};
      ADDR_CTRL:          read_value = {30'd0, irq_enable, 1'b0};
      ADDR_STATUS:        read_value = {29'd0, core_in_reset, core_done, busy};
      ADDR_NUM_KEYS:      read_value = {25'd0, cfg_num_keys};
      ADDR_NUM_BLOCKS:    read_value = {24'd0, cfg_num_blocks};
      ADDR_SCALE_KV:      read_value = {18'd0, cfg_scale_v, 2'd0, cfg_scale_k};
      ADDR_DS_SCALE_INIT: read_value = {26'd0, cfg_ds_init};
      ADDR_SM_SCALE:      read_value = cfg_sm_scale;
      ADDR_SM_SCALE_LOG2: read_value = cfg_sm_scale_log2;
      ADDR_PASSES_DONE:   read_value = {25'd0, core_passes_done};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (ar_held)
      s_axi_rdata <= read_value;
  end

  // Reads have no error case.
  assign s_axi_rresp = RESP_OKAY;

endmodule
