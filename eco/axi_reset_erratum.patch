diff -ruN a/rtl/engine/abe_engine.sv b/rtl/engine/abe_engine.sv
--- a/rtl/engine/abe_engine.sv
+++ b/rtl/engine/abe_engine.sv
@@ -239,7 +239,6 @@
   abe_job_control u_job_control (
     .clk               (clk),
     .rst               (core_rst),
-    .axi_rst           (axi_rst),
     .scan_en           (scan_en),
     .start_toggle      (start_toggle),
     .done_clear_toggle (done_clear_toggle),
diff -ruN a/rtl/engine/abe_job_control.sv b/rtl/engine/abe_job_control.sv
--- a/rtl/engine/abe_job_control.sv
+++ b/rtl/engine/abe_job_control.sv
@@ -4,7 +4,6 @@
 (
   input  logic        clk,
   input  logic        rst,
-  input  logic        axi_rst,
   input  logic        scan_en,
 
   // Register file
@@ -51,15 +50,16 @@
   logic [6:0] passes_needed;
   logic       copy_clk;
 
-  // Toggle edges. An AXI reset returns both toggles to zero, so during that
-  // reset the copies follow them and no request is taken.
+  // Toggle edges. The register file flips a toggle only for a write that it
+  // answers, and the descriptor it copies from stays until the edge after, so
+  // an edge is taken whatever the AXI reset does meanwhile.
   always_ff @(posedge clk) begin
     start_seen <= start_toggle;
     done_clear_seen <= done_clear_toggle;
   end
 
-  assign start_request = start_toggle != start_seen && !axi_rst && !core_busy;
-  assign done_clear_request = done_clear_toggle != done_clear_seen && !axi_rst;
+  assign start_request = start_toggle != start_seen && !core_busy;
+  assign done_clear_request = done_clear_toggle != done_clear_seen;
   assign passes_needed = 7'((cfg_num_keys + 7'(KP - 1)) / 7'(KP));
 
   // Descriptor copy
diff -ruN a/rtl/engine/abe_regfile.sv b/rtl/engine/abe_regfile.sv
--- a/rtl/engine/abe_regfile.sv
+++ b/rtl/engine/abe_regfile.sv
@@ -83,6 +83,18 @@
   logic w_held_next;
   logic bvalid_next;
 
+  // Port readies
+  // The readies drop with the synchronized AXI reset, a cycle before the
+  // register file sees it, so that no handshake completes at an edge at which
+  // the register file is in reset and then goes unanswered.
+  logic aw_ready;
+  logic w_ready;
+  logic ar_ready;
+
+  assign s_axi_awready = aw_ready && !axi_rst;
+  assign s_axi_wready = w_ready && !axi_rst;
+  assign s_axi_arready = ar_ready && !axi_rst;
+
   assign aw_take = s_axi_awvalid && s_axi_awready;
   assign w_take = s_axi_wvalid && s_axi_wready;
   assign write_go = aw_held && w_held;
@@ -97,15 +109,15 @@
     if (axi_rst) begin
       aw_held <= 1'b0;
       w_held <= 1'b0;
-      s_axi_awready <= 1'b0;
-      s_axi_wready <= 1'b0;
+      aw_ready <= 1'b0;
+      w_ready <= 1'b0;
       s_axi_bvalid <= 1'b0;
     end
     else begin
       aw_held <= aw_held_next;
       w_held <= w_held_next;
-      s_axi_awready <= !aw_held_next && !bvalid_next;
-      s_axi_wready <= !w_held_next && !bvalid_next;
+      aw_ready <= !aw_held_next && !bvalid_next;
+      w_ready <= !w_held_next && !bvalid_next;
       s_axi_bvalid <= bvalid_next;
     end
   end
@@ -193,13 +205,14 @@
 
   // The toggles follow the core reset, not the AXI reset, because the core
   // clears its own copies of them. An AXI reset alone would otherwise look
-  // like a START to an idle core.
+  // like a START to an idle core. A write that completes at an edge at which
+  // the AXI reset is in effect gets no response, so it must not flip them.
   always_ff @(posedge axi_clk) begin
     if (core_in_reset) begin
       start_toggle <= 1'b0;
       done_clear_toggle <= 1'b0;
     end
-    else begin
+    else if (!axi_rst) begin
       if (start_apply)
         start_toggle <= !start_toggle;
       if (done_clear_apply)
@@ -241,12 +254,12 @@
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
       ar_held <= 1'b0;
-      s_axi_arready <= 1'b0;
+      ar_ready <= 1'b0;
       s_axi_rvalid <= 1'b0;
     end
     else begin
       ar_held <= ar_held_next;
-      s_axi_arready <= !ar_held_next && !rvalid_next;
+      ar_ready <= !ar_held_next && !rvalid_next;
       s_axi_rvalid <= rvalid_next;
     end
   end
@@ -272,18 +285,19 @@
     endcase
   end
 
-  // Revision 1 bits
-  // They join the read data through an OR of their own, so that the ECO can
+  // Revision bits
+  // They join the read data through an OR of their own, so that an ECO can
   // add them beside the logic of revision 0, and the signal is kept for that.
-  // ID[7:4] reads the revision, 1, and STATUS[4:3] the saturation flags.
-  (* keep *) logic [4:3] revision_bits;
+  // ID[7:4] reads the revision, 2, and STATUS[4:3] the saturation flags.
+  (* keep *) logic [5:3] revision_bits;
 
   assign revision_bits[3] = read_addr == ADDR_STATUS && core_ds_saturated;
-  assign revision_bits[4] = (read_addr == ADDR_STATUS && core_p_saturated) || read_addr == ADDR_ID;
+  assign revision_bits[4] = read_addr == ADDR_STATUS && core_p_saturated;
+  assign revision_bits[5] = read_addr == ADDR_ID;
 
   always_ff @(posedge axi_clk) begin
     if (ar_held)
-      s_axi_rdata <= read_value | {27'd0, revision_bits, 3'd0};
+      s_axi_rdata <= read_value | {26'd0, revision_bits, 3'd0};
   end
 
   // Reads have no error case.
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,8 +4,8 @@
 ``abe_tb`` drives the engine, instantiated as ``dut``, with the reference
 model's vectors from ``tests/cases/kp<KP>/`` and compares every store beat and
 ``st_last`` with the model, in order. KP and REVISION come from the ID
-register, read in the first AXI cycle after reset, and a REVISION other than 0
-or 1 fails the run. Besides the results, every run checks the
+register, read in the first AXI cycle after reset, and a REVISION above 2
+fails the run. Besides the results, every run checks the
 ports against the Venosa-ABE interface document in every cycle: ``ld_ready``
 low outside a job and during a core reset, ``st_valid`` held with stable data
 until its beat moves and never before a pass's rows are in, no store beat past
@@ -24,8 +24,8 @@
 Saturation flags
 ----------------
 
-In revision 0 every STATUS read must show DS_SAT and P_SAT as 0. In revision 1
-every STATUS read of every run is judged against the model's
+In revision 0 every STATUS read must show DS_SAT and P_SAT as 0. In revisions 1
+and 2 every STATUS read of every run is judged against the model's
 ``<case>.flags.hex``, which gives for each flag whether the job clips it and
 the pass and row of its first clip. A read accepted before beat 0 of that row
 moves in that pass must show the flag as 0, and a read accepted 8 ``clk``
@@ -84,7 +84,8 @@
                                               then a second job from the new values
 ``+test=axi_reset``             same_sign     ``axi_rst_n`` pulsed in mid-pass, a read in the
                                               first cycle after it, DONE and ``irq`` at the
-                                              job's end
+                                              job's end, and accesses at the reset's edge
+                                              (below)
 ``+test=core_reset``            workload,     ``rst_n`` pulled during loads and stores,
                                 restart       refused CTRL and STATUS writes, START retried
                                               through the hold with a key beat waiting, then
@@ -139,3 +140,48 @@
    values. The beat 10 cycles before must give OKAY and the beat 2 cycles
    after must give SLVERR. The others may give either.
 
+Writes at the AXI reset's edge
+------------------------------
+
+The AXI reset takes effect at the second ``axi_clk`` edge after
+``axi_rst_n`` falls (E0), and the port does a write at the edge after the one
+that takes AW and W. For a write done at E0 the ``axi_reset`` run offers AW
+and W together and drops ``axi_rst_n`` in the same cycle, and for a write that
+completes at E1 it drops the pin one cycle earlier. The pin stays low for 4
+cycles. The run makes these accesses:
+
+#. The job's START, with IRQ_EN, done at E0 and with ``s_axi_bready`` high.
+   It must answer OKAY, the reads after the reset must return the reset
+   values with BUSY set and PASSES_DONE at 0, and the job must give the
+   model's results, through the AXI reset in mid-pass as well.
+#. After the job, the same descriptor and a START that completes at E1. It
+   must get no response, STATUS must read DONE with BUSY at 0, and
+   ``ld_ready`` must stay low.
+#. A W1C of DONE that completes at E1, which must get no response and leave
+   DONE set.
+#. A write of NUM_KEYS with AW and W offered in the cycle from E0 to E1. It
+   must answer OKAY and read back.
+#. A read of NUM_KEYS offered in the same cycle of the next reset, which must
+   return 0 because that reset cleared the register.
+#. A START with IRQ_EN whose AW is offered in that cycle and whose W follows
+   in the first cycle after the reset ends. It must answer SLVERR, because
+   NUM_KEYS is 0, and leave STATUS at DONE and CTRL at 0.
+#. A write of IRQ_EN to CTRL whose W is offered in that cycle and whose AW
+   follows after the reset. It must answer OKAY, and ``irq`` must rise.
+#. After IRQ_EN has been set again and ``irq`` has risen, a W1C of DONE done
+   at E0 with ``s_axi_bready`` low, so that the reset drops the response that
+   the master never took. It must answer OKAY, and STATUS must then read 0.
+
+The bench holds the valids of the transfers offered from E0 until their
+channels are taken. No channel may be taken at an edge of the reset, and each
+must be taken on the fourth edge after the pin rises, the first edge at which
+the port can take it, and answered in the next cycle. In revision 2 every run
+also checks that ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
+low at every sample from E0 through the edge at which the reset ends, the
+second after the pin rises, and that ``s_axi_bvalid`` and ``s_axi_rvalid`` are
+low from E1 to that edge.
+
+Revisions 0 and 1 can lose a START or W1C done at E0 (erratum V1), so there
+the run starts the job and clears DONE with plain writes. They also keep the
+readies high until E1 (erratum V2), so there the run leaves out the transfers offered from
+E0 and the readies are checked from E1 while the pin is low.
diff -ruN a/tb/abe_tb.sv b/tb/abe_tb.sv
--- a/tb/abe_tb.sv
+++ b/tb/abe_tb.sv
@@ -72,6 +72,12 @@
 
   localparam int NEVER = 32'h7FFF_FFFF;
 
+  // Transfers offered during the AXI reset
+  localparam int OFFER_WRITE = 0;
+  localparam int OFFER_ADDRESS = 1;
+  localparam int OFFER_DATA = 2;
+  localparam int OFFER_READ = 3;
+
   // The words of one drain request reach the top over 31 cycles. With the
   // store port always ready, its beats must leave within that time, or the
   // time the port needs for them at one beat per cycle, plus a few cycles of
@@ -314,6 +320,7 @@
   // AXI-domain model
   int axi_busy = 0;
   int axi_reset_fall = 0;
+  int axi_reset_rise = 0;
   int axi_ready_delay_max = 0;
   int read_accept_edge = 0;
   int read_accept_wait = 0;
@@ -578,19 +585,30 @@
   end
 
   // AXI monitor
+  // Revision 2 holds the readies low from E0, the second edge after
+  // axi_rst_n falls, through the edge at which the reset ends, the second
+  // after the pin rises. Revisions 0 and 1 leave them up until E1.
   always begin
+    int reset_edges;
+    bit reset_on;
+
     @(posedge axi_clk);
     @(negedge clk);
     if (checks_on) begin
       if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
         fail("an AXI ready, valid or irq is unknown");
 
-      if (!axi_rst_n && axi_cycle - axi_reset_fall >= RESET_LATENCY) begin
-        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
-          fail("the AXI port is active during its reset");
-        if (axi_cycle - axi_reset_fall > RESET_LATENCY && irq !== 1'b0)
-          fail("irq is high during the AXI reset");
-      end
+      reset_edges = axi_cycle - axi_reset_fall;
+      reset_on = !axi_rst_n || (revision >= 2 && axi_cycle - axi_reset_rise <= 2);
+      if (reset_on && reset_edges >= (revision >= 2 ? 2 : RESET_LATENCY)
+          && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
+        fail($sformatf("awready %b, wready %b, arready %b during the AXI reset, %0d edges after the pin fell",
+                       s_axi_awready, s_axi_wready, s_axi_arready, reset_edges));
+      if (reset_on && reset_edges >= RESET_LATENCY && {s_axi_bvalid, s_axi_rvalid} !== 2'b00)
+        fail($sformatf("bvalid %b, rvalid %b during the AXI reset, %0d edges after the pin fell",
+                       s_axi_bvalid, s_axi_rvalid, reset_edges));
+      if (!axi_rst_n && reset_edges > RESET_LATENCY && irq !== 1'b0)
+        fail("irq is high during the AXI reset");
 
       if (axi_busy == 0 && (s_axi_bvalid || s_axi_rvalid))
         fail("an AXI response with no request");
@@ -1109,6 +1127,11 @@
     irq_grace = RESET_LATENCY + 1;
   endtask
 
+  task automatic release_axi_reset();
+    axi_rst_n = 1'b1;
+    axi_reset_rise = axi_cycle;
+  endtask
+
   // Both resets from time zero, then ID in the first AXI cycle after them
   task automatic reset_engine();
     logic [31:0] id;
@@ -1133,11 +1156,11 @@
     axi_ticks(4);
 
     release_core_reset();
-    axi_rst_n = 1'b1;
+    release_axi_reset();
     read_value(ADDR_ID, id);
     if (read_accept_wait > 5)
       fail($sformatf("the first read after the AXI reset waited %0d cycles", read_accept_wait));
-    if (id[31:8] !== ID_CODE || id[7:4] > 1 || id[3:0] < 1 || id[3:0] > 3) begin
+    if (id[31:8] !== ID_CODE || id[7:4] > 2 || id[3:0] < 1 || id[3:0] > 3) begin
       fail($sformatf("ID reads %h", id));
       finish_run();
     end
@@ -1227,13 +1250,233 @@
     wait_job_end(100);
   endtask
 
+  // The answer of a START written around an AXI reset reaches the load
+  // checker and the flag model
+  task automatic settle_start(input bit okay);
+    start_in_flight = 1'b0;
+    start_answer_okay = okay;
+    -> start_answered;
+    if (okay) begin
+      load_allowed = 1'b1;
+      progress_cycle = cycle;
+      done_model = 1'b0;
+    end else if (ready_during_start) begin
+      fail("ld_ready rose for a START that was not answered OKAY");
+    end
+    ready_during_start = 1'b0;
+  endtask
+
+  // One write at the edge at which the AXI reset takes effect (E0), the
+  // second axi_clk edge after the pin falls. The port does a write at the
+  // edge after the one that takes AW and W together, so the pin falls as
+  // they are offered for a write done at E0, and a cycle earlier for one
+  // that completes at E1. With take_response low, bready stays low and the
+  // reset drops the response.
+  task automatic edge_write(input logic [11:0] address, input logic [31:0] data, input int offset,
+                            input bit take_response, output bit answered, output logic [1:0] response);
+    bit start = address == ADDR_CTRL && data[0];
+
+    axi_busy++;
+    if (offset > 0) begin
+      pull_axi_reset();
+      axi_tick();
+    end
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+      fail("the AXI port is not ready for a write at the reset's edge");
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = address;
+    s_axi_awprot = 3'b000;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = take_response;
+    if (offset == 0)
+      pull_axi_reset();
+    if (start) begin
+      start_in_flight = 1'b1;
+      flag_start_pending = 1'b1;
+    end
+
+    axi_tick();
+    s_axi_awvalid = 1'b0;
+    s_axi_awaddr = 12'(next_random(axi_random_state));
+    s_axi_wvalid = 1'b0;
+    s_axi_wdata = next_random(axi_random_state);
+    s_axi_wstrb = 4'(next_random(axi_random_state));
+    axi_tick();
+    answered = s_axi_bvalid === 1'b1;
+    response = s_axi_bresp;
+    if (answered && $isunknown(response))
+      fail("bresp is unknown");
+
+    if (start)
+      settle_start(answered && response === OKAY);
+    else if (address == ADDR_STATUS && data[1] && answered && response === OKAY)
+      done_model = 1'b0;
+
+    while (axi_cycle < axi_reset_fall + 4)
+      axi_tick();
+    s_axi_bready = 1'b0;
+    release_axi_reset();
+    axi_busy--;
+  endtask
+
+  // A channel held through the AXI reset must wait for the readies, which
+  // rise in the second cycle after the reset ends
+  task automatic check_held_channel(input string channel, input int take_edge);
+    int after_rise = take_edge - axi_reset_rise;
+    if (after_rise <= 2)
+      fail($sformatf("%s offered from E0 was taken at edge E0+%0d, during the AXI reset", channel, take_edge - axi_reset_fall - 2));
+    else if (after_rise != 4)
+      fail($sformatf("%s offered from E0 was taken %0d edges after axi_rst_n rose, 4 expected", channel, after_rise));
+  endtask
+
+  // One transfer offered in the cycle from E0 to E1, with the pin low for 4
+  // cycles. OFFER_ADDRESS and OFFER_DATA offer the other half of the write in
+  // the first cycle after the reset ends. Every valid is held until its
+  // channel is taken, and each channel must be taken on the fourth edge after
+  // the pin rises and answered one cycle later. For a read, data is the value
+  // that it must return.
+  task automatic offer_in_reset(input int offer, input logic [11:0] address, input logic [31:0] data,
+                                input logic [1:0] expected);
+    bit read = offer == OFFER_READ;
+    bit start = !read && address == ADDR_CTRL && data[0];
+    string kind = read ? "read" : "write";
+    bit ended;
+    bit address_fire;
+    bit data_fire;
+    bit address_done = 1'b0;
+    bit data_done = read;
+    int address_edge = 0;
+    int data_edge = 0;
+    bit answered = 1'b0;
+    logic [1:0] response;
+    logic [31:0] read_data;
+
+    axi_busy++;
+    pull_axi_reset();
+    axi_ticks(2);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    if (start) begin
+      start_in_flight = 1'b1;
+      flag_start_pending = 1'b1;
+    end
+
+    for (int step = 0; !(address_done && data_done); step++) begin
+      if (step == 16) begin
+        fail($sformatf("%s of %h offered from E0 not taken (address %b, data %b)", kind, address, address_done, data_done));
+        break;
+      end
+      if (axi_cycle == axi_reset_fall + 4)
+        release_axi_reset();
+      ended = axi_rst_n && axi_cycle >= axi_reset_rise + 2;
+      if (read) begin
+        s_axi_arvalid = !address_done;
+        s_axi_araddr = address;
+        s_axi_arprot = 3'b000;
+        address_fire = s_axi_arvalid && s_axi_arready;
+      end else begin
+        s_axi_awvalid = !address_done && (offer != OFFER_DATA || ended);
+        s_axi_awaddr = address;
+        s_axi_awprot = 3'b000;
+        s_axi_wvalid = !data_done && (offer != OFFER_ADDRESS || ended);
+        s_axi_wdata = data;
+        s_axi_wstrb = 4'hF;
+        address_fire = s_axi_awvalid && s_axi_awready;
+      end
+      data_fire = s_axi_wvalid && s_axi_wready;
+      if (s_axi_bvalid || s_axi_rvalid)
+        fail($sformatf("a response before the %s offered from E0 was taken", kind));
+      axi_tick();
+      if (address_fire) begin
+        address_done = 1'b1;
+        address_edge = axi_cycle;
+      end
+      if (data_fire) begin
+        data_done = 1'b1;
+        data_edge = axi_cycle;
+      end
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_awaddr = 12'(next_random(axi_random_state));
+    s_axi_araddr = 12'(next_random(axi_random_state));
+    s_axi_wdata = next_random(axi_random_state);
+
+    // Response, one cycle after the transfer is taken
+    if (address_done && data_done) begin
+      axi_tick();
+      answered = read ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1;
+      response = read ? s_axi_rresp : s_axi_bresp;
+      read_data = s_axi_rdata;
+      if (!answered)
+        fail($sformatf("no response one cycle after the %s of %h offered from E0 was taken", kind, address));
+      else if (response !== expected)
+        fail($sformatf("%s of %h offered from E0 answered %b, expected %b", kind, address, response, expected));
+      else if (read && read_data !== data)
+        fail($sformatf("read of %h offered from E0 gave %h, expected %h", address, read_data, data));
+      axi_tick();
+      if (s_axi_bvalid || s_axi_rvalid)
+        fail($sformatf("the response of the %s offered from E0 stayed high after it was taken", kind));
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+
+    // A channel taken during the reset leaves the loop early, and the pin
+    // must still rise on time.
+    while (axi_cycle < axi_reset_fall + 4)
+      axi_tick();
+    if (!axi_rst_n)
+      release_axi_reset();
+    if (address_done)
+      check_held_channel(read ? "AR" : "AW", address_edge);
+    if (data_done && !read)
+      check_held_channel("W", data_edge);
+
+    if (start)
+      settle_start(answered && response === OKAY);
+    if (!read && answered && response === OKAY) begin
+      if (address == ADDR_CTRL) begin
+        irq_enable_model = data[1];
+        irq_grace = 2;
+      end else if (address == ADDR_STATUS && data[1]) begin
+        done_model = 1'b0;
+        irq_grace = 2;
+      end
+    end
+    axi_busy--;
+  endtask
+
+  // An AXI reset in mid-pass, and writes at the reset's edge
+  // In revision 2 the job's START is done at E0, and the job must run on the
+  // descriptor that it was answered on, although the reset clears the
+  // registers at E1. After the job a START and a W1C of DONE that complete at
+  // E1 must get no response and change nothing, and a W1C of DONE done at E0
+  // must clear DONE, with its response never taken. Revisions 0 and 1 can
+  // lose a write done at E0 (erratum V1), so there the START and the last
+  // W1C are plain writes. Before that last W1C, revision 2 must hold off AW,
+  // W and AR offered in the cycle from E0 to E1 until after the reset.
   task automatic test_axi_reset();
     logic [31:0] value;
     int loaded;
+    bit answered;
+    logic [1:0] response;
 
     load_case("same_sign");
     program_job(case_config);
-    start_job(1'b1);
+    if (revision >= 2) begin
+      store_allowed = 1'b1;
+      edge_write(ADDR_CTRL, CTRL_START | CTRL_IRQ_EN, 0, 1'b1, answered, response);
+      if (!answered || response !== OKAY)
+        fail($sformatf("START done at the AXI reset's edge got %s", answered ? $sformatf("%b", response) : "no response"));
+      check_reset_values(STATUS_BUSY);
+      read_expect(ADDR_PASSES_DONE, 32'h0);
+    end else begin
+      $display("REVISION %0d: writes done at the AXI reset's edge not checked", revision);
+      start_job(1'b1);
+    end
     while (load_index < key_beat_count + pass_beat_count / 2)
       axi_tick();
 
@@ -1244,18 +1487,53 @@
       fail("no load beat was taken during the AXI reset");
 
     // First AXI cycle after the reset
-    axi_rst_n = 1'b1;
+    release_axi_reset();
     read_expect(ADDR_NUM_KEYS, 32'h0);
     if (read_accept_wait > 5)
       fail($sformatf("the first read after the AXI reset waited %0d cycles", read_accept_wait));
     check_reset_values(STATUS_BUSY);
     read_value(ADDR_PASSES_DONE, value);
     check_passes_done(value, read_accept_edge);
-
     wait_job_end(100);
+
+    // Writes that complete at E1
+    program_job(case_config);
+    edge_write(ADDR_CTRL, CTRL_START, 1, 1'b1, answered, response);
+    if (answered)
+      fail($sformatf("START completed one edge after the AXI reset's edge answered %b", response));
+    check_reset_values(STATUS_DONE);
+    edge_write(ADDR_STATUS, STATUS_DONE, 1, 1'b0, answered, response);
+    if (answered)
+      fail($sformatf("W1C of DONE completed one edge after the AXI reset's edge answered %b", response));
+    read_expect(ADDR_STATUS, STATUS_DONE);
+
+    // Transfers offered from E0
+    // Each reset clears the registers again, so the read returns 0 after the
+    // write of NUM_KEYS, and the START is refused for its NUM_KEYS of 0.
+    if (revision >= 2) begin
+      offer_in_reset(OFFER_WRITE, ADDR_NUM_KEYS, 32'h0000_0015, OKAY);
+      read_expect(ADDR_NUM_KEYS, 32'h0000_0015);
+      offer_in_reset(OFFER_READ, ADDR_NUM_KEYS, 32'h0, OKAY);
+      offer_in_reset(OFFER_ADDRESS, ADDR_CTRL, CTRL_START | CTRL_IRQ_EN, SLVERR);
+      read_expect(ADDR_STATUS, STATUS_DONE);
+      read_expect(ADDR_CTRL, 32'h0);
+      offer_in_reset(OFFER_DATA, ADDR_CTRL, CTRL_IRQ_EN, OKAY);
+      read_expect(ADDR_CTRL, CTRL_IRQ_EN);
+      axi_ticks(4);
+    end else begin
+      $display("REVISION %0d: transfers offered from the AXI reset's edge not checked", revision);
+    end
+
+    // irq, then W1C of DONE
     write_expect(ADDR_CTRL, CTRL_IRQ_EN, 4'hF, OKAY);
     axi_ticks(8);
-    write_expect(ADDR_STATUS, STATUS_DONE, 4'hF, OKAY);
+    if (revision >= 2) begin
+      edge_write(ADDR_STATUS, STATUS_DONE, 0, 1'b0, answered, response);
+      if (!answered || response !== OKAY)
+        fail($sformatf("W1C of DONE done at the AXI reset's edge got %s", answered ? $sformatf("%b", response) : "no response"));
+    end else begin
+      write_expect(ADDR_STATUS, STATUS_DONE, 4'hF, OKAY);
+    end
     read_expect(ADDR_STATUS, 32'h0);
     axi_ticks(8);
   endtask
@@ -1571,7 +1849,7 @@
   task automatic pulse_axi_reset();
     pull_axi_reset();
     axi_ticks(4);
-    axi_rst_n = 1'b1;
+    release_axi_reset();
   endtask
 
   // Reads STATUS back to back from before beat 0 of the first clipping row to
