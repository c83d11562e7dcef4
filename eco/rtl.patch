diff -ru a/rtl/ddnp_apb_regs.sv b/rtl/ddnp_apb_regs.sv
--- a/rtl/ddnp_apb_regs.sv
+++ b/rtl/ddnp_apb_regs.sv
@@ -71,6 +71,7 @@
   logic         mem_finish;
   logic         mem_fail;
   logic         response_load;
+  logic         command_reset;
   logic [3:0]   data_write;
   logic [3:0]   data_gclk;
 
@@ -113,10 +114,14 @@
       ctrl_q <= {apb_pwdata[12:8], apb_pwdata[5:4], apb_pwdata[2:0]};
   end
 
+  // An APB reset clears the memory command and data one cycle after it drops their request. The core sees the
+  // request fall within one pclk cycle, so it never takes a word that is changing.
+  assign command_reset = apb_rst && !mem_request;
+
   // mem_cmd
   ddnp_clock_gate u_cmd_gate (
     .clk(pclk),
-    .enable(cmd_write || apb_rst),
+    .enable(cmd_write || command_reset),
     .scan_en(scan_en),
     .gated_clk(cmd_gclk)
   );
@@ -139,7 +144,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_data
     ddnp_clock_gate u_data_gate (
       .clk(pclk),
-      .enable(data_write[i] || response_load || apb_rst),
+      .enable(data_write[i] || response_load || command_reset),
       .scan_en(scan_en),
       .gated_clk(data_gclk[i])
     );
@@ -263,18 +268,27 @@
   assign apb_prdata = prdata_q;
 
   // Wait bound of a memory access. A write can also wait for the end of a refresh of its context, up to
-  // 3,500 clk cycles or 659 pclk cycles more, and the APB side cannot tell that wait from others.
-  logic [9:0] wait_cycles;
+  // 3,500 clk cycles or 659 pclk cycles more, and the APB side cannot tell that wait from others. The first
+  // access after an APB reset can wait as long again for a write that the core took before the reset.
+  logic [10:0] wait_cycles;
+  logic        after_reset;
 
   always_ff @(posedge pclk) begin
     if (!mem_active)
       wait_cycles <= '0;
-    else if (wait_cycles != 10'd1023)
-      wait_cycles <= wait_cycles + 10'd1;
+    else if (wait_cycles != 11'd2047)
+      wait_cycles <= wait_cycles + 11'd1;
+  end
+
+  always_ff @(posedge pclk) begin
+    if (apb_rst)
+      after_reset <= 1'b1;
+    else if (mem_finish)
+      after_reset <= 1'b0;
   end
 
   assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
-    wait_cycles <= (mem_write ? 10'd699 : 10'd40))
+    !mem_active || wait_cycles <= (mem_write ? 11'd699 : 11'd40) + (after_reset ? 11'd659 : 11'd0))
     else $error("memory access waited longer than its bound");
 
   // crossing data held while its request is up
diff -ru a/rtl/ddnp_core_ctrl.sv b/rtl/ddnp_core_ctrl.sv
--- a/rtl/ddnp_core_ctrl.sv
+++ b/rtl/ddnp_core_ctrl.sv
@@ -77,6 +77,7 @@
   logic         mem_pending;
   logic         mem_complete;
   logic         mem_take;
+  logic         mem_owned;
   logic         stale;
   logic [1:0]   reset_tail;
   logic         reset_window;
@@ -161,7 +162,19 @@
 
   assign mem_take = mem_pending && !waiting_grant && !reading && !stale && !reset_window;
   assign grant = apb_st_grant || apb_pa_grant;
-  assign mem_complete = (mem_pending && stale) || (waiting_grant && grant && cmd_write) || reading;
+
+  // An APB reset drops the request of a command already taken, which still completes. Its completion must not
+  // answer a request sent after that reset, so it acknowledges only while the request that it took is up.
+  always_ff @(posedge clk) begin
+    if (core_rst)
+      mem_owned <= 1'b0;
+    else if (mem_take)
+      mem_owned <= 1'b1;
+    else if (!mem_request_sync)
+      mem_owned <= 1'b0;
+  end
+
+  assign mem_complete = (mem_pending && stale) || (mem_owned && ((waiting_grant && grant && cmd_write) || reading));
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
diff -ru a/rtl/ddnp_handshake_sink.sv b/rtl/ddnp_handshake_sink.sv
--- a/rtl/ddnp_handshake_sink.sv
+++ b/rtl/ddnp_handshake_sink.sv
@@ -16,12 +16,10 @@
 
   assign pending = request_sync && !acknowledge;
 
-  // acknowledge rises on completion and follows the request down
+  // Acknowledge rises on completion and follows the request down. An acknowledge that is up stays up through a
+  // reset of this side, so the response under it stays still while the other side takes it.
   always_ff @(posedge clk) begin
-    if (reset)
-      acknowledge <= 1'b0;
-    else
-      acknowledge <= request_sync && (acknowledge || complete);
+    acknowledge <= request_sync && (acknowledge || (complete && !reset));
   end
 
 endmodule
