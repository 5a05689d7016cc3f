// Directed run of erratum V1, a START or W1C of DONE lost at the edge at which the AXI reset takes effect
`timescale 1ns/1ps

module erratum_v1_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_NUM_KEYS   = 12'h00C;
  localparam logic [11:0] ADDR_NUM_BLOCKS = 12'h010;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] DONE_CLEAR = 32'h2;
  localparam int          BUSY = 0;
  localparam int          DONE = 1;
  localparam int          CORE_RESET = 2;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int POWER_ON_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int AXI_LIMIT = 32;
  localparam int CORE_READY_LIMIT = 64;
  localparam int JOB_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic [511:0] ld_data = '0;
  wire          ld_ready;
  wire          st_valid;
  wire  [63:0]  st_data;
  wire          st_last;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = 'x;
  wire          s_axi_awready;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = 'x;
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
    .st_ready      (1'b1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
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
    .s_axi_arprot  (3'd0),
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
  // Both come from one process, so that every rising edge of axi_clk falls
  // in the same time step as a rising edge of clk.
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5 clk = 1'b0;
      #5;
      clk = 1'b1;
      axi_clk = 1'b0;
      #5 clk = 1'b0;
    end
  end

  // Edge count
  // After the n-th rising edge of axi_clk, axi_edge is n.
  int axi_edge = 0;

  always @(posedge axi_clk)
    axi_edge <= axi_edge + 1;

  initial begin
    #1ms;
    $display("FAIL erratum v1: time limit at axi_clk edge %0d", axi_edge);
    $fatal(1, "erratum v1 failed");
  end

  // Case results
  string problem;
  int    failures = 0;
  string failed_cases = "";

  task automatic note(input string message);
    if (problem == "")
      problem = message;
  endtask

  task automatic finish_case(input string name, input string passed);
    if (problem == "") begin
      $display("PASS erratum v1 %s: %s", name, passed);
    end else begin
      $display("FAIL erratum v1 %s: %s", name, problem);
      failures++;
      failed_cases = {failed_cases, " ", name};
    end
    problem = "";
  endtask

  // AXI master
  // Inputs change at the falling edge of clk that follows a rising edge of
  // axi_clk. Address and data are X while their valid is low.
  task automatic axi_tick();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // The write returns its response and the edge at which bvalid rose, or X
  // and 0 when no response came.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output int done_edge);
    bit address_fire;
    bit data_fire;
    response = 'x;
    done_edge = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;

    for (int step = 0; s_axi_awvalid || s_axi_wvalid; step++) begin
      if (step == AXI_LIMIT) begin
        note($sformatf("write to %h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      axi_tick();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end

    for (int step = 0; s_axi_bvalid !== 1'b1; step++) begin
      if (step == AXI_LIMIT) begin
        s_axi_bready = 1'b0;
        return;
      end
      axi_tick();
    end
    done_edge = axi_edge;
    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    bit address_fire;
    value = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;

    for (int step = 0; s_axi_arvalid; step++) begin
      if (step == AXI_LIMIT) begin
        note($sformatf("read of %h not taken", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      address_fire = s_axi_arready;
      axi_tick();
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
    end

    for (int step = 0; s_axi_rvalid !== 1'b1; step++) begin
      if (step == AXI_LIMIT) begin
        note($sformatf("no read response from %h", address));
        s_axi_rready = 1'b0;
        return;
      end
      axi_tick();
    end
    value = s_axi_rdata;
    if (s_axi_rresp !== OKAY || $isunknown(value))
      note($sformatf("read of %h answered %b with %h", address, s_axi_rresp, value));
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    int         done_edge;
    axi_write(address, data, response, done_edge);
    if (response !== expected)
      note($sformatf("write of %h to %h answered %b where %b was due", data, address, response, expected));
  endtask

  // Job set-up
  // One key and one block is the smallest descriptor that a START accepts.
  // Without load beats the job stays BUSY waiting for its key block.
  task automatic configure_job();
    write_expect(ADDR_NUM_KEYS, 32'd1, OKAY);
    write_expect(ADDR_NUM_BLOCKS, 32'd1, OKAY);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int step = 0; step < CORE_READY_LIMIT; step++) begin
      axi_read(ADDR_STATUS, status);
      if (status[CORE_RESET] === 1'b0)
        return;
    end
    note($sformatf("CORE_RESET still reads 1 after %0d reads of STATUS", CORE_READY_LIMIT));
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Smallest job
  // One key and one block load 4 key beats and 128 rows of 5 beats in a
  // single pass, which stores 128 beats for each key slot. Every load beat is
  // zero (+0 in E4M3 and FP32, scale exponents 0), so every result is +0.
  localparam int LOAD_BEATS = 4 + 128 * 5;

  task automatic run_job(output int cycles);
    logic [31:0] id;
    logic [31:0] status;
    int          store_beats;
    int          loaded = 0;
    int          stored = 0;
    bit          load_fire;
    bit          store_fire;
    cycles = 0;
    axi_read(ADDR_ID, id);
    store_beats = 128 * id[3:0];
    if (store_beats == 0)
      note($sformatf("ID reads %h, with no keys per pass", id));
    configure_job();
    write_expect(ADDR_CTRL, CTRL_START, OKAY);
    if (problem != "")
      return;

    ld_valid = 1'b1;
    while (stored < store_beats) begin
      if (cycles == JOB_LIMIT) begin
        note($sformatf("job not done after %0d clk cycles, with %0d of %0d beats loaded and %0d of %0d stored",
                       cycles, loaded, LOAD_BEATS, stored, store_beats));
        ld_valid = 1'b0;
        return;
      end
      load_fire = ld_valid && ld_ready === 1'b1;
      store_fire = st_valid === 1'b1;
      if (store_fire) begin
        if (st_data !== 64'd0 || st_last !== (stored == store_beats - 1))
          note($sformatf("store beat %0d of %0d holds %h with st_last %b", stored, store_beats, st_data, st_last));
        stored++;
      end
      @(posedge clk);
      @(negedge clk);
      cycles++;
      if (load_fire) begin
        loaded++;
        if (loaded == LOAD_BEATS)
          ld_valid = 1'b0;
      end
    end
    if (loaded != LOAD_BEATS) begin
      note($sformatf("job stored all %0d beats with %0d of %0d beats loaded", store_beats, loaded, LOAD_BEATS));
      ld_valid = 1'b0;
    end

    repeat (4) axi_tick();
    axi_read(ADDR_STATUS, status);
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b1)
      note($sformatf("STATUS reads %h 4 axi_clk cycles after the last store beat", status));
  endtask

  // Write around an AXI reset
  // The write is done at the edge after the one that takes the AW and W
  // pair, and the reset takes effect at the second axi_clk edge after the
  // pin falls. Lead is the number of axi_clk cycles from the edge at which
  // the write is done to the edge at which the reset takes effect, so a
  // lead of 0 drops the pin in the cycle in which AW and W are presented.
  // The task returns in the first cycle after the reset ends.
  task automatic write_at_axi_reset(input int lead, input logic [11:0] address, input logic [31:0] data,
                                    output logic [1:0] response, output int done_edge, output int effect_edge);
    int fall_edge;
    int rise_edge;
    fork
      begin
        repeat (lead > 0 ? lead : 0) axi_tick();
        axi_rst_n = 1'b0;
        fall_edge = axi_edge;
        repeat (AXI_RESET_CYCLES) axi_tick();
        axi_rst_n = 1'b1;
        rise_edge = axi_edge;
      end
      begin
        repeat (lead < 0 ? -lead : 0) axi_tick();
        axi_write(address, data, response, done_edge);
      end
    join
    effect_edge = fall_edge + 2;
    while (axi_edge < rise_edge + 2)
      axi_tick();
  endtask

  // One START around an AXI reset, checked against the expected outcome
  task automatic check_start(input int lead, input bit taken, output string passed);
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    logic [31:0] status;
    string       outcome;
    configure_job();
    write_at_axi_reset(lead, ADDR_CTRL, CTRL_START, response, done_edge, effect_edge);
    axi_read(ADDR_STATUS, status);

    if (done_edge == 0)
      note($sformatf("START got no write response (AXI reset took effect at edge %0d)", effect_edge));
    else if (done_edge != effect_edge - lead)
      note($sformatf("START was done at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                     done_edge, effect_edge - lead, effect_edge));
    else if (response !== OKAY)
      note($sformatf("START done at edge %0d answered %b", done_edge, response));
    else if (status[CORE_RESET] !== 1'b0)
      note($sformatf("STATUS reads %h after the AXI reset, with the core in reset", status));

    if (status[BUSY] === 1'b1)
      outcome = "taken";
    else
      outcome = "lost";
    passed = $sformatf("START done at edge %0d with the AXI reset taking effect at edge %0d answered OKAY and was %s (STATUS %h)",
                       done_edge, effect_edge, outcome, status);
    if (status[BUSY] !== taken)
      note(passed);
  endtask

  // One W1C of DONE around an AXI reset, after a job of its own
  task automatic check_done_clear(input int lead, input bit taken, output string passed);
    int          cycles;
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    logic [31:0] status;
    string       outcome;
    passed = "";
    core_reset();
    run_job(cycles);
    if (problem != "")
      return;
    write_at_axi_reset(lead, ADDR_STATUS, DONE_CLEAR, response, done_edge, effect_edge);
    axi_read(ADDR_STATUS, status);

    if (done_edge == 0)
      note($sformatf("W1C of DONE got no write response (AXI reset took effect at edge %0d)", effect_edge));
    else if (done_edge != effect_edge - lead)
      note($sformatf("W1C of DONE was done at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                     done_edge, effect_edge - lead, effect_edge));
    else if (response !== OKAY)
      note($sformatf("W1C of DONE done at edge %0d answered %b", done_edge, response));
    else if (status[BUSY] !== 1'b0 || status[CORE_RESET] !== 1'b0)
      note($sformatf("STATUS reads %h after the AXI reset, where the job had ended", status));

    if (status[DONE] === 1'b1)
      outcome = "lost";
    else
      outcome = "taken";
    passed = $sformatf("after a job of %0d clk cycles, W1C of DONE done at edge %0d with the AXI reset taking effect at edge %0d answered OKAY and was %s (STATUS %h)",
                       cycles, done_edge, effect_edge, outcome, status);
    if (status[DONE] !== !taken)
      note(passed);
  endtask

  // Run
  int    lost_lead;
  int    control_lead;
  int    done_lead;
  int    done_control_lead;
  string passed;

  initial begin
    if (!$value$plusargs("lost_lead=%d", lost_lead))
      lost_lead = 0;
    if (!$value$plusargs("control_lead=%d", control_lead))
      control_lead = 1;
    if (!$value$plusargs("done_lead=%d", done_lead))
      done_lead = 0;
    if (!$value$plusargs("done_control_lead=%d", done_control_lead))
      done_control_lead = 1;
    problem = "";

    // Power-on reset of both domains
    repeat (POWER_ON_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) axi_tick();
    wait_core_ready();
    if (problem != "") begin
      $display("FAIL erratum v1: %s after the power-on reset", problem);
      $fatal(1, "erratum v1 failed");
    end

    // Lost START
    check_start(lost_lead, 1'b0, passed);
    finish_case("lost", passed);

    // Workaround
    // The AXI reset cleared the descriptor, so a bare repeat of START gets
    // SLVERR, and software writes the descriptor again before it.
    begin
      logic [31:0] status;
      logic [31:0] keys;
      axi_read(ADDR_STATUS, status);
      if (status[BUSY] === 1'b1) begin
        passed = $sformatf("BUSY reads 1 after the AXI reset, so START is not repeated (STATUS %h)", status);
      end else begin
        axi_read(ADDR_NUM_KEYS, keys);
        if (keys !== 32'd0)
          note($sformatf("NUM_KEYS reads %h after the AXI reset", keys));
        write_expect(ADDR_CTRL, CTRL_START, SLVERR);
        configure_job();
        write_expect(ADDR_CTRL, CTRL_START, OKAY);
        axi_read(ADDR_STATUS, status);
        if (status[BUSY] !== 1'b1)
          note($sformatf("repeated START answered OKAY, but STATUS reads %h", status));
        passed = $sformatf("BUSY read 0, START alone got SLVERR, and the descriptor and START again gave STATUS %h",
                           status);
      end
      finish_case("workaround", passed);
    end

    // Control, a START ahead of the reset's edge
    // The core reset abandons the job of the workaround.
    core_reset();
    check_start(control_lead, 1'b1, passed);
    finish_case("control", passed);

    // Lost W1C of DONE
    // The AXI reset itself never clears DONE, so DONE reads 1 unless the
    // core took the clear.
    check_done_clear(done_lead, 1'b0, passed);
    finish_case("done_lost", passed);

    // Control, a W1C of DONE ahead of the reset's edge
    check_done_clear(done_control_lead, 1'b1, passed);
    finish_case("done_control", passed);

    if (failures != 0) begin
      $display("FAIL erratum v1: %0d of 5 cases failed:%s", failures, failed_cases);
      $fatal(1, "erratum v1 failed");
    end
    $display("PASS erratum v1: lost, workaround, control, done_lost and done_control as the interface documents");
    $finish;
  end

endmodule
