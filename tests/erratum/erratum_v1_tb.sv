// Directed run of errata V1 and V2: START, W1C of DONE and a read around the edge at which the AXI reset takes effect
`timescale 1ns/1ps

module erratum_v1_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_NUM_KEYS   = 12'h00C;
  localparam logic [11:0] ADDR_NUM_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_PASSES     = 12'h024;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] DONE_CLEAR = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int POWER_ON_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int AXI_LIMIT = 32;
  localparam int CORE_READY_LIMIT = 64;
  localparam int JOB_LIMIT = 20000;

  // Outcomes of a write
  localparam int TAKEN = 0;
  localparam int LOST = 1;
  localparam int REFUSED = 2;
  localparam int UNANSWERED = 3;
  localparam int ABANDONED = 4;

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
    #2ms;
    $display("FAIL erratum v1: time limit at axi_clk edge %0d", axi_edge);
    $fatal(1, "erratum v1 failed");
  end

  // Case results
  string problem;
  int    cases = 0;
  int    failures = 0;
  string failed_cases = "";

  task automatic note(input string message);
    if (problem == "")
      problem = message;
  endtask

  task automatic finish_case(input string name, input string passed);
    cases++;
    if (problem == "") begin
      $display("PASS erratum v1 %s: %s", name, passed);
    end else begin
      $display("FAIL erratum v1 %s: %s", name, problem);
      failures++;
      failed_cases = {failed_cases, " ", name};
    end
    problem = "";
  endtask

  // Load port
  // ld_ready may be high only while a job that the case expects is open.
  bit job_open = 1'b0;
  bit load_checked = 1'b0;

  always @(negedge clk)
    if (load_checked && ld_ready === 1'b1 && !job_open)
      note($sformatf("ld_ready is high at axi_clk edge %0d with no job started", axi_edge));

  // AXI master
  // Inputs change at the falling edge of clk that follows a rising edge of
  // axi_clk. Address and data are X while their valid is low. The edge at
  // which the last channel of a request was taken is kept for the cases.
  int write_taken_edge = 0;
  int read_taken_edge = 0;

  task automatic axi_tick();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // The write returns its response and the edge at which bvalid rose, or 0
  // when no response came. With take_response low, bready stays low, and
  // only an AXI reset can drop the response.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit take_response,
                           output logic [1:0] response, output int done_edge);
    bit address_fire;
    bit data_fire;
    response = 'x;
    done_edge = 0;
    write_taken_edge = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = take_response;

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
      if (address_fire || data_fire)
        write_taken_edge = axi_edge;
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
    if (take_response) begin
      axi_tick();
      s_axi_bready = 1'b0;
    end
  endtask

  // The read returns its data and the edge at which rvalid rose, or 0 when no
  // response came.
  task automatic axi_read_attempt(input logic [11:0] address, output logic [31:0] value,
                                  output logic [1:0] response, output int done_edge);
    bit address_fire;
    value = 'x;
    response = 'x;
    done_edge = 0;
    read_taken_edge = 0;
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
        read_taken_edge = axi_edge;
      end
    end

    for (int step = 0; s_axi_rvalid !== 1'b1; step++) begin
      if (step == AXI_LIMIT) begin
        s_axi_rready = 1'b0;
        return;
      end
      axi_tick();
    end
    done_edge = axi_edge;
    value = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    int         done_edge;
    axi_read_attempt(address, value, response, done_edge);
    if (done_edge == 0)
      note($sformatf("no read response from %h", address));
    else if (response !== OKAY || $isunknown(value))
      note($sformatf("read of %h answered %b with %h", address, response, value));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    int         done_edge;
    axi_write(address, data, 1'b1, response, done_edge);
    if (done_edge == 0 || response !== expected)
      note($sformatf("write of %h to %h answered %b where %b was due", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string moment);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      note($sformatf("read of %h gave %h %s, where %h was due", address, value, moment, expected));
  endtask

  // Job set-up
  // One key and one block is the smallest descriptor that a START accepts.
  task automatic configure_job();
    write_expect(ADDR_NUM_KEYS, 32'd1, OKAY);
    write_expect(ADDR_NUM_BLOCKS, 32'd1, OKAY);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int step = 0; step < CORE_READY_LIMIT; step++) begin
      axi_read(ADDR_STATUS, status);
      if (status[2] === 1'b0)
        return;
    end
    note($sformatf("CORE_RESET still reads 1 after %0d reads of STATUS", CORE_READY_LIMIT));
  endtask

  // Smallest job
  // One key and one block load 4 key beats and 128 rows of 5 beats in a
  // single pass, which stores 128 beats for each key slot. Every load beat is
  // zero (+0 in E4M3 and FP32, scale exponents 0), so every result is +0.
  // The counts of load and store beats show that the job runs on that
  // descriptor.
  localparam int LOAD_BEATS = 4 + 128 * 5;

  int keys_per_pass = 0;

  task automatic feed_job(output int cycles);
    int  store_beats = 128 * keys_per_pass;
    int  loaded = 0;
    int  stored = 0;
    bit  load_fire;
    bit  store_fire;
    cycles = 0;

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
    read_expect(ADDR_STATUS, DONE, "4 axi_clk cycles after the job's last store beat");
    read_expect(ADDR_PASSES, 32'd1, "after the job");
    job_open = 1'b0;
  endtask

  // Write around an AXI reset
  // The write is done at the edge after the one that takes the AW and W
  // pair, and the reset takes effect at the second axi_clk edge after the
  // pin falls (E0). Lead is the number of axi_clk cycles from the edge at
  // which the write is done to E0, so a lead of 0 drops the pin in the cycle
  // in which AW and W are offered, and a lead of -1 has the write complete at
  // E1, the first edge at which the reset is in effect. A lead of -2 offers
  // the write in the cycle from E0 to E1, where revisions 0 and 1 take it at
  // E1 and never answer, and revision 2 holds it off until after the reset.
  // A lead of -3 offers the write while the port is held in reset, and the
  // port takes it after the reset. With core_delay at 0 or more, rst_n falls
  // that many clk cycles after axi_rst_n. The task returns in the first
  // cycle after the AXI reset ends.
  task automatic drop_axi_reset(input int lead, output int fall_edge, output int rise_edge);
    repeat (lead > 0 ? lead : 0) axi_tick();
    axi_rst_n = 1'b0;
    fall_edge = axi_edge;
    repeat (AXI_RESET_CYCLES) axi_tick();
    axi_rst_n = 1'b1;
    rise_edge = axi_edge;
  endtask

  task automatic write_at_axi_reset(input int lead, input logic [11:0] address, input logic [31:0] data,
                                    input bit take_response, input int core_delay,
                                    output logic [1:0] response, output int done_edge, output int effect_edge);
    int fall_edge;
    int rise_edge;
    fork
      drop_axi_reset(lead, fall_edge, rise_edge);
      begin
        repeat (lead < 0 ? -lead : 0) axi_tick();
        axi_write(address, data, take_response, response, done_edge);
      end
      if (core_delay >= 0) begin
        repeat (lead > 0 ? lead : 0) axi_tick();
        repeat (core_delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    s_axi_bready = 1'b0;
    effect_edge = fall_edge + 2;
    while (axi_edge < rise_edge + 2)
      axi_tick();
  endtask

  // A read offered in the cycle in which a write of the same lead would be
  task automatic read_at_axi_reset(input int lead, input logic [11:0] address, output logic [31:0] value,
                                   output logic [1:0] response, output int done_edge, output int effect_edge);
    int fall_edge;
    int rise_edge;
    fork
      drop_axi_reset(lead, fall_edge, rise_edge);
      begin
        repeat (lead < 0 ? -lead : 0) axi_tick();
        axi_read_attempt(address, value, response, done_edge);
      end
    join
    effect_edge = fall_edge + 2;
    while (axi_edge < rise_edge + 2)
      axi_tick();
  endtask

  // The readies rise in the second cycle after the AXI reset ends, so a
  // request held through the reset is taken on the fourth edge after the
  // pin rises.
  function automatic int held_take_edge(input int effect_edge);
    return effect_edge - 2 + AXI_RESET_CYCLES + 4;
  endfunction

  // Rule
  // Revisions 0 and 1 lose a START or W1C of DONE done at E0 (erratum V1).
  // Revision 2 takes it, and the START runs on the descriptor as it stood at
  // the answer.
  int revision = 0;
  int rule = 0;

  function automatic int edge_outcome();
    return rule >= 2 ? TAKEN : LOST;
  endfunction

  // A request offered in the cycle from E0 to E1 is taken at E1 and never
  // answered in revisions 0 and 1. Revision 2 takes it after the reset, as
  // held, when the registers hold their reset values.
  function automatic int offered_outcome(input int held);
    return rule >= 2 ? held : UNANSWERED;
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      TAKEN:      return "taken";
      LOST:       return "lost";
      REFUSED:    return "refused";
      UNANSWERED: return "without effect";
      default:    return "abandoned";
    endcase
  endfunction

  // DONE as the cases leave it
  logic [31:0] done_state = 32'h0;

  // One START around an AXI reset, descriptor written first. The expected
  // outcome decides the answer, BUSY after the reset and whether the job
  // then runs. A START taken runs its job to the end, which leaves DONE set,
  // and one abandoned by a core reset leaves STATUS at 0.
  task automatic check_start(input string name, input int lead, input int core_delay, input int expected);
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    int          taken_edge;
    int          planned;
    logic [31:0] status;
    int          cycles = 0;
    string       seen;

    configure_job();
    job_open = expected == TAKEN;
    write_at_axi_reset(lead, ADDR_CTRL, CTRL_START, 1'b1, core_delay, response, done_edge, effect_edge);
    taken_edge = write_taken_edge;
    planned = effect_edge - lead;

    if (expected == UNANSWERED) begin
      if (done_edge != 0)
        note($sformatf("START answered %b at edge %0d, after the AXI reset took effect at edge %0d",
                       response, done_edge, effect_edge));
      else if (taken_edge != planned - 1)
        note($sformatf("START was taken at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                       taken_edge, planned - 1, effect_edge));
    end else if (done_edge == 0) begin
      note($sformatf("START got no write response (AXI reset took effect at edge %0d)", effect_edge));
    end else if (lead >= -1 && done_edge != planned) begin
      note($sformatf("START was done at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                     done_edge, planned, effect_edge));
    end else if (lead <= -2 && (taken_edge != held_take_edge(effect_edge) || done_edge != taken_edge + 1)) begin
      note($sformatf("START held through the AXI reset was taken at edge %0d and done at edge %0d, where edges %0d and %0d were due (AXI reset at edge %0d)",
                     taken_edge, done_edge, held_take_edge(effect_edge), held_take_edge(effect_edge) + 1, effect_edge));
    end else if (response !== (expected == REFUSED ? SLVERR : OKAY)) begin
      note($sformatf("START done at edge %0d answered %b", done_edge, response));
    end

    if (core_delay >= 0)
      wait_core_ready();
    read_expect(ADDR_NUM_KEYS, 32'h0, "after the AXI reset");
    axi_read(ADDR_STATUS, status);
    if (expected == TAKEN) begin
      if (status !== BUSY)
        note($sformatf("STATUS reads %h after a START that the rule takes", status));
      else
        feed_job(cycles);
      done_state = DONE;
    end else begin
      if (expected == ABANDONED)
        done_state = 32'h0;
      if (status !== done_state)
        note($sformatf("STATUS reads %h after a START that the rule leaves without effect, where %h was due",
                       status, done_state));
    end

    if (done_edge == 0 && taken_edge != 0)
      seen = $sformatf("taken at edge %0d got no response", taken_edge);
    else if (done_edge == 0)
      seen = "got no response";
    else
      seen = $sformatf("done at edge %0d answered %s", done_edge, response === OKAY ? "OKAY" : "SLVERR");
    seen = $sformatf("START %s with the AXI reset taking effect at edge %0d and was %s (STATUS %h)",
                     seen, effect_edge, outcome_name(expected), status);
    if (cycles != 0)
      seen = $sformatf("%s, and its job ran in %0d clk cycles", seen, cycles);
    finish_case(name, seen);
  endtask

  // One W1C of DONE around an AXI reset, with DONE set before it
  task automatic check_done_clear(input string name, input int lead, input bit take_response, input int expected);
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    int          taken_edge;
    int          planned;
    logic [31:0] status;
    string       seen;

    if (done_state !== DONE)
      note("DONE was not set before the W1C");
    write_at_axi_reset(lead, ADDR_STATUS, DONE_CLEAR, take_response, -1, response, done_edge, effect_edge);
    taken_edge = write_taken_edge;
    planned = effect_edge - lead;

    if (expected == UNANSWERED) begin
      if (done_edge != 0)
        note($sformatf("W1C answered %b at edge %0d, after the AXI reset took effect at edge %0d",
                       response, done_edge, effect_edge));
      else if (taken_edge != planned - 1)
        note($sformatf("W1C was taken at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                       taken_edge, planned - 1, effect_edge));
    end else if (done_edge == 0) begin
      note($sformatf("W1C got no write response (AXI reset took effect at edge %0d)", effect_edge));
    end else if (lead >= -1 && done_edge != planned) begin
      note($sformatf("W1C was done at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                     done_edge, planned, effect_edge));
    end else if (lead <= -2 && (taken_edge != held_take_edge(effect_edge) || done_edge != taken_edge + 1)) begin
      note($sformatf("W1C held through the AXI reset was taken at edge %0d and done at edge %0d, where edges %0d and %0d were due (AXI reset at edge %0d)",
                     taken_edge, done_edge, held_take_edge(effect_edge), held_take_edge(effect_edge) + 1, effect_edge));
    end else if (response !== OKAY) begin
      note($sformatf("W1C done at edge %0d answered %b", done_edge, response));
    end

    if (expected == TAKEN)
      done_state = 32'h0;
    axi_read(ADDR_STATUS, status);
    if (status !== done_state)
      note($sformatf("STATUS reads %h after the AXI reset, where %h was due", status, done_state));

    if (done_edge == 0 && taken_edge != 0)
      seen = $sformatf("taken at edge %0d got no response", taken_edge);
    else if (done_edge == 0)
      seen = "got no response";
    else
      seen = $sformatf("done at edge %0d answered %s%s", done_edge, response === OKAY ? "OKAY" : "SLVERR",
                       take_response ? "" : ", its response not taken,");
    finish_case(name, $sformatf("W1C of DONE %s with the AXI reset taking effect at edge %0d and was %s (STATUS %h)",
                                seen, effect_edge, outcome_name(expected), status));
  endtask

  // One read of NUM_KEYS around an AXI reset, descriptor written first. A
  // read held through the reset returns the reset value.
  task automatic check_read(input string name, input int lead, input int expected);
    logic [31:0] value;
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    int          taken_edge;
    int          planned;
    string       seen;

    configure_job();
    read_at_axi_reset(lead, ADDR_NUM_KEYS, value, response, done_edge, effect_edge);
    taken_edge = read_taken_edge;
    planned = effect_edge - lead;

    if (expected == UNANSWERED) begin
      if (done_edge != 0)
        note($sformatf("read answered %b with %h at edge %0d, after the AXI reset took effect at edge %0d",
                       response, value, done_edge, effect_edge));
      else if (taken_edge != planned - 1)
        note($sformatf("read was taken at edge %0d, where edge %0d was planned (AXI reset at edge %0d)",
                       taken_edge, planned - 1, effect_edge));
    end else if (done_edge == 0) begin
      note($sformatf("read got no response (AXI reset took effect at edge %0d)", effect_edge));
    end else if (lead <= -2 && (taken_edge != held_take_edge(effect_edge) || done_edge != taken_edge + 1)) begin
      note($sformatf("read held through the AXI reset was taken at edge %0d and answered at edge %0d, where edges %0d and %0d were due (AXI reset at edge %0d)",
                     taken_edge, done_edge, held_take_edge(effect_edge), held_take_edge(effect_edge) + 1, effect_edge));
    end else if (response !== OKAY || value !== 32'h0) begin
      note($sformatf("read answered %b with %h, where OKAY with the reset value 0 was due", response, value));
    end
    read_expect(ADDR_NUM_KEYS, 32'h0, "after the AXI reset");

    if (done_edge == 0)
      seen = $sformatf("taken at edge %0d got no response", taken_edge);
    else
      seen = $sformatf("taken at edge %0d answered %h at edge %0d", taken_edge, value, done_edge);
    finish_case(name, $sformatf("read of NUM_KEYS %s with the AXI reset taking effect at edge %0d and was %s",
                                seen, effect_edge, outcome_name(expected)));
  endtask

  // An AXI reset alone, up to the first cycle after it
  task automatic pulse_axi_reset();
    int rise_edge;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) axi_tick();
    axi_rst_n = 1'b1;
    rise_edge = axi_edge;
    while (axi_edge < rise_edge + 2)
      axi_tick();
  endtask

  // A job on a new descriptor, which leaves DONE set
  task automatic run_job(output int cycles);
    logic [31:0] status;
    configure_job();
    job_open = 1'b1;
    write_expect(ADDR_CTRL, CTRL_START, OKAY);
    axi_read(ADDR_STATUS, status);
    cycles = 0;
    if (status !== BUSY)
      note($sformatf("STATUS reads %h after a START that was answered OKAY", status));
    else
      feed_job(cycles);
    done_state = DONE;
  endtask

  // Descriptor written again after the reset, then START
  task automatic check_start_after(input string name);
    int cycles;
    configure_job();
    pulse_axi_reset();
    read_expect(ADDR_NUM_KEYS, 32'h0, "after the AXI reset");
    write_expect(ADDR_CTRL, CTRL_START, SLVERR);
    run_job(cycles);
    finish_case(name, $sformatf("after the AXI reset START alone got SLVERR, and the descriptor and START again ran the job in %0d clk cycles",
                                cycles));
  endtask

  // W1C of DONE in the first cycle after an AXI reset
  task automatic check_done_after(input string name);
    pulse_axi_reset();
    read_expect(ADDR_STATUS, done_state, "after the AXI reset");
    write_expect(ADDR_STATUS, DONE_CLEAR, OKAY);
    done_state = 32'h0;
    read_expect(ADDR_STATUS, 32'h0, "after the W1C");
    finish_case(name, "W1C of DONE after the AXI reset answered OKAY and cleared DONE");
  endtask

  // START at E0 during a job, which continues from its own copy
  task automatic check_start_busy(input string name);
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    logic [31:0] status;
    int          cycles = 0;
    configure_job();
    job_open = 1'b1;
    write_expect(ADDR_CTRL, CTRL_START, OKAY);
    configure_job();
    write_at_axi_reset(0, ADDR_CTRL, CTRL_START, 1'b1, -1, response, done_edge, effect_edge);
    if (done_edge != effect_edge || response !== SLVERR)
      note($sformatf("START at edge %0d while BUSY answered %b (AXI reset at edge %0d)", done_edge, response, effect_edge));
    axi_read(ADDR_STATUS, status);
    if (status !== BUSY)
      note($sformatf("STATUS reads %h after the AXI reset, with the job running", status));
    else
      feed_job(cycles);
    done_state = DONE;
    finish_case(name, $sformatf("START done at edge %0d while BUSY answered SLVERR, and the job ran on in %0d clk cycles",
                                done_edge, cycles));
  endtask

  // START at E0 while CORE_RESET reads 1
  task automatic check_start_in_core_reset(input string name);
    logic [1:0]  response;
    int          done_edge;
    int          effect_edge;
    logic [31:0] status;
    rst_n = 1'b0;
    for (int step = 0; step < CORE_READY_LIMIT; step++) begin
      axi_read(ADDR_STATUS, status);
      if (status[2] === 1'b1)
        break;
    end
    if (status !== CORE_RESET)
      note($sformatf("STATUS reads %h with rst_n low", status));
    configure_job();
    write_at_axi_reset(0, ADDR_CTRL, CTRL_START, 1'b1, -1, response, done_edge, effect_edge);
    if (done_edge != effect_edge || response !== SLVERR)
      note($sformatf("START at edge %0d with CORE_RESET at 1 answered %b (AXI reset at edge %0d)",
                     done_edge, response, effect_edge));
    rst_n = 1'b1;
    wait_core_ready();
    done_state = 32'h0;
    read_expect(ADDR_STATUS, 32'h0, "after the core reset");
    read_expect(ADDR_NUM_KEYS, 32'h0, "after the AXI reset");
    finish_case(name, $sformatf("START done at edge %0d with CORE_RESET at 1 answered SLVERR and had no effect", done_edge));
  endtask

  // Run
  // The plusargs move the START or the W1C that is done at E0 ahead by that
  // many edges, which the self-tests use, and +rule=N judges by revision N
  // whatever ID reads.
  int start_lead;
  int done_lead;

  initial begin
    logic [31:0] id;
    int          cycles;
    if (!$value$plusargs("start_lead=%d", start_lead))
      start_lead = 0;
    if (!$value$plusargs("done_lead=%d", done_lead))
      done_lead = 0;
    problem = "";

    // Power-on reset of both domains
    repeat (POWER_ON_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) axi_tick();
    wait_core_ready();
    axi_read(ADDR_ID, id);
    keys_per_pass = id[3:0];
    revision = id[7:4];
    if (!$value$plusargs("rule=%d", rule))
      rule = revision;
    if (id[31:8] !== 24'hABE001 || keys_per_pass == 0 || revision > 2)
      note($sformatf("ID reads %h", id));
    if (problem != "") begin
      $display("FAIL erratum v1: %s after the power-on reset", problem);
      $fatal(1, "erratum v1 failed");
    end
    $display("ID %h: KEYS_PER_PASS %0d, REVISION %0d, judged by the rule of revision %0d", id, keys_per_pass, revision, rule);
    load_checked = 1'b1;

    // START ahead of E0, W1C of DONE at E1 and E0, START at E0, W1C ahead
    // of E0. A START lost at E0 leaves DONE as the W1C before it left it.
    check_start("start_early", 1, -1, TAKEN);
    check_done_clear("done_late", -1, 1'b1, UNANSWERED);
    check_done_clear("done_edge", done_lead, 1'b0, edge_outcome());
    check_start("start_edge", start_lead, -1, edge_outcome());
    check_done_clear("done_early", 1, 1'b1, TAKEN);

    // START at E1, during the reset and after it
    check_start("start_late", -1, -1, UNANSWERED);
    check_start("start_during", -3, -1, REFUSED);
    check_start_after("start_after");

    // W1C during the reset, START while BUSY, W1C after the reset
    check_done_clear("done_during", -3, 1'b1, TAKEN);
    check_start_busy("start_busy");
    check_done_after("done_after");

    // Core reset: CORE_RESET at 1, and a core reset that takes effect at
    // the answer's edge or at the clk edge after it
    check_start_in_core_reset("start_core_reset");
    check_start("start_core_edge", 0, 1, ABANDONED);
    check_start("start_core_next", 0, 2, ABANDONED);

    // START, read and W1C of DONE offered in the cycle from E0 to E1, after
    // a job that sets DONE
    run_job(cycles);
    check_start("start_offered", -2, -1, offered_outcome(REFUSED));
    check_read("read_offered", -2, offered_outcome(TAKEN));
    check_done_clear("done_offered", -2, 1'b1, offered_outcome(TAKEN));

    if (failures != 0) begin
      $display("FAIL erratum v1: %0d of %0d cases failed:%s", failures, cases, failed_cases);
      $fatal(1, "erratum v1 failed");
    end
    $display("PASS erratum v1: %0d cases as the interface gives for revision %0d", cases, rule);
    $finish;
  end

endmodule
