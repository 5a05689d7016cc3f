// Four-state reset run of the engine RTL, with every control output checked for X
`timescale 1ns/1ps

module xprop_tb;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_NUM_KEYS      = 12'h00C;

  localparam logic [31:0] CTRL_START_IRQ_EN = 32'h3;
  localparam logic [31:0] STATUS_DONE       = 32'h2;

  // Both resets are held for RESET_CYCLES clk cycles. The outputs are checked
  // from CHECK_FROM on, four axi_clk cycles after the assertion, which is
  // after both synchronizers and the output flops behind them.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int AXI_LIMIT = 64;
  localparam int JOB_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         ld_valid = 1'b0;
  logic [511:0] ld_data;
  wire          ld_ready;
  wire          st_valid;
  wire  [63:0]  st_data;
  wire          st_last;
  logic         st_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  wire          s_axi_awready;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         s_axi_rready = 1'b0;
  wire          irq;
  wire  [37:0]  scan_out;

  abe_engine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_last       (st_last),
    .st_ready      (st_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (38'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // One process drives both, so that the rising edges of axi_clk fall in the
  // same time step as every other rising edge of clk.
  initial begin
    forever begin
      #5 clk = 1'b1;
      axi_clk = 1'b1;
      #5 clk = 1'b0;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL xprop: %s (clk cycle %0d)", message, cycle);
    $error("FAIL xprop");
    $finish;
  endtask

  // Control outputs
  // The valid and ready outputs, st_last and irq must be known in every
  // cycle once the resets have acted, whether or not they are asserted.
  logic [8:0] controls;
  string      names [9] = '{"irq", "s_axi_rvalid", "s_axi_arready", "s_axi_bvalid", "s_axi_wready",
                             "s_axi_awready", "st_last", "st_valid", "ld_ready"};

  assign controls = {ld_ready, st_valid, st_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_arready, s_axi_rvalid, irq};

  // Load stream and store count
  // Load data is X whenever ld_valid is low, so that no control output may
  // depend on it.
  logic [511:0] beats [0:1024];
  int           load_total = 0;
  int           load_index = 0;
  bit           load_fire = 1'b0;
  int           store_count = 0;

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM)
      for (int i = 0; i < 9; i++)
        if ($isunknown(controls[i]))
          fail($sformatf("%s is %b", names[i], controls[i]));

    if (load_fire)
      load_index++;
    ld_valid = load_index < load_total;
    ld_data = ld_valid ? beats[load_index] : 'x;
    load_fire = ld_valid && ld_ready;

    if (st_valid && st_ready)
      store_count++;
  end

  // AXI master
  // Address and data are X while their valid is low.
  task automatic axi_tick();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    bit data_fire;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    for (int step = 0; s_axi_awvalid || s_axi_wvalid; step++) begin
      if (step == AXI_LIMIT)
        fail($sformatf("write to %h not taken", address));
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      axi_tick();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_awprot = 'x;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end
    for (int step = 0; !s_axi_bvalid; step++) begin
      if (step == AXI_LIMIT)
        fail($sformatf("no write response from %h", address));
      axi_tick();
    end
    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b1;
    for (int step = 0; s_axi_arvalid; step++) begin
      if (step == AXI_LIMIT)
        fail($sformatf("read of %h not taken", address));
      if (s_axi_arready) begin
        axi_tick();
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        s_axi_arprot = 'x;
      end else begin
        axi_tick();
      end
    end
    for (int step = 0; !s_axi_rvalid; step++) begin
      if (step == AXI_LIMIT)
        fail($sformatf("no read response from %h", address));
      axi_tick();
    end
    value = s_axi_rdata;
    if ($isunknown(value))
      fail($sformatf("read of %h gives %h", address, value));
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  // Run
  logic [31:0] config_words [0:7];
  logic [31:0] job_length [0:0];
  logic [31:0] value;
  int          keys_per_pass;
  int          passes;
  int          row_beats;
  string       case_path;
  bit          apply_reset;

  initial begin
    apply_reset = !$test$plusargs("no_reset");
    rst_n = !apply_reset;
    axi_rst_n = !apply_reset;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    s_axi_awprot = 'x;
    s_axi_arprot = 'x;

    // Resets
    // The AXI domain leaves reset first, and its ID read falls in the core
    // reset hold.
    repeat (RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    axi_read(ADDR_ID, value);
    if (value[31:8] !== 24'hABE001 || value[3:0] == 4'd0)
      fail($sformatf("ID reads %h", value));
    keys_per_pass = value[3:0];

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);
    axi_read(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %h after %0d idle cycles", value, IDLE_CYCLES));

    // Short job
    case_path = $sformatf("tests/cases/kp%0d/short", keys_per_pass);
    config_words[5] = 'x;
    job_length[0] = 'x;
    $readmemh({case_path, ".cfg.hex"}, config_words);
    $readmemh({case_path, ".len.hex"}, job_length);
    if ($isunknown(config_words[5]) || $isunknown(job_length[0]))
      fail($sformatf("cannot read %s", case_path));
    passes = (config_words[0] + keys_per_pass - 1) / keys_per_pass;
    row_beats = config_words[1] * 128 * 5;
    if (passes != 1 || config_words[0] * 4 + row_beats > 1024)
      fail($sformatf("%s is not a one-pass job of one block", case_path));
    $readmemh({case_path, ".keys.hex"}, beats, 0, config_words[0] * 4 - 1);
    $readmemh({case_path, ".rows.hex"}, beats, config_words[0] * 4, config_words[0] * 4 + row_beats - 1);

    for (int i = 0; i < 6; i++)
      write_okay(ADDR_NUM_KEYS + 12'(4 * i), config_words[i]);
    write_okay(ADDR_CTRL, CTRL_START_IRQ_EN);
    load_total = config_words[0] * 4 + row_beats;

    for (int step = 0; !(store_count == job_length[0] && irq === 1'b1); step++) begin
      if (step == JOB_LIMIT)
        fail($sformatf("job not done: %0d of %0d load beats, %0d of %0d store beats, irq %b",
                       load_index, load_total, store_count, job_length[0], irq));
      @(negedge clk);
    end

    // DONE is cleared, and irq with it.
    write_okay(ADDR_STATUS, STATUS_DONE);
    repeat (IDLE_CYCLES) @(negedge clk);
    if (irq !== 1'b0)
      fail("irq stays high after DONE was cleared");

    $display("PASS xprop: control outputs known from cycle %0d to %0d, through the reset hold, idle and a job of %0d store beats",
             CHECK_FROM, cycle, store_count);
    $finish;
  end

endmodule
