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
 
@@ -43,7 +44,10 @@
   logic [31:0]  prdata_q;
   logic [11:2]  paddr_q;
   logic         pwrite_q;
+  logic         setup_seen;
+  logic         access;
   logic         start;
+  logic         unseen_access;
   logic         listed;
   logic [2:0]   index;
   logic [31:0]  read_value;
@@ -83,7 +87,18 @@
   end
 
   // transfer start, in the first cycle of the access phase
-  assign start = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign access = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign start = access && setup_seen;
+
+  // A setup phase at a rising edge is seen. The mark outlives each later edge only while presetn has stayed high
+  // (the reset synchronizer's first stage low), so an access phase that a master not reset held through an APB
+  // reset finds it clear. That access is ended at once with an error and does nothing, because the reset may
+  // have cleared the data that the master wrote for it. A setup phase at the first edge after presetn rises is
+  // seen, as the register has no reset of its own: a setup phase sets it at any edge.
+  always_ff @(posedge pclk)
+    setup_seen <= (apb_psel && !apb_penable) || (setup_seen && !apb_rst_pin_low);
+
+  assign unseen_access = access && !setup_seen;
   assign listed = (paddr_q[11:5] == 7'd0);
   assign index = paddr_q[4:2];
 
@@ -255,11 +270,11 @@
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
@@ -35,4 +36,8 @@
 
   assign reset_out = retime2_q;
 
+  // The first stage: high from the pin's fall up to the first rising edge at which the pin is high. It tells a
+  // cycle that the pin has been low in, before the domain's reset, which ends three edges later.
+  assign reset_pin_low = stage1_q;
+
 endmodule
