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
