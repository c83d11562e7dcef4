--- a/tb/ddnp_tb.sv
+++ b/tb/ddnp_tb.sv
@@ -151,6 +151,7 @@
 
   string test_name;
   string case_folder;
+  string case_root;
   real   period_ns;
   bit    loaded;
   int    bus_command_count;
@@ -292,7 +293,9 @@
       fail("no +test given");
       $finish;
     end
-    case_folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_folder = {case_root, "/", test_name, "/"};
     $readmemh({case_folder, "bus.hex"}, bus_commands);
     $readmemh({case_folder, "control.hex"}, control_commands);
     if (bus_commands[0][127:120] != OP_HEADER || control_commands[0][319:312] != OP_HEADER) begin
