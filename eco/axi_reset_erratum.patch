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
@@ -193,13 +193,14 @@
 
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
@@ -272,18 +273,19 @@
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
+                                              job's end, and writes at the reset's edge
+                                              (below)
 ``+test=core_reset``            workload,     ``rst_n`` pulled during loads and stores,
                                 restart       refused CTRL and STATUS writes, START retried
                                               through the hold with a key beat waiting, then
@@ -139,3 +140,28 @@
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
+cycles. The run makes these writes:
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
+#. After IRQ_EN has been set again and ``irq`` has risen, a W1C of DONE done
+   at E0 with ``s_axi_bready`` low, so that the reset drops the response that
+   the master never took. It must answer OKAY, and STATUS must then read 0.
+
+Revisions 0 and 1 can lose a START or W1C done at E0 (erratum V1), so there
+the run starts the job and clears DONE with plain writes.
diff -ruN a/tb/abe_tb.sv b/tb/abe_tb.sv
--- a/tb/abe_tb.sv
+++ b/tb/abe_tb.sv
@@ -1137,7 +1137,7 @@
     read_value(ADDR_ID, id);
     if (read_accept_wait > 5)
       fail($sformatf("the first read after the AXI reset waited %0d cycles", read_accept_wait));
-    if (id[31:8] !== ID_CODE || id[7:4] > 1 || id[3:0] < 1 || id[3:0] > 3) begin
+    if (id[31:8] !== ID_CODE || id[7:4] > 2 || id[3:0] < 1 || id[3:0] > 3) begin
       fail($sformatf("ID reads %h", id));
       finish_run();
     end
@@ -1227,13 +1227,99 @@
     wait_job_end(100);
   endtask
 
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
+    if (start) begin
+      start_in_flight = 1'b0;
+      start_answer_okay = answered && response === OKAY;
+      -> start_answered;
+      if (start_answer_okay) begin
+        load_allowed = 1'b1;
+        progress_cycle = cycle;
+        done_model = 1'b0;
+      end else if (ready_during_start) begin
+        fail("ld_ready rose for a START that was not answered OKAY");
+      end
+      ready_during_start = 1'b0;
+    end else if (address == ADDR_STATUS && data[1] && answered && response === OKAY) begin
+      done_model = 1'b0;
+    end
+
+    while (axi_cycle < axi_reset_fall + 4)
+      axi_tick();
+    s_axi_bready = 1'b0;
+    axi_rst_n = 1'b1;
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
+  // W1C are plain writes.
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
 
@@ -1251,11 +1337,29 @@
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
