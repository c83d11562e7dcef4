diff -ru a/tb/ddnp_tb.sv b/tb/ddnp_tb.sv
--- a/tb/ddnp_tb.sv
+++ b/tb/ddnp_tb.sv
@@ -80,8 +80,12 @@
   localparam int WINDOW = 4;
 
   // register map
+  localparam logic [11:0] REG_ID = 12'h000;
+  localparam logic [11:0] REG_CTRL = 12'h004;
+  localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_MEM_CMD = 12'h00c;
   localparam logic [11:0] REG_DATA0 = 12'h010;
+  localparam logic [31:0] ID_VALUE = 32'h4444_4e50;
 
   localparam int FIRST_BIT_DELAY = 37;
   localparam int READ_DELAY = 3;
@@ -235,6 +239,8 @@
   bit    staging_known [0:3];
   bit    last_write_error;
   int    last_waits;
+  bit    setup_in_reset;
+  bit    last_setup_in_reset;
   int    refresh_wait_limit;
 
   // the transfer that runs beside the control sequence
@@ -743,6 +749,12 @@
       apb_pwdata = noise;
     end
 
+  // A setup phase at a rising edge with presetn low is not seen, and its transfer ends with pslverr. The case
+  // files, shared with release 4.0, expect such a transfer to be made.
+  always @(posedge pclk)
+    if (apb_psel && !apb_penable)
+      setup_in_reset = !presetn;
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               input int wait_limit, input bit must_wait, output logic [31:0] read_data,
                               output logic error);
@@ -775,19 +787,26 @@
     last_waits = waits;
     read_data = apb_prdata;
     error = apb_pslverr;
+    last_setup_in_reset = setup_in_reset;
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_free_time = $realtime;
   endtask
 
+  function automatic string in_reset_note();
+    if (last_setup_in_reset)
+      return ", its setup phase in the APB reset";
+    return "";
+  endfunction
+
   task automatic register_write(input logic [11:0] address, input logic [31:0] value, input int flags);
     logic [31:0] unused;
     logic error;
     apb_transfer(1'b1, address, value, (flags & (MAY_WAIT | MUST_WAIT)) != 0 ? RELEASE_WAIT_LIMIT : REGISTER_WAITS,
                  (flags & MUST_WAIT) != 0, unused, error);
-    if (error !== ((flags & EXPECT_ERROR) != 0))
-      fail($sformatf("write of 0x%03h: pslverr %0d", address, error));
+    if (error !== ((flags & EXPECT_ERROR) != 0 || last_setup_in_reset))
+      fail($sformatf("write of 0x%03h: pslverr %0d%s", address, error, in_reset_note()));
     if (address[11:2] >= REG_DATA0[11:2] && address[11:2] < REG_DATA0[11:2] + 4) begin
       staging[address[3:2]] = value;
       staging_known[address[3:2]] = 1'b1;
@@ -798,8 +817,8 @@
     logic error;
     apb_transfer(1'b0, address, 32'h0, (flags & (MAY_WAIT | MUST_WAIT)) != 0 ? RELEASE_WAIT_LIMIT : REGISTER_WAITS,
                  (flags & MUST_WAIT) != 0, value, error);
-    if (error !== ((flags & EXPECT_ERROR) != 0))
-      fail($sformatf("read of 0x%03h: pslverr %0d", address, error));
+    if (error !== ((flags & EXPECT_ERROR) != 0 || last_setup_in_reset))
+      fail($sformatf("read of 0x%03h: pslverr %0d%s", address, error, in_reset_note()));
   endtask
 
   // only a write behind a running refresh of its context may wait longer than MEM_CMD_WAIT_LIMIT
@@ -1131,6 +1150,137 @@
     wait (!started_busy);
   endtask
 
+  // transfers held through an APB reset
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
+    logic [31:0] value;
+    register_read(address, 0, value);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("register 0x%03h reads %h, expected %h under mask %h", address, value, expected, mask));
+  endtask
+
+  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
+                               input int tries);
+    logic [31:0] value;
+    for (int i = 0; i < tries; i++) begin
+      register_read(address, 0, value);
+      if ((value & mask) == expected)
+        return;
+    end
+    fail($sformatf("register 0x%03h reads %h after %0d tries, waiting for %h under mask %h",
+                   address, value, tries, expected, mask));
+  endtask
+
+  task automatic expect_apb_registers(input logic [31:0] ctrl, input logic [31:0] command, input logic [127:0] data);
+    expect_register(REG_CTRL, ctrl, '1);
+    expect_register(REG_MEM_CMD, command, '1);
+    for (int i = 0; i < 4; i++)
+      expect_register(REG_DATA0 + 12'(4 * i), data[32*i +: 32], '1);
+  endtask
+
+  // The master is not reset. presetn falls offset_ps after the falling pclk edge at which the task starts and
+  // rises on the hold-th falling edge after that. The setup phase is at the rising edge after the delay-th
+  // falling edge. apb_pready stays low up to the fifth rising edge after presetn rises. A transfer that the block
+  // has not seen ends at the sixth with pslverr, and a seen register access ends there without error.
+  task automatic held_transfer(input bit write, input logic [11:0] address, input logic [31:0] value, input int delay,
+                               input int offset_ps, input int hold, input bit seen, output logic [31:0] read_data);
+    logic error;
+    string what;
+    what = $sformatf("held %s of 0x%03h", direction(write), address);
+    if ($realtime != apb_free_time)
+      @(negedge pclk);
+    fork
+      begin
+        #(real'(offset_ps) / 1000.0);
+        drop_apb_reset();
+        repeat (hold) @(negedge pclk);
+        raise_apb_reset();
+        repeat (4) @(negedge pclk);
+        #1.0;
+        if (apb_pready !== 1'b0)
+          fail({what, " ended at the fifth rising pclk edge after presetn rose"});
+        @(negedge pclk);
+        #1.0;
+        if ((!seen || address != REG_MEM_CMD) && (apb_pready !== 1'b1 || apb_pslverr !== !seen))
+          fail($sformatf("%s: pready %0d pslverr %0d at the sixth rising pclk edge after presetn rose, expected 1 %0d",
+                         what, apb_pready, apb_pslverr, !seen));
+      end
+      begin
+        repeat (delay) @(negedge pclk);
+        apb_free_time = $realtime;
+        apb_transfer(write, address, value, delay + hold + MEM_CMD_WAIT_LIMIT, 1'b0, read_data, error);
+      end
+    join
+    if (error !== !seen)
+      fail($sformatf("%s ended %s, expected %s", what, ending(error), ending(!seen)));
+    if (!seen && !write && read_data !== 32'h0)
+      fail($sformatf("%s returns %h", what, read_data));
+    $display("%s ended %s after %0d waits", what, ending(error), last_waits);
+  endtask
+
+  // A request raised at or before the edge that asserts the reset is still made, so the word then holds the
+  // staged data. A seen write stores the zeros that the reset left in DATA0 to DATA3.
+  task automatic held_memory_write(input logic [10:0] target_address, input logic [127:0] first,
+                                   input logic [127:0] staged, input int delay, input int offset_ps, input int hold,
+                                   input bit request_raised, input bit seen);
+    logic [31:0] unused;
+    logic [31:0] command;
+    logic [127:0] expected;
+    command = {1'b1, 20'h0, target_address};
+    memory_write(target_address, first, 0);
+    for (int i = 0; i < 4; i++)
+      register_write(REG_DATA0 + 12'(4 * i), staged[32*i +: 32], 0);
+    held_transfer(1'b1, REG_MEM_CMD, command, delay, offset_ps, hold, seen, unused);
+    expect_apb_registers(32'h0, seen ? command : 32'h0, 128'h0);
+    expected = seen ? 128'h0 : request_raised ? staged : first;
+    if (data_words(target_address[10:8]) == 2)
+      expected[127:64] = '0;
+    check_memory(target_address, READ_EXACT, 0, expected, 0);
+  endtask
+
+  task automatic held_transfers();
+    logic [31:0] value;
+    wait (!started_busy);
+
+    // ST write, presetn falling in the setup phase before its edge
+    held_memory_write({3'd0, 8'h21}, 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210,
+                      128'h5a5a_c3c3_a5a5_3c3c_0f0f_f0f0_9696_6969, 0, 1000, 3, 1'b0, 1'b0);
+
+    // PA write, presetn falling in the first access cycle, so that the reset is asserted at the request edge
+    held_memory_write({3'd3, 8'h47}, {64'h0, 64'h2468_ace0_1357_9bdf}, 128'h7777_1111_6666_2222_3c3c_5a5a_0ff0_a55a,
+                      0, 6000, 8, 1'b1, 1'b0);
+
+    // DATA and CTRL writes
+    held_transfer(1'b1, REG_DATA0 + 12'h8, 32'h5a5a_c3c3, 0, 500, 5, 1'b0, value);
+    expect_apb_registers(32'h0, 32'h0, 128'h0);
+    held_transfer(1'b1, REG_CTRL, 32'h0000_0d25, 0, 2000, 12, 1'b0, value);
+    expect_apb_registers(32'h0, 32'h0, 128'h0);
+    poll_register(REG_STATUS, 32'h1, 32'h1, 40);
+    check_memory({3'd4, 8'd4}, READ_EXACT, 0, 128'h0, 0);
+
+    // read with its setup phase inside the reset
+    held_transfer(1'b0, REG_ID, 32'h0, 3, 1000, 6, 1'b0, value);
+    expect_register(REG_ID, ID_VALUE, '1);
+    expect_apb_registers(32'h0, 32'h0, 128'h0);
+
+    // setup phase at the last rising edge with presetn low, 2.5 ns before it rises
+    held_memory_write({3'd1, 8'h9c}, 128'h1357_9bdf_0246_8ace_c0c0_0c0c_b4b4_4b4b,
+                      128'h5a5a_c3c3_a5a5_3c3c_0f0f_f0f0_9696_6969, 2, 1000, 3, 1'b0, 1'b0);
+    held_transfer(1'b1, REG_DATA0 + 12'h4, 32'h3c3c_a5a5, 3, 1500, 4, 1'b0, value);
+    expect_apb_registers(32'h0, 32'h0, 128'h0);
+
+    // setup phase at the first rising edge after presetn rises
+    held_memory_write({3'd2, 8'h5e}, {64'h0, 64'h0f1e_2d3c_4b5a_6978},
+                      128'h1111_2222_3333_4444_8765_4321_fedc_ba98, 3, 1000, 3, 1'b0, 1'b1);
+    held_transfer(1'b1, REG_CTRL, 32'h0000_0a30, 4, 1500, 4, 1'b1, value);
+    expect_apb_registers(32'h0000_0a30, 32'h0, 128'h0);
+    poll_register(REG_STATUS, 32'h1, 32'h1, 40);
+    check_memory({3'd4, 8'd4}, READ_EXACT, 0, 128'h0a30, 0);
+    held_transfer(1'b0, REG_ID, 32'h0, 2, 2000, 2, 1'b1, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("read of 0x000 with its setup phase at the first edge after the reset returns %h", value));
+    expect_register(REG_ID, ID_VALUE, '1);
+  endtask
+
   // control sequence
   task automatic final_checks();
     if (in_codeword || current < expected_codewords)
@@ -1182,6 +1332,8 @@
     apb_free_time = -1.0;
     last_write_error = 1'b0;
     last_waits = 0;
+    setup_in_reset = 1'b0;
+    last_setup_in_reset = 1'b0;
     wait (loaded);
 
     for (control_index = 1; control_index < control_command_count; control_index++) begin
@@ -1358,6 +1510,9 @@
       end
     end
 
+    if (test_name == "reset_apb")
+      held_transfers();
+
     final_checks();
     if (failures == 0)
       $display("BENCH PASS");
