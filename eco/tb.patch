--- a/tb/ddnp_tb.sv
+++ b/tb/ddnp_tb.sv
@@ -44,6 +44,8 @@
   localparam logic [7:0] CTL_CORE_RESET_AT = 8'h11;
   localparam logic [7:0] CTL_APB_RESET_AT = 8'h12;
   localparam logic [7:0] CTL_OUTPUT = 8'h13;
+  localparam logic [7:0] CTL_MEM_WRITE_AT = 8'h14;
+  localparam logic [7:0] CTL_WAIT_CYCLE = 8'h15;
 
   // memory read checks
   localparam logic [3:0] READ_EXACT = 4'd0;
@@ -77,6 +79,8 @@
   localparam int REGISTER_WAITS = 1;
   localparam int REFRESH_WAIT_CYCLES = 3500;
   localparam real PCLK_PERIOD_NS = 5.0;
+  localparam real EDGE_MARGIN_NS = 0.2;
+  localparam int REQUEST_EDGE = 3;
 
   logic        clk;
   logic        pclk;
@@ -151,6 +155,7 @@
 
   string test_name;
   string case_folder;
+  string case_root;
   real   period_ns;
   bit    loaded;
   int    bus_command_count;
@@ -169,6 +174,9 @@
   int    control_index;
   bit    checking;
   int    last_word_cycle [0:MAX_CODEWORDS-1];
+  int    first_bit_cycle [0:MAX_CODEWORDS-1];
+  realtime last_clk_rise;
+  realtime pclk_stretch;
   int    codeword_flags [0:MAX_CODEWORDS-1];
 
   // expected output of each codeword, and the second allowed one where a race leaves the choice free
@@ -247,14 +255,25 @@
     end
   end
 
+  // a timed memory write may stretch one half period to move the phase of pclk against clk
   initial begin
     pclk = 1'b0;
+    pclk_stretch = 0.0;
     #1.237;
-    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
+    forever begin
+      #(PCLK_PERIOD_NS / 2.0);
+      if (pclk_stretch > 0.0) begin
+        #(pclk_stretch);
+        pclk_stretch = 0.0;
+      end
+      pclk = ~pclk;
+    end
   end
 
-  always @(posedge clk)
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    last_clk_rise = $realtime;
+  end
 
   // case loading
   initial begin
@@ -270,6 +289,7 @@
       marks[i] = 1'b0;
     for (int i = 0; i < MAX_CODEWORDS; i++) begin
       last_word_cycle[i] = -1;
+      first_bit_cycle[i] = -1;
       codeword_flags[i] = 0;
       output_entry[i] = i;
       second_entry[i] = -1;
@@ -292,7 +312,9 @@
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
@@ -626,6 +648,7 @@
           in_codeword = 1'b1;
           bit_index = 0;
           codeword_start = cycle;
+          first_bit_cycle[current] = cycle;
           first_allowed = 1'b1;
           second_allowed = 1'b1;
           first_left = -1;
@@ -857,6 +880,66 @@
     endcase
   endtask
 
+  // a clk cycle counted from the last bit of a codeword, known once its first bit has left
+  task automatic cycle_after_codeword(input int number, input int offset, output int target);
+    while (current < number || (current == number && !in_codeword))
+      @(negedge clk);
+    target = first_bit_cycle[number] + CODEWORD_BITS - 1 + offset;
+  endtask
+
+  // The APB side raises the request to the core at the rising pclk edge that ends the second access cycle
+  // of the MEM_CMD write, not the first, and the core makes the access in the clk cycle that starts at the
+  // third rising clk edge after it. That pclk edge is put in the middle of the clk cycle three before the
+  // target, by starting the transfer on the last falling pclk edge early enough and stretching the low half
+  // period after it.
+  task automatic memory_write_at(input logic [10:0] target_address, input logic [127:0] value, input int flags,
+                                 input int number, input int offset);
+    int target;
+    realtime edge_time;
+    realtime stretch;
+    logic error;
+    string where;
+    where = $sformatf("target %0d address %0d", target_address[10:8], target_address[7:0]);
+    for (int i = 0; i < data_words(target_address[10:8]); i++)
+      if (!staging_known[i] || staging[i] !== value[32*i +: 32])
+        register_write(REG_DATA0 + 12'(4 * i), value[32*i +: 32], 0);
+    cycle_after_codeword(number, offset, target);
+    @(negedge clk);
+    edge_time = last_clk_rise + (real'(target - 3 - cycle) + 0.5) * period_ns;
+    do begin
+      @(negedge pclk);
+      stretch = edge_time - $realtime - (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
+    end while (stretch >= PCLK_PERIOD_NS);
+    if (stretch < 0.0) begin
+      fail($sformatf("write of %s for cycle %0d comes too late to be placed", where, target));
+      return;
+    end
+    pclk_stretch = stretch;
+    apb_free_time = $realtime;
+
+    fork
+      automatic int expected = target;
+      automatic string name = where;
+      begin
+        realtime into;
+        int access;
+        repeat (REQUEST_EDGE) @(posedge pclk);
+        into = $realtime - last_clk_rise;
+        access = cycle + 3;
+        $display("write of %s placed for cycle %0d: pclk edge %.3f ns into cycle %0d, access in cycle %0d",
+                 name, expected, into, cycle, access);
+        if (access != expected || into < EDGE_MARGIN_NS || period_ns - into < EDGE_MARGIN_NS)
+          fail($sformatf("write of %s placed for cycle %0d, access in cycle %0d, pclk edge %.3f ns into its cycle",
+                         name, expected, access, into));
+      end
+    join_none
+
+    memory_command(1'b1, target_address, flags, error);
+    last_write_error = error;
+    if (error !== ((flags & EXPECT_ERROR) != 0))
+      fail($sformatf("memory write of %s: pslverr %0d", where, error));
+  endtask
+
   // control sequence
   task automatic final_checks();
     if (in_codeword || current < expected_codewords)
@@ -891,6 +974,7 @@
     logic [127:0] memory_value;
     logic         error;
     int           tries;
+    int           target_cycle;
     bit           checks_armed;
 
     checks_armed = 1'b0;
@@ -938,6 +1022,18 @@
           memory_write(a[10:0], data, int'(b));
         CTL_MEM_READ:
           check_memory(a[10:0], b[3:0], int'(b[31:8]), data, alternative);
+        // the access in the cycle that alternative[31:0] gives after the last bit of codeword alternative[63:32]
+        CTL_MEM_WRITE_AT:
+          memory_write_at(a[10:0], data, int'(b), int'(alternative[63:32]), int'(alternative[31:0]));
+        CTL_WAIT_CYCLE: begin
+          cycle_after_codeword(int'(a), int'(b), target_cycle);
+          if (cycle >= target_cycle)
+            fail($sformatf("cycle %0d, %0d after the last bit of codeword %0d, passed before the wait for it",
+                           target_cycle, int'(b), a));
+          while (cycle < target_cycle)
+            @(negedge clk);
+          $display("control at cycle %0d, %0d after the last bit of codeword %0d", cycle, int'(b), a);
+        end
         CTL_POLL_STATUS: begin
           tries = 0;
           forever begin
