`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         bus_out_valid;
  wire         bus_out_first;
  wire  [1:0]  bus_out_slot;
  wire  [31:0] bus_out_data;
  wire         det_valid;
  wire         det_first;
  wire         det_last;
  wire         det_bit;
  wire  [5:0]  det_llr;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  ddnp dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bus_in_valid(1'b0),
    .bus_in_first(1'b0),
    .bus_in_slot(2'b00),
    .bus_in_data(32'h0),
    .bus_out_valid(bus_out_valid),
    .bus_out_first(bus_out_first),
    .bus_out_slot(bus_out_slot),
    .bus_out_data(bus_out_data),
    .det_valid(det_valid),
    .det_first(det_first),
    .det_last(det_last),
    .det_bit(det_bit),
    .det_llr(det_llr),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // both clocks at the shift rate, in phase
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  int  length [CHAINS];
  int  traced [CHAINS];
  int  traced_end [CHAINS];
  bit  parity [CHAINS];
  int  scan_flops;
  int  longest;
  int  errors = 0;

  logic [7:0] sent [$];
  logic [7:0] seen [$];

  // One shift: the output is read, then the next input bit is applied, both at the falling edge. The output
  // read at shift n therefore shows the bit applied at shift n - length.
  task automatic shift(input logic [7:0] bits);
    @(negedge clk);
    seen.push_back(scan_out);
    sent.push_back(bits);
    scan_in = bits;
  endtask

  function automatic int wrong_bits(int chain, int port);
    int count = 0;
    for (int n = length[chain]; n < seen.size(); n++) begin
      if (seen[n][port] !== (sent[n - length[chain]][chain] ^ parity[chain])) count++;
    end
    return count;
  endfunction

  initial begin
    int flush;
    int marker;
    int pattern;
    int hits;
    int found;
    int wrong;
    int carrier;
    int chained;

    // expected chains
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("no count of scan flops given");
      $finish;
    end
    chained = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("traced%0d=%%d", chain), traced[chain]) ||
          !$value$plusargs($sformatf("traced_end%0d=%%d", chain), traced_end[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        $error("chain %0d: no expected length, trace or parity given", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $error("chain %0d: expected length %0d", chain, length[chain]);
        $finish;
      end
      chained += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
      if (traced_end[chain] < 0) begin
        $error("chain %0d: the netlist trace finds no single next element after %0d flops", chain, traced[chain]);
        errors++;
      end else if (traced[chain] != length[chain] || traced_end[chain] != chain) begin
        $error("chain %0d: the netlist trace finds %0d flops ending at scan_out[%0d], the description gives %0d",
               chain, traced[chain], traced_end[chain], length[chain]);
        errors++;
      end
    end

    if (chained != scan_flops) begin
      $error("the chains hold %0d flops, the netlist has %0d scan flops", chained, scan_flops);
      errors++;
    end

    // flush: a constant, then a one-shift marker
    flush = longest + MARGIN;
    repeat (flush) shift(8'h00);
    shift(8'hff);
    marker = sent.size() - 1;
    repeat (2 * longest + MARGIN) shift(8'h00);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[marker][chain] !== parity[chain]) begin
        $error("chain %0d: scan_out[%0d] is %b after the flush, %b expected", chain, chain, seen[marker][chain],
               parity[chain]);
        errors++;
      end
      hits = 0;
      found = -1;
      for (int n = marker; n < seen.size(); n++) begin
        if (seen[n][chain] !== seen[marker][chain]) begin
          hits++;
          if (found < 0) found = n - marker;
        end
      end
      if (hits == 0) begin
        $error("chain %0d: no marker at scan_out[%0d] within %0d shifts", chain, chain, seen.size() - marker);
        errors++;
      end else if (hits > 1 || found != length[chain]) begin
        $error("chain %0d: length %0d (%0d marker bits), the description gives %0d", chain, found, hits,
               length[chain]);
        errors++;
      end
      $display("flush chain %0d: marker after %0d shifts (%0d marker bits), parity %b seen, %0d flops and parity %0d expected",
               chain, found, hits, seen[marker][chain], length[chain], parity[chain]);
    end

    // pattern: random bits through every chain at once
    sent.delete();
    seen.delete();
    pattern = 2 * longest + MARGIN;
    repeat (pattern) shift(8'($urandom()));

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = wrong_bits(chain, chain);
      $display("pattern chain %0d: %0d bits compared, %0d wrong", chain, pattern - length[chain], wrong);
      if (wrong != 0) begin
        errors++;
        carrier = -1;
        for (int other = 0; other < CHAINS; other++) begin
          if (other != chain && wrong_bits(other, chain) == 0) carrier = other;
        end
        if (carrier >= 0) begin
          $error("chain %0d: scan_out[%0d] carries scan_in[%0d]", chain, chain, carrier);
        end else begin
          $error("chain %0d: %0d wrong bits at scan_out[%0d]", chain, wrong, chain);
        end
      end
    end

    if (errors == 0) begin
      $display("scan shift passed: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("scan shift failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
