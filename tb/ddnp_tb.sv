`timescale 1ns / 1ps

module ddnp_tb;

  localparam int CODEWORD_BITS = 4096;
  localparam int CODEWORD_WORDS = 1024;
  localparam int MAX_BUS_COMMANDS = 4096;
  localparam int MAX_CONTROL_COMMANDS = 8192;
  localparam int MAX_SAMPLE_WORDS = 65536;
  localparam int MAX_CODEWORDS = 64;
  localparam int MAX_OUTPUTS = 32;
  localparam int MARKS = 256;
  localparam int HISTORY = 8;
  localparam int NO_CODEWORD = 65535;

  // command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'hfe;

  localparam logic [7:0] BUS_CODEWORD = 8'h01;
  localparam logic [7:0] BUS_IDLE = 8'h02;
  localparam logic [7:0] BUS_MARK = 8'h03;
  localparam logic [7:0] BUS_WAIT_MARK = 8'h04;
  localparam logic [7:0] BUS_PROBE = 8'h05;
  localparam logic [7:0] BUS_FIRST_WORDS = 8'h06;
  localparam logic [7:0] BUS_LATER_WORDS = 8'h07;

  localparam logic [7:0] CTL_APB_WRITE = 8'h01;
  localparam logic [7:0] CTL_APB_READ = 8'h02;
  localparam logic [7:0] CTL_MEM_WRITE = 8'h03;
  localparam logic [7:0] CTL_MEM_READ = 8'h04;
  localparam logic [7:0] CTL_POLL_STATUS = 8'h05;
  localparam logic [7:0] CTL_POLL_REGISTER = 8'h06;
  localparam logic [7:0] CTL_WAIT_CYCLES = 8'h07;
  localparam logic [7:0] CTL_WAIT_MARK = 8'h08;
  localparam logic [7:0] CTL_SET_MARK = 8'h09;
  localparam logic [7:0] CTL_WAIT_BIT = 8'h0a;
  localparam logic [7:0] CTL_WAIT_DONE = 8'h0b;
  localparam logic [7:0] CTL_CORE_RESET = 8'h0c;
  localparam logic [7:0] CTL_APB_RESET = 8'h0d;
  localparam logic [7:0] CTL_WAIT_PCLK = 8'h0e;
  localparam logic [7:0] CTL_STAGE = 8'h0f;
  localparam logic [7:0] CTL_CORE_RESET_LATER = 8'h10;
  localparam logic [7:0] CTL_CORE_RESET_AT = 8'h11;
  localparam logic [7:0] CTL_APB_RESET_AT = 8'h12;
  localparam logic [7:0] CTL_OUTPUT = 8'h13;
  localparam logic [7:0] CTL_MEM_WRITE_AT = 8'h14;
  localparam logic [7:0] CTL_WAIT_CYCLE = 8'h15;
  localparam logic [7:0] CTL_MEM_START = 8'h16;
  localparam logic [7:0] CTL_WRITE_START = 8'h17;
  localparam logic [7:0] CTL_APB_RESET_PLACED = 8'h18;
  localparam logic [7:0] CTL_CORE_RESET_PLACED = 8'h19;

  // memory read checks
  localparam logic [3:0] READ_EXACT = 4'd0;
  localparam logic [3:0] READ_EITHER = 4'd1;
  localparam logic [3:0] READ_RANGE = 4'd2;
  localparam logic [3:0] READ_AFTER_WRITE = 4'd3;
  localparam logic [3:0] READ_ERROR = 4'd4;
  localparam logic [3:0] READ_NOT = 4'd5;

  // transfer flags
  localparam int EXPECT_ERROR = 1;
  localparam int EITHER_OUTCOME = 2;
  localparam int MAY_WAIT = 4;
  localparam int MUST_WAIT = 8;
  localparam int REFRESH_WAIT = 16;
  localparam int SHOW_CYCLE = 32;
  localparam int RESET_WAIT = 64;
  localparam int ABANDONED = 128;

  // where a started transfer begins, in place of a codeword number
  localparam logic [31:0] START_PLACED = 32'hffff_ffff;
  localparam logic [31:0] START_AT_ONCE = 32'hffff_fffe;
  localparam int START_LEAD = 30;

  // codeword flags
  localparam int TIMED = 1;
  localparam int CHAINED = 2;
  localparam int WINDOW = 4;

  // register map
  localparam logic [11:0] REG_MEM_CMD = 12'h00c;
  localparam logic [11:0] REG_DATA0 = 12'h010;

  localparam int FIRST_BIT_DELAY = 37;
  localparam int READ_DELAY = 3;
  localparam int SOFT_LATENCY_LIMIT = 35;
  localparam int MEM_CMD_WAIT_LIMIT = 40;
  localparam int RELEASE_WAIT_LIMIT = 8;
  localparam int REGISTER_WAITS = 1;
  localparam int REFRESH_WAIT_CYCLES = 3500;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real EDGE_MARGIN_NS = 0.2;
  localparam int REQUEST_EDGE = 3;

  logic        clk;
  logic        pclk;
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

  // case files
  logic [127:0] bus_commands [0:MAX_BUS_COMMANDS-1];
  logic [319:0] control_commands [0:MAX_CONTROL_COMMANDS-1];
  logic [31:0]  sample_words [0:MAX_SAMPLE_WORDS-1];
  logic [7:0]   expected_bits [0:MAX_OUTPUTS*CODEWORD_BITS-1];

  string test_name;
  string case_folder;
  string case_root;
  real   period_ns;
  bit    loaded;
  int    bus_command_count;
  int    control_command_count;
  int    sample_codewords;
  int    expected_codewords;
  int    output_count;
  int    watchdog_cycles;
  int    failures;
  int    max_failures;

  // run state
  int    cycle;
  bit    marks [0:MARKS-1];
  int    bus_index;
  int    control_index;
  bit    checking;
  int    last_word_cycle [0:MAX_CODEWORDS-1];
  int    first_bit_cycle [0:MAX_CODEWORDS-1];
  realtime last_clk_rise;
  realtime pclk_stretch;
  int    codeword_flags [0:MAX_CODEWORDS-1];

  // expected output of each codeword, and the second allowed one where a race leaves the choice free
  int    output_entry [0:MAX_CODEWORDS-1];
  int    second_entry [0:MAX_CODEWORDS-1];

  logic [35:0] bus_history [0:HISTORY-1];
  logic [31:0] noise;
  int    probe_cycle;
  int    passthrough_cycles;

  // checker state
  int    current;
  int    bit_index;
  bit    in_codeword;
  bit    cut_pending;
  int    cut_next;
  int    codeword_start;
  bit    first_allowed;
  bit    second_allowed;
  int    first_left;
  int    second_left;
  realtime codeword_start_time;
  int    previous_last_cycle;
  int    window_first_cycle;
  int    window_last_cycle;
  realtime window_first_time;
  realtime window_last_time;
  int    window_bits;
  int    soft_latency;

  // reset edges: rising edges counted from the reset pin's fall and rise, -1 before the rise
  bit    core_episode;
  int    core_fall_edges;
  int    core_rise_edges;
  bit    apb_episode;
  int    apb_fall_edges;
  int    apb_rise_edges;
  realtime last_pclk_rise;

  // apb state
  realtime apb_free_time;
  logic [31:0] staging [0:3];
  bit    staging_known [0:3];
  bit    last_write_error;
  int    last_waits;
  int    refresh_wait_limit;

  // the transfer that runs beside the control sequence
  bit    started_busy;
  int    started_count;
  int    abandoned_number;
  realtime request_edge_time;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, control %0d, bus %0d)", reason, cycle, control_index, bus_index);
    failures++;
    if (failures >= max_failures)
      $finish;
  endtask

  function automatic string ending(input logic error);
    if (error)
      return "with pslverr";
    return "without error";
  endfunction

  function automatic string direction(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // clocks
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // a timed memory write may stretch one half period to move the phase of pclk against clk
  initial begin
    pclk = 1'b0;
    pclk_stretch = 0.0;
    #1.237;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      if (pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  // case loading
  initial begin
    cycle = 0;
    failures = 0;
    loaded = 1'b0;
    checking = 1'b0;
    bus_index = 0;
    control_index = 0;
    probe_cycle = -1;
    passthrough_cycles = -1;
    for (int i = 0; i < MARKS; i++)
      marks[i] = 1'b0;
    for (int i = 0; i < MAX_CODEWORDS; i++) begin
      last_word_cycle[i] = -1;
      first_bit_cycle[i] = -1;
      codeword_flags[i] = 0;
      output_entry[i] = i;
      second_entry[i] = -1;
    end
    for (int i = 0; i < HISTORY; i++)
      bus_history[i] = '0;
    for (int i = 0; i < 4; i++) begin
      staging[i] = '0;
      staging_known[i] = 1'b0;
    end
    bus_commands[0] = '0;
    control_commands[0] = '0;
    started_busy = 1'b0;
    started_count = 0;
    abandoned_number = -1;
    request_edge_time = 0.0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 1;
    refresh_wait_limit = int'($ceil(REFRESH_WAIT_CYCLES * period_ns / PCLK_PERIOD_NS));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_folder = {case_root, "/", test_name, "/"};
    $readmemh({case_folder, "bus.hex"}, bus_commands);
    $readmemh({case_folder, "control.hex"}, control_commands);
    if (bus_commands[0][127:120] != OP_HEADER || control_commands[0][319:312] != OP_HEADER) begin
      fail({"missing or unreadable case files in ", case_folder});
      $finish;
    end
    bus_command_count = int'(bus_commands[0][95:64]);
    sample_codewords = int'(bus_commands[0][111:96]);
    control_command_count = int'(control_commands[0][311:288]);
    expected_codewords = int'(control_commands[0][287:256]);
    watchdog_cycles = int'(control_commands[0][159:128]);
    output_count = int'(control_commands[0][31:0]);
    if (expected_codewords > MAX_CODEWORDS || output_count > MAX_OUTPUTS ||
        sample_codewords * CODEWORD_WORDS > MAX_SAMPLE_WORDS) begin
      fail("case larger than the testbench arrays");
      $finish;
    end
    if (sample_codewords > 0)
      $readmemh({case_folder, "samples.hex"}, sample_words, 0, sample_codewords * CODEWORD_WORDS - 1);
    if (output_count > 0)
      $readmemh({case_folder, "expected.hex"}, expected_bits, 0, output_count * CODEWORD_BITS - 1);
    if (bus_commands[bus_command_count - 1][127:120] != OP_END ||
        control_commands[control_command_count - 1][319:312] != OP_END)
      fail("case files cut short");
    $display("test %s: %0d bus commands, %0d control commands, %0d codewords expected, clk %.3f ns",
             test_name, bus_command_count, control_command_count, expected_codewords, period_ns);
    loaded = 1'b1;
  end

  // watchdog
  always @(posedge clk)
    if (loaded && cycle == watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles, checker at codeword %0d bit %0d", cycle, current, bit_index));

  // bus driver
  function automatic logic [35:0] idle_word(input logic [31:0] value);
    return {1'b0, value[4], value[9:8], value};
  endfunction

  function automatic logic [35:0] filler_word(input logic [31:0] value, input logic [1:0] avoid);
    logic [1:0] slot;
    slot = avoid + 2'd1 + ((value[12:11] == 2'd3) ? 2'd0 : value[12:11]);
    if (value[0])
      return idle_word(value);
    return {1'b1, value[7:4] == 4'd0, slot, value};
  endfunction

  task automatic drive_bus(input logic [35:0] word);
    {bus_in_valid, bus_in_first, bus_in_slot, bus_in_data} = word;
    bus_history[cycle % HISTORY] = word;
    noise = next_noise(noise);
  endtask

  initial begin : bus_driver
    logic [127:0] command;
    logic [7:0]   op;
    logic [1:0]   slot;
    int           index;
    int           stop;
    int           gap_length;
    int           gap_period;
    int           detected;
    int           word;
    int           gap_left;
    int           cycles_left;
    bit           busy;
    bit           advance;

    noise = 32'h1d87_2b41;
    {bus_in_valid, bus_in_first, bus_in_slot, bus_in_data} = '0;
    wait (loaded);
    bus_index = 1;
    busy = 1'b0;
    cycles_left = 0;
    gap_left = 0;
    word = 0;
    forever begin
      // the delay lets a mark set on this edge count in this cycle
      @(negedge clk);
      #0;

      // zero-time commands run until one takes this cycle
      advance = 1'b1;
      while (advance) begin
        advance = 1'b0;
        if (busy)
          break;
        command = bus_commands[bus_index];
        op = command[127:120];
        case (op)
          BUS_CODEWORD: begin
            slot = command[113:112];
            index = int'(command[111:96]);
            word = int'(command[95:80]);
            stop = int'(command[79:64]);
            gap_length = int'(command[63:56]);
            gap_period = int'(command[55:48]);
            detected = (command[47:32] == 16'hffff) ? -1 : int'(command[47:32]);
            if (detected >= 0)
              codeword_flags[detected] = int'(command[31:16]);
            gap_left = 0;
            busy = 1'b1;
            if (index != NO_CODEWORD)
              $display("bus: codeword %0d words %0d to %0d on slot %0d from cycle %0d%s", index, word, stop - 1,
                       slot, cycle, detected >= 0 ? $sformatf(", detected as %0d", detected) : "");
          end
          BUS_IDLE, BUS_FIRST_WORDS, BUS_LATER_WORDS: begin
            slot = command[113:112];
            cycles_left = int'(command[95:64]);
            busy = cycles_left > 0;
            if (!busy) begin
              bus_index++;
              advance = 1'b1;
            end
          end
          BUS_MARK: begin
            marks[command[7:0]] = 1'b1;
            bus_index++;
            advance = 1'b1;
          end
          BUS_WAIT_MARK:
            if (marks[command[7:0]]) begin
              bus_index++;
              advance = 1'b1;
            end
          BUS_PROBE: begin
            probe_cycle = cycle;
            bus_index++;
          end
          default: ;
        endcase
      end

      // this cycle's word
      if (op == BUS_PROBE)
        drive_bus({1'b0, 1'b0, 2'd0, 32'h5ca1_ab1e});
      else if (!busy)
        drive_bus(idle_word(noise));
      else if (op == BUS_IDLE || op == BUS_FIRST_WORDS || op == BUS_LATER_WORDS) begin
        // a lone first word is a codeword cut after its first word, a later word one whose start was lost
        if (op == BUS_IDLE)
          drive_bus(idle_word(noise));
        else
          drive_bus({1'b1, op == BUS_FIRST_WORDS, slot, noise});
        cycles_left--;
        if (cycles_left == 0) begin
          busy = 1'b0;
          bus_index++;
        end
      end else if (gap_left > 0) begin
        // words of other slots fill the gaps of this copy's codewords only
        drive_bus(index == NO_CODEWORD ? idle_word(noise) : filler_word(noise, slot));
        gap_left--;
      end else begin
        logic [31:0] data;
        data = (index == NO_CODEWORD) ? noise : sample_words[index * CODEWORD_WORDS + word];
        drive_bus({1'b1, word == 0, slot, data});
        if (word == CODEWORD_WORDS - 1 && detected >= 0)
          last_word_cycle[detected] = cycle;
        word++;
        if (word >= stop) begin
          busy = 1'b0;
          bus_index++;
        end else if (gap_length > 0 && gap_period > 0 && word % gap_period == 0)
          gap_left = gap_length;
      end
    end
  end

  // pass-through
  always @(negedge clk) begin
    if (loaded && cycle >= 2) begin
      if ({bus_out_valid, bus_out_first, bus_out_slot, bus_out_data} !== bus_history[(cycle - 1) % HISTORY])
        fail($sformatf("bus_out %h is not bus_in of the previous cycle %h",
                       {bus_out_valid, bus_out_first, bus_out_slot, bus_out_data},
                       bus_history[(cycle - 1) % HISTORY]));
      if (probe_cycle >= 0 && passthrough_cycles < 0 && bus_out_data == 32'h5ca1_ab1e)
        passthrough_cycles = cycle - probe_cycle;
    end
  end

  // unknown outputs
  always @(negedge clk)
    if (checking && $isunknown({det_valid, det_first, det_last, det_bit, det_llr, scan_out,
                                bus_out_valid, bus_out_first, bus_out_slot, bus_out_data}))
      fail("unknown value on a clk-domain output");

  always @(negedge pclk)
    if (checking && $isunknown({apb_prdata, apb_pready, apb_pslverr}))
      fail("unknown value on an APB output");

  // reset pins
  // Each domain's reset is asserted at the second rising edge after its pin falls and released at the
  // fourth after it rises. Edges are counted here and the outputs are checked against them, so that the
  // checks hold on a netlist as well.
  task automatic drop_core_reset(input int next_codeword);
    cut_pending = 1'b1;
    cut_next = next_codeword;
    core_episode = 1'b1;
    core_fall_edges = 0;
    core_rise_edges = -1;
    rst_n = 1'b0;
    $display("rst_n asserted in cycle %0d at %.3f ns", cycle, $realtime);
  endtask

  task automatic raise_core_reset();
    core_rise_edges = 0;
    rst_n = 1'b1;
    $display("rst_n released in cycle %0d at %.3f ns", cycle, $realtime);
  endtask

  task automatic drop_apb_reset();
    apb_episode = 1'b1;
    apb_fall_edges = 0;
    apb_rise_edges = -1;
    presetn = 1'b0;
    $display("presetn asserted in cycle %0d at %.3f ns", cycle, $realtime);
    for (int i = 0; i < 4; i++) begin
      staging[i] = '0;
      staging_known[i] = 1'b1;
    end
  endtask

  task automatic raise_apb_reset();
    apb_rise_edges = 0;
    presetn = 1'b1;
    $display("presetn released in cycle %0d at %.3f ns", cycle, $realtime);
  endtask

  always @(posedge clk)
    if (core_episode) begin
      core_fall_edges++;
      if (core_rise_edges >= 0)
        core_rise_edges++;
      if (core_rise_edges > 4)
        core_episode = 1'b0;
    end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (apb_episode) begin
      apb_fall_edges++;
      if (apb_rise_edges >= 0)
        apb_rise_edges++;
      if (apb_rise_edges > 4)
        apb_episode = 1'b0;
    end
  end

  // apb_pready is gated by the domain's reset, so it holds until the first edge and is low from the second
  always @(apb_pready)
    if (checking && apb_episode && apb_fall_edges == 0)
      fail("apb_pready changed after presetn fell, before the next rising pclk edge");

  always @(negedge pclk)
    if (checking && apb_episode && apb_fall_edges >= 2 && apb_rise_edges <= 3 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high %0d rising pclk edges after presetn fell%s", apb_fall_edges,
                     apb_rise_edges >= 0 ? $sformatf(" and %0d after it rose", apb_rise_edges) : ""));

  // detection output checker
  task automatic finish_codeword();
    if ((codeword_flags[current] & WINDOW) != 0) begin
      if (window_first_cycle < 0) begin
        window_first_cycle = codeword_start;
        window_first_time = codeword_start_time;
      end
      window_last_cycle = cycle;
      window_last_time = $realtime;
      window_bits += CODEWORD_BITS;
    end
    if (second_entry[current] >= 0 && first_allowed)
      $display("codeword %0d matched the first of its two allowed outputs", current);
    else if (second_entry[current] >= 0)
      $display("codeword %0d matched the second of its two allowed outputs", current);
    $display("codeword %0d matched, bits %0d to %0d", current, codeword_start, cycle);
    previous_last_cycle = cycle;
    in_codeword = 1'b0;
    current++;
  endtask

  initial begin
    current = 0;
    bit_index = 0;
    in_codeword = 1'b0;
    cut_pending = 1'b0;
    cut_next = 0;
    codeword_start = -1;
    previous_last_cycle = -1;
    window_first_cycle = -1;
    window_last_cycle = -1;
    window_first_time = 0.0;
    window_last_time = 0.0;
    codeword_start_time = 0.0;
    window_bits = 0;
    soft_latency = -1;
    core_episode = 1'b0;
    core_fall_edges = 0;
    core_rise_edges = -1;
    apb_episode = 1'b0;
    apb_fall_edges = 0;
    apb_rise_edges = -1;
    last_pclk_rise = 0.0;
  end

  always @(negedge clk) begin
    if (checking) begin
      // det_valid is a register, so it holds through the first edge, may take the core's reset at the
      // second and is low from the third
      if (core_episode && core_fall_edges == 1 && in_codeword && det_valid !== 1'b1)
        fail($sformatf("det_valid fell at the first rising clk edge after rst_n fell, in codeword %0d at bit %0d",
                       current, bit_index));
      if (core_episode && core_fall_edges >= 3 && det_valid !== 1'b0)
        fail($sformatf("det_valid high %0d rising clk edges after rst_n fell%s", core_fall_edges,
                       core_rise_edges >= 0 ? $sformatf(" and %0d after it rose", core_rise_edges) : ""));

      if (det_valid) begin
        logic [7:0] expected;
        if (!in_codeword) begin
          if (current >= expected_codewords)
            fail($sformatf("unexpected codeword output, %0d codewords expected", expected_codewords));
          else if (!det_first)
            fail($sformatf("codeword %0d starts without det_first", current));
          else if ((codeword_flags[current] & TIMED) != 0 &&
                   cycle != last_word_cycle[current] + FIRST_BIT_DELAY)
            fail($sformatf("codeword %0d first bit in cycle %0d, expected %0d (last bus word in %0d)",
                           current, cycle, last_word_cycle[current] + FIRST_BIT_DELAY,
                           last_word_cycle[current]));
          else if ((codeword_flags[current] & CHAINED) != 0 && cycle != previous_last_cycle + 1)
            fail($sformatf("codeword %0d first bit in cycle %0d, expected right after the previous one in %0d",
                           current, cycle, previous_last_cycle + 1));
          in_codeword = 1'b1;
          bit_index = 0;
          codeword_start = cycle;
          first_bit_cycle[current] = cycle;
          first_allowed = 1'b1;
          second_allowed = 1'b1;
          first_left = -1;
          second_left = -1;
          codeword_start_time = $realtime;
        end else if (det_first)
          fail($sformatf("det_first inside codeword %0d at bit %0d", current, bit_index));

        expected = expected_bits[output_entry[current] * CODEWORD_BITS + bit_index];
        if (second_entry[current] < 0) begin
          if (det_bit !== expected[6] || det_llr !== expected[5:0])
            fail($sformatf("codeword %0d bit %0d: expected bit %0d llr %0d, got bit %0d llr %0d",
                           current, bit_index, expected[6], $signed(expected[5:0]), det_bit, $signed(det_llr)));
        end else begin
          logic [7:0] other;
          bit first_now;
          bit second_now;
          other = expected_bits[second_entry[current] * CODEWORD_BITS + bit_index];
          first_now = first_allowed && det_bit === expected[6] && det_llr === expected[5:0];
          second_now = second_allowed && det_bit === other[6] && det_llr === other[5:0];
          if (first_allowed && !first_now)
            first_left = bit_index;
          if (second_allowed && !second_now)
            second_left = bit_index;
          if ((first_allowed || second_allowed) && !first_now && !second_now)
            fail({$sformatf("codeword %0d follows neither allowed output, the first from bit %0d and the second",
                            current, first_left),
                  $sformatf(" from bit %0d on", second_left),
                  $sformatf(" (bit %0d llr %0d here, expected bit %0d llr %0d or bit %0d llr %0d)", det_bit,
                            $signed(det_llr), expected[6], $signed(expected[5:0]), other[6], $signed(other[5:0]))});
          first_allowed = first_now;
          second_allowed = second_now;
        end
        if (det_last !== (bit_index == CODEWORD_BITS - 1))
          fail($sformatf("codeword %0d bit %0d: det_last %0d", current, bit_index, det_last));
        if ((codeword_flags[current] & TIMED) != 0) begin
          int latency;
          latency = cycle - (last_word_cycle[current] + READ_DELAY + bit_index);
          if (latency > soft_latency)
            soft_latency = latency;
        end

        bit_index++;
        if (bit_index == CODEWORD_BITS)
          finish_codeword();
      end else if (cut_pending) begin
        if (in_codeword)
          $display("codeword %0d cut by the core reset after %0d bits", current, bit_index);
        in_codeword = 1'b0;
        cut_pending = 1'b0;
        current = cut_next;
      end else if (in_codeword)
        fail($sformatf("det_valid low inside codeword %0d at bit %0d", current, bit_index));
    end
  end

  // apb driver
  // Between transfers the bus parks on a write to a data register with new data every cycle. Only psel
  // may start an access, so a register that takes these words fails the next memory command.
  always @(negedge pclk)
    if (!apb_psel) begin
      apb_pwrite = 1'b1;
      apb_paddr = REG_DATA0 + 12'(4 * noise[3:2]);
      apb_pwdata = noise;
    end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input int wait_limit, input bit must_wait, output logic [31:0] read_data,
                              output logic error);
    int waits;
    if ($realtime != apb_free_time)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : noise;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;

    // outputs are sampled 1 ns after the falling edge, where they hold the value of the next rising edge
    #1.0;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("APB transfer (write %0d) to 0x%03h waits more than %0d cycles",
                       write, address, wait_limit));
        break;
      end
      @(negedge pclk);
      #1.0;
    end
    if (must_wait && waits <= REGISTER_WAITS)
      fail($sformatf("APB transfer to 0x%03h right after the APB reset did not wait", address));
    last_waits = waits;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value, input int flags);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, value, (flags & (MAY_WAIT | MUST_WAIT)) != 0 ? RELEASE_WAIT_LIMIT : REGISTER_WAITS,
                 (flags & MUST_WAIT) != 0, unused, error);
    if (error !== ((flags & EXPECT_ERROR) != 0))
      fail($sformatf("write of 0x%03h: pslverr %0d", address, error));
    if (address[11:2] >= REG_DATA0[11:2] && address[11:2] < REG_DATA0[11:2] + 4) begin
      staging[address[3:2]] = value;
      staging_known[address[3:2]] = 1'b1;
    end
  endtask

  task automatic register_read(input logic [11:0] address, input int flags, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, 32'h0, (flags & (MAY_WAIT | MUST_WAIT)) != 0 ? RELEASE_WAIT_LIMIT : REGISTER_WAITS,
                 (flags & MUST_WAIT) != 0, value, error);
    if (error !== ((flags & EXPECT_ERROR) != 0))
      fail($sformatf("read of 0x%03h: pslverr %0d", address, error));
  endtask

  // only a write behind a running refresh of its context may wait longer than MEM_CMD_WAIT_LIMIT
  task automatic memory_command(input bit write, input logic [10:0] target_address, input int flags,
                                output logic error);
    logic [31:0] unused;
    int limit;
    limit = MEM_CMD_WAIT_LIMIT;
    if ((flags & MAY_WAIT) != 0)
      limit += RELEASE_WAIT_LIMIT;
    if ((flags & REFRESH_WAIT) != 0)
      limit += refresh_wait_limit;
    if ((flags & RESET_WAIT) != 0)
      limit += refresh_wait_limit;
    apb_transfer(1'b1, REG_MEM_CMD, {write, 20'h0, target_address}, limit, 1'b0, unused, error);
    if ((flags & REFRESH_WAIT) != 0)
      $display("write of target %0d address %0d waited %0d pclk cycles, limit %0d",
               target_address[10:8], target_address[7:0], last_waits, limit);
    if ((flags & RESET_WAIT) != 0)
      $display("%s of target %0d address %0d after the APB reset waited %0d pclk cycles, limit %0d",
               direction(write), target_address[10:8], target_address[7:0], last_waits, limit);
    if ((flags & SHOW_CYCLE) != 0 && write)
      $display("write of target %0d address %0d ended in cycle %0d",
               target_address[10:8], target_address[7:0], cycle);
    else if ((flags & SHOW_CYCLE) != 0)
      $display("read of target %0d address %0d ended in cycle %0d",
               target_address[10:8], target_address[7:0], cycle);
  endtask

  function automatic int data_words(input logic [2:0] target);
    return target < 3'd2 ? 4 : target < 3'd4 ? 2 : 1;
  endfunction

  task automatic memory_write(input logic [10:0] target_address, input logic [127:0] value, input int flags);
    logic error;
    for (int i = 0; i < data_words(target_address[10:8]); i++)
      if (!staging_known[i] || staging[i] !== value[32*i +: 32])
        register_write(REG_DATA0 + 12'(4 * i), value[32*i +: 32], 0);
    memory_command(1'b1, target_address, flags, error);
    last_write_error = error;
    if ((flags & EITHER_OUTCOME) != 0)
      $display("write of target %0d address %0d ended %s",
               target_address[10:8], target_address[7:0], ending(error));
    else if (error !== ((flags & EXPECT_ERROR) != 0))
      fail($sformatf("memory write of target %0d address %0d: pslverr %0d",
                     target_address[10:8], target_address[7:0], error));
  endtask

  task automatic memory_read(input logic [10:0] target_address, input int flags, output logic [127:0] value,
                             output logic error);
    logic [31:0] word;
    int used;
    value = '0;
    memory_command(1'b0, target_address, flags, error);
    if (error) begin
      for (int i = 0; i < 4; i++)
        staging_known[i] = 1'b0;
      return;
    end
    used = data_words(target_address[10:8]);
    for (int i = 0; i < 4; i++) begin
      register_read(REG_DATA0 + 12'(4 * i), 0, word);
      if (i < used)
        value[32*i +: 32] = word;
      else if (word !== 32'h0)
        fail($sformatf("DATA%0d not cleared by the read of target %0d", i, target_address[10:8]));
      staging[i] = word;
      staging_known[i] = 1'b1;
    end
  endtask

  task automatic check_memory(input logic [10:0] target_address, input logic [3:0] mode, input int flags,
                              input logic [127:0] expected, input logic [127:0] alternative);
    logic [127:0] value;
    logic error;
    string where;
    where = $sformatf("target %0d address %0d", target_address[10:8], target_address[7:0]);
    memory_read(target_address, flags, value, error);
    if (mode == READ_ERROR) begin
      if (error !== 1'b1)
        fail({"read of ", where, " ended without pslverr"});
      return;
    end
    if (error !== 1'b0) begin
      fail({"read of ", where, " ended with pslverr"});
      return;
    end
    case (mode)
      READ_EXACT:
        if (value !== expected)
          fail($sformatf("%s reads %h, expected %h", where, value, expected));
      READ_EITHER:
        if (value !== expected && value !== alternative)
          fail($sformatf("%s reads %h, expected %h or %h", where, value, expected, alternative));
        else if (value === expected)
          $display("%s reads the first of its two allowed values", where);
        else
          $display("%s reads the second of its two allowed values", where);
      READ_RANGE: begin
        $display("%s reads %0d", where, value[31:0]);
        if (value[31:0] < expected[31:0] || value[31:0] > alternative[31:0])
          fail($sformatf("%s reads %0d, outside %0d to %0d",
                         where, value[31:0], expected[31:0], alternative[31:0]));
      end
      READ_AFTER_WRITE:
        if (value !== (last_write_error ? alternative : expected))
          fail($sformatf("%s reads %h, expected %h after a write that ended %s", where, value,
                         last_write_error ? alternative : expected, ending(last_write_error)));
      READ_NOT: begin
        $display("%s reads %h", where, value);
        if (value === expected)
          fail($sformatf("%s reads %h, the word of the dropped write", where, value));
      end
      default:
        fail("unknown read check");
    endcase
  endtask

  // a clk cycle counted from the last bit of a codeword, known once its first bit has left
  task automatic cycle_after_codeword(input int number, input int offset, output int target);
    while (current < number || (current == number && !in_codeword))
      @(negedge clk);
    target = first_bit_cycle[number] + CODEWORD_BITS - 1 + offset;
  endtask

  // The APB side raises the request to the core at the rising pclk edge that ends the second access cycle
  // of the MEM_CMD write, not the first, and the core makes the access in the clk cycle that starts at the
  // third rising clk edge after it. That pclk edge is put in the middle of the clk cycle three before the
  // target, by starting the transfer on the last falling pclk edge early enough and stretching the low half
  // period after it.
  task automatic memory_write_at(input logic [10:0] target_address, input logic [127:0] value, input int flags,
                                 input int number, input int offset);
    int target;
    realtime edge_time;
    realtime stretch;
    logic error;
    string where;
    where = $sformatf("target %0d address %0d", target_address[10:8], target_address[7:0]);
    for (int i = 0; i < data_words(target_address[10:8]); i++)
      if (!staging_known[i] || staging[i] !== value[32*i +: 32])
        register_write(REG_DATA0 + 12'(4 * i), value[32*i +: 32], 0);
    cycle_after_codeword(number, offset, target);
    @(negedge clk);
    edge_time = last_clk_rise + (real'(target - 3 - cycle) + 0.5) * period_ns;
    do begin
      @(negedge pclk);
      stretch = edge_time - $realtime - (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
    end while (stretch >= PCLK_PERIOD_NS);
    if (stretch < 0.0) begin
      fail($sformatf("write of %s for cycle %0d comes too late to be placed", where, target));
      return;
    end
    pclk_stretch = stretch;
    apb_free_time = $realtime;

    fork
      automatic int expected = target;
      automatic string name = where;
      begin
        realtime into;
        int access;
        repeat (REQUEST_EDGE) @(posedge pclk);
        into = $realtime - last_clk_rise;
        access = cycle + 3;
        $display("write of %s placed for cycle %0d: pclk edge %.3f ns into cycle %0d, access in cycle %0d",
                 name, expected, into, cycle, access);
        if (access != expected || into < EDGE_MARGIN_NS || period_ns - into < EDGE_MARGIN_NS)
          fail($sformatf("write of %s placed for cycle %0d, access in cycle %0d, pclk edge %.3f ns into its cycle",
                         name, expected, access, into));
      end
    join_none

    memory_command(1'b1, target_address, flags, error);
    last_write_error = error;
    if (error !== ((flags & EXPECT_ERROR) != 0))
      fail($sformatf("memory write of %s: pslverr %0d", where, error));
  endtask

  // A started transfer runs beside the control sequence, so that a reset can be placed against its request edge,
  // the rising pclk edge that ends its second access cycle. That edge is put in the middle of a clk cycle as for a
  // timed memory write.
  task automatic place_request_edge(input int target, input string what, output bit placed);
    realtime edge_time;
    realtime stretch;
    @(negedge clk);
    edge_time = last_clk_rise + (real'(target - 3 - cycle) + 0.5) * period_ns;
    do begin
      @(negedge pclk);
      stretch = edge_time - $realtime - (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
    end while (stretch >= PCLK_PERIOD_NS);
    placed = stretch >= 0.0;
    if (!placed) begin
      fail($sformatf("%s for cycle %0d comes too late to be placed", what, target));
      return;
    end
    pclk_stretch = stretch;
    apb_free_time = $realtime;
    request_edge_time = edge_time;
  endtask

  task automatic run_started(input int number, input logic [11:0] address, input logic [31:0] value,
                             input int flags, input string what);
    int waits;
    int limit;
    logic error;
    limit = address == REG_MEM_CMD ? MEM_CMD_WAIT_LIMIT : REGISTER_WAITS;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #1.0;
    while (apb_pready !== 1'b1 && abandoned_number != number) begin
      waits++;
      if (waits > limit) begin
        fail($sformatf("%s waits more than %0d cycles", what, limit));
        break;
      end
      @(negedge pclk);
      #1.0;
    end

    // an abandoned transfer has left the bus to the control sequence
    if (abandoned_number == number) begin
      if ((flags & ABANDONED) == 0)
        fail({what, " abandoned by the APB reset"});
      else
        $display("%s abandoned by the APB reset after %0d waits", what, waits);
      return;
    end

    error = apb_pslverr;
    if ((flags & ABANDONED) != 0)
      fail($sformatf("%s ended %s before the APB reset", what, ending(error)));
    else if ((flags & EITHER_OUTCOME) != 0)
      $display("%s ended %s", what, ending(error));
    else if (error !== ((flags & EXPECT_ERROR) != 0))
      fail($sformatf("%s: pslverr %0d", what, error));
    else
      $display("%s ended %s in cycle %0d", what, ending(error), cycle);
    last_write_error = error;
    if (address == REG_MEM_CMD && !value[31] && !error)
      for (int i = 0; i < 4; i++)
        staging_known[i] = 1'b0;
    @(negedge pclk);
    if (abandoned_number == number)
      return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
    started_busy = 1'b0;
  endtask

  task automatic start_transfer(input logic [11:0] address, input logic [31:0] value, input int flags,
                                input logic [31:0] number, input int offset, input string what);
    int target;
    bit placed;
    if (started_busy) begin
      fail({what, " starts while the transfer started before it runs"});
      return;
    end
    if (number == START_AT_ONCE) begin
      if ($realtime != apb_free_time)
        @(negedge pclk);
      request_edge_time = $realtime + (REQUEST_EDGE - 0.5) * PCLK_PERIOD_NS;
    end else begin
      if (number == START_PLACED) begin
        @(negedge clk);
        target = cycle + START_LEAD;
      end else
        cycle_after_codeword(int'(number), offset, target);
      place_request_edge(target, what, placed);
      if (!placed)
        return;
    end
    started_count++;
    started_busy = 1'b1;
    $display("%s at %.3f ns in cycle %0d, request edge at %.3f ns", what, $realtime, cycle, request_edge_time);
    fork
      automatic int number_copy = started_count;
      automatic logic [11:0] address_copy = address;
      automatic logic [31:0] value_copy = value;
      automatic int flags_copy = flags;
      automatic string what_copy = what;
      run_started(number_copy, address_copy, value_copy, flags_copy, what_copy);
    join_none
  endtask

  // presetn falls offset_ps after the request edge of the started transfer. The master is reset with the APB
  // side, so it abandons a started transfer still running just after the APB side's reset is asserted. The pin
  // rises on the hold-th falling pclk edge after that, and the next transfer starts in that cycle, the first
  // after release.
  task automatic apb_reset_placed(input int offset_ps, input int hold);
    realtime fall;
    fall = request_edge_time + real'(offset_ps) / 1000.0;
    if (fall < $realtime) begin
      fail($sformatf("presetn placed at %.3f ns, which has passed", fall));
      return;
    end
    #(fall - $realtime);
    drop_apb_reset();
    wait (apb_fall_edges >= 2);
    #1.0;
    if (started_busy) begin
      abandoned_number = started_count;
      started_busy = 1'b0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (hold) @(negedge pclk);
    raise_apb_reset();
    apb_free_time = $realtime;
  endtask

  // rst_n falls offset_ps plus a number of thousandths of a clk period after the request edge of the started
  // transfer, and the sequence goes on once that transfer has ended
  task automatic core_reset_placed(input int offset_ps, input int thousandths, input int next_codeword);
    realtime fall;
    fall = request_edge_time + real'(offset_ps) / 1000.0 + real'(thousandths) / 1000.0 * period_ns;
    if (fall < $realtime) begin
      fail($sformatf("rst_n placed at %.3f ns, which has passed", fall));
      return;
    end
    #(fall - $realtime);
    drop_core_reset(next_codeword);
    wait (!started_busy);
  endtask

  // control sequence
  task automatic final_checks();
    if (in_codeword || current < expected_codewords)
      fail($sformatf("only %0d of %0d codewords detected", current, expected_codewords));
    if (window_bits > 0) begin
      longint rate;
      rate = longint'(window_bits) * 1000000 / longint'(window_last_cycle - window_first_cycle + 1);
      $display("FIGURE bits_per_mcycle %0d", rate);
      $display("FIGURE soft_latency_cycles %0d", soft_latency);
      $display("FIGURE passthrough_cycles %0d", passthrough_cycles);
      $display("FIGURE window_start_ns %0d", longint'(window_first_time));
      $display("FIGURE window_end_ns %0d", longint'(window_last_time));
      if (window_bits < 4 * CODEWORD_BITS)
        fail("throughput window shorter than four codewords");
      if (rate < 1000000)
        fail("detection below one bit per cycle");
      if (soft_latency > SOFT_LATENCY_LIMIT || soft_latency < 0)
        fail($sformatf("soft latency %0d cycles", soft_latency));
      if (passthrough_cycles != 1)
        fail($sformatf("pass-through %0d cycles", passthrough_cycles));
    end
  endtask

  initial begin : control
    logic [319:0] command;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [127:0] data;
    logic [127:0] alternative;
    logic [31:0]  value;
    logic [127:0] memory_value;
    logic         error;
    int           tries;
    int           target_cycle;
    bit           checks_armed;

    checks_armed = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_free_time = -1.0;
    last_write_error = 1'b0;
    last_waits = 0;
    wait (loaded);

    for (control_index = 1; control_index < control_command_count; control_index++) begin
      command = control_commands[control_index];
      op = command[319:312];
      a = command[311:288];
      b = command[287:256];
      data = command[255:128];
      alternative = command[127:0];
      if (op == OP_END)
        break;
      case (op)
        CTL_APB_WRITE:
          register_write(a[11:0], b, int'(data[7:0]));
        CTL_APB_READ: begin
          register_read(a[11:0], int'(data[7:0]), value);
          if ((value & alternative[31:0]) !== (b & alternative[31:0]))
            fail($sformatf("register 0x%03h reads %h, expected %h under mask %h",
                           a[11:0], value, b, alternative[31:0]));
        end
        CTL_OUTPUT: begin
          output_entry[a] = int'(b);
          second_entry[a] = data[31:0] == 32'hffff_ffff ? -1 : int'(data[31:0]);
        end
        CTL_STAGE:
          for (int i = 0; i < 4; i++)
            register_write(REG_DATA0 + 12'(4 * i), data[32*i +: 32], 0);
        CTL_MEM_WRITE:
          memory_write(a[10:0], data, int'(b));
        CTL_MEM_READ:
          check_memory(a[10:0], b[3:0], int'(b[31:8]), data, alternative);
        // the access in the cycle that alternative[31:0] gives after the last bit of codeword alternative[63:32]
        CTL_MEM_WRITE_AT:
          memory_write_at(a[10:0], data, int'(b), int'(alternative[63:32]), int'(alternative[31:0]));
        // a MEM_CMD beside the control sequence, whose access cycle alternative gives as for CTL_MEM_WRITE_AT,
        // unless its codeword field is START_PLACED or START_AT_ONCE
        CTL_MEM_START: begin
          if (a[11])
            for (int i = 0; i < data_words(a[10:8]); i++)
              if (!staging_known[i] || staging[i] !== data[32*i +: 32])
                register_write(REG_DATA0 + 12'(4 * i), data[32*i +: 32], 0);
          start_transfer(REG_MEM_CMD, {a[11], 20'h0, a[10:0]}, int'(b), alternative[63:32],
                         int'(alternative[31:0]), $sformatf("started %s of target %0d address %0d",
                                                             direction(a[11]), a[10:8], a[7:0]));
        end
        CTL_WRITE_START:
          start_transfer(a[11:0], data[31:0], int'(b), alternative[63:32], int'(alternative[31:0]),
                         $sformatf("started write of 0x%03h", a[11:0]));
        CTL_APB_RESET_PLACED:
          apb_reset_placed(int'(b), int'(data[31:0]));
        CTL_CORE_RESET_PLACED:
          core_reset_placed(int'(b), int'(data[31:0]), int'(a));
        CTL_WAIT_CYCLE: begin
          cycle_after_codeword(int'(a), int'(b), target_cycle);
          if (cycle >= target_cycle)
            fail($sformatf("cycle %0d, %0d after the last bit of codeword %0d, passed before the wait for it",
                           target_cycle, int'(b), a));
          while (cycle < target_cycle)
            @(negedge clk);
          $display("control at cycle %0d, %0d after the last bit of codeword %0d", cycle, int'(b), a);
        end
        CTL_POLL_STATUS: begin
          tries = 0;
          forever begin
            memory_read({3'd4, a[7:0]}, 0, memory_value, error);
            if (!error && (memory_value[31:0] & alternative[31:0]) == data[31:0])
              break;
            tries++;
            if (tries >= int'(b)) begin
              fail($sformatf("status word %0d reads %h after %0d tries, waiting for %h under mask %h",
                             a[7:0], memory_value[31:0], tries, data[31:0], alternative[31:0]));
              break;
            end
          end
        end
        CTL_POLL_REGISTER: begin
          tries = 0;
          forever begin
            register_read(a[11:0], 0, value);
            if ((value & alternative[31:0]) == data[31:0])
              break;
            tries++;
            if (tries >= int'(b)) begin
              fail($sformatf("register 0x%03h reads %h after %0d tries, waiting for %h under mask %h",
                             a[11:0], value, tries, data[31:0], alternative[31:0]));
              break;
            end
          end
        end
        CTL_WAIT_CYCLES:
          repeat (int'(b)) @(negedge clk);
        CTL_WAIT_PCLK:
          repeat (int'(b)) @(negedge pclk);
        CTL_WAIT_MARK:
          while (!marks[a[7:0]]) @(negedge clk);
        CTL_SET_MARK:
          marks[a[7:0]] = 1'b1;
        CTL_WAIT_BIT:
          while (current < int'(a) || (current == int'(a) && (!in_codeword || bit_index < int'(b))))
            @(negedge clk);
        // every codeword expected so far has been checked
        CTL_WAIT_DONE:
          while (current < int'(a))
            @(negedge clk);
        CTL_CORE_RESET:
          if (b[0])
            drop_core_reset(int'(a));
          else begin
            // Release on a falling clk edge while pclk is low, so that both the next
            // bus word and the next APB setup phase meet the first rising edges after it.
            do
              @(negedge clk);
            while (pclk !== 1'b0);
            raise_core_reset();
            apb_free_time = $realtime;
          end
        // the command's fields are copied as the fork starts, before the next command replaces them
        CTL_CORE_RESET_LATER:
          fork
            automatic int delay = int'(b);
            automatic int next = int'(a);
            begin
              repeat (delay) @(negedge clk);
              drop_core_reset(next);
            end
          join_none
        // the offset is in ps after a rising clk edge
        CTL_CORE_RESET_AT: begin
          @(posedge clk);
          #(real'(b) / 1000.0);
          drop_core_reset(int'(a));
        end
        CTL_APB_RESET:
          if (b[0])
            drop_apb_reset();
          else begin
            if ($realtime != apb_free_time)
              @(negedge pclk);
            raise_apb_reset();
            apb_free_time = $realtime;
          end
        // The pin falls the given ps after the rising pclk edge that next drives apb_pready high, inside
        // the last cycle of the transfer that follows, which must still end at the next edge. The pin rises
        // again here, so that a transfer can be held across the reset.
        CTL_APB_RESET_AT:
          fork
            automatic realtime offset = real'(b) / 1000.0;
            automatic int hold = int'(a);
            begin
              @(posedge apb_pready);
              if ($realtime - last_pclk_rise >= offset)
                fail("apb_pready rose too late for the presetn offset");
              else begin
                #(last_pclk_rise + offset - $realtime);
                drop_apb_reset();
                repeat (hold) @(negedge pclk);
                raise_apb_reset();
              end
            end
          join_none
        default:
          fail($sformatf("unknown control command %h", op));
      endcase

      // checks start once both resets have been released for the first time
      if (!checks_armed && rst_n && presetn) begin
        checks_armed = 1'b1;
        fork
          begin
            repeat (4) @(negedge pclk);
            checking = 1'b1;
          end
        join_none
      end
    end

    final_checks();
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
