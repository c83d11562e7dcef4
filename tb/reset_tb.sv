`timescale 1ns / 100fs

module reset_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CHECK_PCLK_CYCLES = 300;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        bus_in_valid;
  logic        bus_in_first;
  logic [1:0]  bus_in_slot;
  logic [31:0] bus_in_data;
  wire         bus_out_valid;
  wire         bus_out_first;
  wire  [1:0]  bus_out_slot;
  wire  [31:0] bus_out_data;

  wire         det_valid;
  wire         det_first;
  wire         det_last;
  wire         det_bit;
  wire  [5:0]  det_llr;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  ddnp dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bus_in_valid(bus_in_valid),
    .bus_in_first(bus_in_first),
    .bus_in_slot(bus_in_slot),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_first(bus_out_first),
    .bus_out_slot(bus_out_slot),
    .bus_out_data(bus_out_data),
    .det_valid(det_valid),
    .det_first(det_first),
    .det_last(det_last),
    .det_bit(det_bit),
    .det_llr(det_llr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  bit checking = 1'b0;
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int unknown_cycles [string];

  function automatic void check(string name, logic [31:0] value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        $error("%s is unknown at %.3f ns, %0d cycles after release", name, $realtime, cycle);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // outputs are read at the falling edge of their clock
  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      check("det_valid", det_valid, clk_cycles);
      check("det_first", det_first, clk_cycles);
      check("det_last", det_last, clk_cycles);
      check("det_bit", det_bit, clk_cycles);
      check("det_llr", det_llr, clk_cycles);
      check("bus_out_valid", bus_out_valid, clk_cycles);
      check("bus_out_first", bus_out_first, clk_cycles);
      check("bus_out_slot", bus_out_slot, clk_cycles);
      check("bus_out_data", bus_out_data, clk_cycles);
      check("scan_out", scan_out, clk_cycles);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      check("apb_pready", apb_pready, pclk_cycles);
      check("apb_pslverr", apb_pslverr, pclk_cycles);
      check("apb_prdata", apb_prdata, pclk_cycles);
    end
  end

  initial begin
    // every register starts unknown, and the inputs go from unknown to idle with both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bus_in_valid = 1'b0;
    bus_in_first = 1'b0;
    bus_in_slot = '0;
    bus_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // The release falls between the edges of both clocks, so that it is not ordered against either.
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("resets released at %.3f ns", $realtime);

    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    end
    if (unknown_cycles.num() == 0) begin
      $display("reset passed: no output unknown in %0d clk and %0d pclk cycles after release", clk_cycles,
               pclk_cycles);
    end else begin
      $display("reset failed: %0d outputs unknown after release", unknown_cycles.num());
    end
    $finish;
  end

endmodule
