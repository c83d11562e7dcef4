diff -u a/rtl/ddnp.sv b/rtl/ddnp.sv
--- a/rtl/ddnp.sv
+++ b/rtl/ddnp.sv
@@ -486,6 +486,7 @@
     .fold_done(fold_done),
     .fold_done_refresh(fold_done_refresh),
     .fold_done_context(fold_done_context),
+    .fold_busy(activity_fold),
     .post_pending(post_pending),
     .refresh_cycles(refresh_cycles),
     .activity_refresh(activity_refresh),
diff -u a/rtl/ddnp_refresh.sv b/rtl/ddnp_refresh.sv
--- a/rtl/ddnp_refresh.sv
+++ b/rtl/ddnp_refresh.sv
@@ -12,6 +12,7 @@
   input  logic             fold_done,
   input  logic             fold_done_refresh,
   input  logic [CTX_W-1:0] fold_done_context,
+  input  logic             fold_busy,
   output logic [1:0]       post_pending,
   output logic [15:0]      refresh_cycles,
   output logic             activity_refresh,
@@ -265,14 +266,24 @@
 
   // An apb write to the context of a refresh that waits for the next detection
   // start cancels it. The fold releases ST in the cycle of fold_done, before
-  // the refresh is queued, so that cycle counts as waiting too.
+  // the refresh is queued, so that cycle counts as waiting too. A write that
+  // lands while the fold runs is remembered and cancels at fold_done.
   logic             armed;
   logic [CTX_W-1:0] armed_context;
+  logic             fold_written;
   logic             cancel;
 
   assign armed = (queued || fold_done && fold_done_refresh) && post_pending < 2'd2;
   assign armed_context = queued ? queued_context : fold_done_context;
-  assign cancel = armed && apb_store_write && apb_store_context == armed_context;
+  assign cancel = armed && apb_store_write && apb_store_context == armed_context
+               || fold_done && fold_done_refresh && fold_written;
+
+  always_ff @(posedge clk)
+    if (core_rst || fold_done)
+      fold_written <= 1'b0;
+    else if (fold_busy && fold_done_refresh && post_pending < 2'd2
+             && apb_store_write && apb_store_context == fold_done_context)
+      fold_written <= 1'b1;
 
   always_ff @(posedge clk)
     if (core_rst)
@@ -337,7 +348,7 @@
     if (core_rst)
       written_after_fold <= 1'b0;
     else if (fold_done && fold_done_refresh)
-      written_after_fold <= apb_store_write && apb_store_context == fold_done_context;
+      written_after_fold <= apb_store_write && apb_store_context == fold_done_context || fold_written;
     else if (apb_store_write && apb_store_context == queued_context)
       written_after_fold <= 1'b1;
 
