diff -ru a/rtl/ddnp.sv b/rtl/ddnp.sv
--- a/rtl/ddnp.sv
+++ b/rtl/ddnp.sv
@@ -38,19 +38,22 @@
   // resets
   logic core_rst;
   logic apb_rst;
+  logic apb_rst_pin_low;
 
   ddnp_reset_sync u_core_reset_sync (
     .clk(clk),
     .reset_n(rst_n),
     .test_mode(test_mode),
-    .reset_out(core_rst)
+    .reset_out(core_rst),
+    .reset_pin_low()
   );
 
   ddnp_reset_sync u_apb_reset_sync (
     .clk(pclk),
     .reset_n(presetn),
     .test_mode(test_mode),
-    .reset_out(apb_rst)
+    .reset_out(apb_rst),
+    .reset_pin_low(apb_rst_pin_low)
   );
 
   // scan stitching after placement drives these
@@ -311,6 +314,7 @@
   ddnp_apb_regs u_apb_regs (
     .pclk(pclk),
     .apb_rst(apb_rst),
+    .apb_rst_pin_low(apb_rst_pin_low),
     .scan_en(scan_en),
     .core_reset(core_rst),
     .apb_psel(apb_psel),
diff -ru a/rtl/ddnp_apb_regs.sv b/rtl/ddnp_apb_regs.sv
--- a/rtl/ddnp_apb_regs.sv
+++ b/rtl/ddnp_apb_regs.sv
@@ -1,6 +1,7 @@
 module ddnp_apb_regs (
   input  logic         pclk,
   input  logic         apb_rst,
+  input  logic         apb_rst_pin_low,
   input  logic         scan_en,
   input  logic         core_reset,
 
@@ -43,7 +44,12 @@
   logic [31:0]  prdata_q;
   logic [11:2]  paddr_q;
   logic         pwrite_q;
+  logic         setup_phase;
+  logic         setup_last;
+  logic         setup_seen;
+  logic         access;
   logic         start;
+  logic         unseen_access;
   logic         listed;
   logic [2:0]   index;
   logic [31:0]  read_value;
@@ -83,7 +89,22 @@
   end
 
   // transfer start, in the first cycle of the access phase
-  assign start = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign access = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign start = access && setup_seen;
+
+  // A setup phase marks the transfer as seen. The mark outlives an edge only while the synchronized pin shows
+  // presetn high, or at the edge right after the setup phase, when the synchronizer may still show a reset that
+  // ended before it. An access phase that a master not reset held through an APB reset finds the mark clear and
+  // is ended at once with an error and no effect, because the reset may have cleared the data written for it.
+  // Neither register needs a reset, since the setup phase alone sets them.
+  assign setup_phase = apb_psel && !apb_penable;
+
+  always_ff @(posedge pclk) begin
+    setup_last <= setup_phase;
+    setup_seen <= setup_phase || (setup_seen && (!apb_rst_pin_low || setup_last));
+  end
+
+  assign unseen_access = access && !setup_seen;
   assign listed = (paddr_q[11:5] == 7'd0);
   assign index = paddr_q[4:2];
 
@@ -255,11 +276,11 @@
     if (apb_rst)
       pready_q <= 1'b0;
     else
-      pready_q <= (start && !mem_start) || mem_finish;
+      pready_q <= (start && !mem_start) || mem_finish || unseen_access;
   end
 
   always_ff @(posedge pclk) begin
-    pslverr_q <= (cmd_write && cmd_error) || mem_fail;
+    pslverr_q <= (cmd_write && cmd_error) || mem_fail || unseen_access;
     prdata_q <= (start && !pwrite_q) ? read_value : 32'd0;
   end
 
diff -ru a/rtl/ddnp_reset_sync.sv b/rtl/ddnp_reset_sync.sv
--- a/rtl/ddnp_reset_sync.sv
+++ b/rtl/ddnp_reset_sync.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
-  output logic reset_out
+  output logic reset_out,
+  output logic reset_pin_low
 );
 
   logic stage1_q;
@@ -35,4 +36,7 @@
 
   assign reset_out = retime2_q;
 
+  // the pin as the synchronizer has seen it, two edges before the domain's reset follows
+  assign reset_pin_low = stage2_q;
+
 endmodule
