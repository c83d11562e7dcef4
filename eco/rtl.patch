diff -ru a/rtl/ddnp_apb_regs.sv b/rtl/ddnp_apb_regs.sv
--- a/rtl/ddnp_apb_regs.sv
+++ b/rtl/ddnp_apb_regs.sv
@@ -43,7 +43,10 @@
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
@@ -83,7 +86,20 @@
   end
 
   // transfer start, in the first cycle of the access phase
-  assign start = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign access = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
+  assign start = access && setup_seen;
+
+  // An access phase whose setup phase came before or during an APB reset is ended at once with an error and
+  // does nothing, because the reset may have cleared the data that the master wrote for it.
+  always_ff @(posedge pclk) begin
+    if (apb_rst)
+      setup_seen <= 1'b0;
+    else if (apb_psel && !apb_penable)
+      setup_seen <= 1'b1;
+  end
+
+  assign unseen_access = access && !setup_seen;
+
   assign listed = (paddr_q[11:5] == 7'd0);
   assign index = paddr_q[4:2];
 
@@ -255,11 +271,11 @@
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
 
