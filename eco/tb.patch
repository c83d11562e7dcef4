--- a/tb/ddnp_tb.sv
+++ b/tb/ddnp_tb.sv
@@ -46,6 +46,10 @@
   localparam logic [7:0] CTL_OUTPUT = 8'h13;
   localparam logic [7:0] CTL_MEM_WRITE_AT = 8'h14;
   localparam logic [7:0] CTL_WAIT_CYCLE = 8'h15;
+  localparam logic [7:0] CTL_MEM_START = 8'h16;
+  localparam logic [7:0] CTL_WRITE_START = 8'h17;
+  localparam logic [7:0] CTL_APB_RESET_PLACED = 8'h18;
+  localparam logic [7:0] CTL_CORE_RESET_PLACED = 8'h19;
 
   // memory read checks
   localparam logic [3:0] READ_EXACT = 4'd0;
@@ -53,6 +57,7 @@
   localparam logic [3:0] READ_RANGE = 4'd2;
   localparam logic [3:0] READ_AFTER_WRITE = 4'd3;
   localparam logic [3:0] READ_ERROR = 4'd4;
+  localparam logic [3:0] READ_NOT = 4'd5;
 
   // transfer flags
   localparam int EXPECT_ERROR = 1;
@@ -61,6 +66,13 @@
   localparam int MUST_WAIT = 8;
   localparam int REFRESH_WAIT = 16;
   localparam int SHOW_CYCLE = 32;
+  localparam int RESET_WAIT = 64;
+  localparam int ABANDONED = 128;
+
+  // where a started transfer begins, in place of a codeword number
+  localparam logic [31:0] START_PLACED = 32'hffff_ffff;
+  localparam logic [31:0] START_AT_ONCE = 32'hffff_fffe;
+  localparam int START_LEAD = 30;
 
   // codeword flags
   localparam int TIMED = 1;
@@ -225,6 +237,12 @@
   int    last_waits;
   int    refresh_wait_limit;
 
+  // the transfer that runs beside the control sequence
+  bit    started_busy;
+  int    started_count;
+  int    abandoned_number;
+  realtime request_edge_time;
+
   task automatic fail(input string reason);
     $display("BENCH FAIL %s (cycle %0d, control %0d, bus %0d)", reason, cycle, control_index, bus_index);
     failures++;
@@ -238,6 +256,12 @@
     return "without error";
   endfunction
 
+  function automatic string direction(input logic write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
   function automatic logic [31:0] next_noise(input logic [31:0] value);
     return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
   endfunction
@@ -302,6 +326,10 @@
     end
     bus_commands[0] = '0;
     control_commands[0] = '0;
+    started_busy = 1'b0;
+    started_count = 0;
+    abandoned_number = -1;
+    request_edge_time = 0.0;
 
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
@@ -784,10 +812,15 @@
       limit += RELEASE_WAIT_LIMIT;
     if ((flags & REFRESH_WAIT) != 0)
       limit += refresh_wait_limit;
+    if ((flags & RESET_WAIT) != 0)
+      limit += refresh_wait_limit;
     apb_transfer(1'b1, REG_MEM_CMD, {write, 20'h0, target_address}, limit, 1'b0, unused, error);
     if ((flags & REFRESH_WAIT) != 0)
       $display("write of target %0d address %0d waited %0d pclk cycles, limit %0d",
                target_address[10:8], target_address[7:0], last_waits, limit);
+    if ((flags & RESET_WAIT) != 0)
+      $display("%s of target %0d address %0d after the APB reset waited %0d pclk cycles, limit %0d",
+               direction(write), target_address[10:8], target_address[7:0], last_waits, limit);
     if ((flags & SHOW_CYCLE) != 0 && write)
       $display("write of target %0d address %0d ended in cycle %0d",
                target_address[10:8], target_address[7:0], cycle);
@@ -875,6 +908,11 @@
         if (value !== (last_write_error ? alternative : expected))
           fail($sformatf("%s reads %h, expected %h after a write that ended %s", where, value,
                          last_write_error ? alternative : expected, ending(last_write_error)));
+      READ_NOT: begin
+        $display("%s reads %h", where, value);
+        if (value === expected)
+          fail($sformatf("%s reads %h, the word of the dropped write", where, value));
+      end
       default:
         fail("unknown read check");
     endcase
@@ -940,6 +978,159 @@
       fail($sformatf("memory write of %s: pslverr %0d", where, error));
   endtask
 
+  // A started transfer runs beside the control sequence, so that a reset can be placed against its request edge,
+  // the rising pclk edge that ends its second access cycle. That edge is put in the middle of a clk cycle as for a
+  // timed memory write.
+  task automatic place_request_edge(input int target, input string what, output bit placed);
+    realtime edge_time;
+    realtime stretch;
+    @(negedge clk);
+    edge_time = last_clk_rise + (real'(target - 3 - cycle) + 0.5) * period_ns;
+    do begin
+      @(negedge pclk);
+      stretch = edge_time - $realtime - (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
+    end while (stretch >= PCLK_PERIOD_NS);
+    placed = stretch >= 0.0;
+    if (!placed) begin
+      fail($sformatf("%s for cycle %0d comes too late to be placed", what, target));
+      return;
+    end
+    pclk_stretch = stretch;
+    apb_free_time = $realtime;
+    request_edge_time = edge_time;
+  endtask
+
+  task automatic run_started(input int number, input logic [11:0] address, input logic [31:0] value,
+                             input int flags, input string what);
+    int waits;
+    int limit;
+    logic error;
+    limit = address == REG_MEM_CMD ? MEM_CMD_WAIT_LIMIT : REGISTER_WAITS;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = address;
+    apb_pwdata = value;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    waits = 0;
+    #1.0;
+    while (apb_pready !== 1'b1 && abandoned_number != number) begin
+      waits++;
+      if (waits > limit) begin
+        fail($sformatf("%s waits more than %0d cycles", what, limit));
+        break;
+      end
+      @(negedge pclk);
+      #1.0;
+    end
+
+    // an abandoned transfer has left the bus to the control sequence
+    if (abandoned_number == number) begin
+      if ((flags & ABANDONED) == 0)
+        fail({what, " abandoned by the APB reset"});
+      else
+        $display("%s abandoned by the APB reset after %0d waits", what, waits);
+      return;
+    end
+
+    error = apb_pslverr;
+    if ((flags & ABANDONED) != 0)
+      fail($sformatf("%s ended %s before the APB reset", what, ending(error)));
+    else if ((flags & EITHER_OUTCOME) != 0)
+      $display("%s ended %s", what, ending(error));
+    else if (error !== ((flags & EXPECT_ERROR) != 0))
+      fail($sformatf("%s: pslverr %0d", what, error));
+    else
+      $display("%s ended %s in cycle %0d", what, ending(error), cycle);
+    last_write_error = error;
+    if (address == REG_MEM_CMD && !value[31] && !error)
+      for (int i = 0; i < 4; i++)
+        staging_known[i] = 1'b0;
+    @(negedge pclk);
+    if (abandoned_number == number)
+      return;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_free_time = $realtime;
+    started_busy = 1'b0;
+  endtask
+
+  task automatic start_transfer(input logic [11:0] address, input logic [31:0] value, input int flags,
+                                input logic [31:0] number, input int offset, input string what);
+    int target;
+    bit placed;
+    if (started_busy) begin
+      fail({what, " starts while the transfer started before it runs"});
+      return;
+    end
+    if (number == START_AT_ONCE) begin
+      if ($realtime != apb_free_time)
+        @(negedge pclk);
+      request_edge_time = $realtime + (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
+    end else begin
+      if (number == START_PLACED) begin
+        @(negedge clk);
+        target = cycle + START_LEAD;
+      end else
+        cycle_after_codeword(int'(number), offset, target);
+      place_request_edge(target, what, placed);
+      if (!placed)
+        return;
+    end
+    started_count++;
+    started_busy = 1'b1;
+    $display("%s at %.3f ns in cycle %0d, request edge at %.3f ns", what, $realtime, cycle, request_edge_time);
+    fork
+      automatic int number_copy = started_count;
+      automatic logic [11:0] address_copy = address;
+      automatic logic [31:0] value_copy = value;
+      automatic int flags_copy = flags;
+      automatic string what_copy = what;
+      run_started(number_copy, address_copy, value_copy, flags_copy, what_copy);
+    join_none
+  endtask
+
+  // presetn falls offset_ps after the request edge of the started transfer. The master is reset with the APB
+  // side, so it abandons a started transfer still running just after the APB side's reset is asserted. The pin
+  // rises on the hold-th falling pclk edge after that, and the next transfer starts in that cycle, the first
+  // after release.
+  task automatic apb_reset_placed(input int offset_ps, input int hold);
+    realtime fall;
+    fall = request_edge_time + real'(offset_ps) / 1000.0;
+    if (fall < $realtime) begin
+      fail($sformatf("presetn placed at %.3f ns, which has passed", fall));
+      return;
+    end
+    #(fall - $realtime);
+    drop_apb_reset();
+    wait (apb_fall_edges >= 2);
+    #1.0;
+    if (started_busy) begin
+      abandoned_number = started_count;
+      started_busy = 1'b0;
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (hold) @(negedge pclk);
+    raise_apb_reset();
+    apb_free_time = $realtime;
+  endtask
+
+  // rst_n falls offset_ps plus a number of thousandths of a clk period after the request edge of the started
+  // transfer, and the sequence goes on once that transfer has ended
+  task automatic core_reset_placed(input int offset_ps, input int thousandths, input int next_codeword);
+    realtime fall;
+    fall = request_edge_time + real'(offset_ps) / 1000.0 + real'(thousandths) / 1000.0 * period_ns;
+    if (fall < $realtime) begin
+      fail($sformatf("rst_n placed at %.3f ns, which has passed", fall));
+      return;
+    end
+    #(fall - $realtime);
+    drop_core_reset(next_codeword);
+    wait (!started_busy);
+  endtask
+
   // control sequence
   task automatic final_checks();
     if (in_codeword || current < expected_codewords)
@@ -1025,6 +1216,24 @@
         // the access in the cycle that alternative[31:0] gives after the last bit of codeword alternative[63:32]
         CTL_MEM_WRITE_AT:
           memory_write_at(a[10:0], data, int'(b), int'(alternative[63:32]), int'(alternative[31:0]));
+        // a MEM_CMD beside the control sequence, whose access cycle alternative gives as for CTL_MEM_WRITE_AT,
+        // unless its codeword field is START_PLACED or START_AT_ONCE
+        CTL_MEM_START: begin
+          if (a[11])
+            for (int i = 0; i < data_words(a[10:8]); i++)
+              if (!staging_known[i] || staging[i] !== data[32*i +: 32])
+                register_write(REG_DATA0 + 12'(4 * i), data[32*i +: 32], 0);
+          start_transfer(REG_MEM_CMD, {a[11], 20'h0, a[10:0]}, int'(b), alternative[63:32],
+                         int'(alternative[31:0]), $sformatf("started %s of target %0d address %0d",
+                                                             direction(a[11]), a[10:8], a[7:0]));
+        end
+        CTL_WRITE_START:
+          start_transfer(a[11:0], data[31:0], int'(b), alternative[63:32], int'(alternative[31:0]),
+                         $sformatf("started write of 0x%03h", a[11:0]));
+        CTL_APB_RESET_PLACED:
+          apb_reset_placed(int'(b), int'(data[31:0]));
+        CTL_CORE_RESET_PLACED:
+          core_reset_placed(int'(b), int'(data[31:0]), int'(a));
         CTL_WAIT_CYCLE: begin
           cycle_after_codeword(int'(a), int'(b), target_cycle);
           if (cycle >= target_cycle)
