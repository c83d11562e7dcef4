module ddnp_apb_regs (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         scan_en,
  input  logic         core_reset,

  // apb slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // configuration crossing
  output logic         cfg_request,
  output logic [9:0]   cfg_word,
  input  logic         cfg_acknowledge,
  input  logic         cfg_invalid,

  // memory access crossing
  output logic         mem_request,
  output logic         mem_write,
  output logic [2:0]   mem_target,
  output logic [7:0]   mem_address,
  output logic [127:0] mem_write_data,
  input  logic         mem_acknowledge,
  input  logic         mem_error,
  input  logic [127:0] mem_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4444_4E50;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_MEM_CMD = 3'd3;

  logic         pready_q;
  logic         pslverr_q;
  logic [31:0]  prdata_q;
  logic [11:2]  paddr_q;
  logic         pwrite_q;
  logic         start;
  logic         listed;
  logic [2:0]   index;
  logic [31:0]  read_value;

  logic [9:0]   ctrl_q;
  logic         ctrl_write;
  logic         ctrl_gclk;
  logic         cfg_changed;
  logic         cfg_send;
  logic         cfg_launch;
  logic         cfg_done;
  logic         cfg_acked;
  logic         cfg_invalid_sync;
  logic         cfg_sync;

  logic         core_reset_status;
  logic         cmd_write;
  logic         cmd_error;
  logic         cmd_gclk;
  logic         mem_start;
  logic         mem_active;
  logic         mem_sent;
  logic         mem_launch;
  logic         mem_done;
  logic         mem_finish;
  logic         mem_fail;
  logic         response_load;
  logic         command_reset;
  logic [3:0]   data_write;
  logic [3:0]   data_gclk;

  // The address and direction are registered in every cycle and decoded in the access phase, where the
  // protocol still holds them. No input then reaches a clock gate's enable or the read mux before a register.
  always_ff @(posedge pclk) begin
    paddr_q <= apb_paddr[11:2];
    pwrite_q <= apb_pwrite;
  end

  // transfer start, in the first cycle of the access phase
  assign start = apb_psel && apb_penable && !pready_q && !mem_active && !apb_rst;
  assign listed = (paddr_q[11:5] == 7'd0);
  assign index = paddr_q[4:2];

  // register writes
  assign ctrl_write = start && pwrite_q && listed && (index == REG_CTRL);
  assign cmd_write = start && pwrite_q && listed && (index == REG_MEM_CMD);

  for (genvar i = 0; i < 4; i++) begin : g_data_write
    assign data_write[i] = start && pwrite_q && listed && (index == 3'(4 + i));
  end

  // errors known at the write end the transfer at once, with no access
  assign cmd_error = (apb_pwdata[10:8] > 3'd4) || ((apb_pwdata[10:8] == 3'd4) && apb_pwdata[31]) || core_reset_status;
  assign mem_start = cmd_write && !cmd_error;

  // ctrl
  ddnp_clock_gate u_ctrl_gate (
    .clk(pclk),
    .enable(ctrl_write || apb_rst),
    .scan_en(scan_en),
    .gated_clk(ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (apb_rst)
      ctrl_q <= '0;
    else
      ctrl_q <= {apb_pwdata[12:8], apb_pwdata[5:4], apb_pwdata[2:0]};
  end

  // An APB reset clears the memory command and data one cycle after it drops their request. The core sees the
  // request fall within one pclk cycle, so it never takes a word that is changing.
  assign command_reset = apb_rst && !mem_request;

  // mem_cmd
  ddnp_clock_gate u_cmd_gate (
    .clk(pclk),
    .enable(cmd_write || command_reset),
    .scan_en(scan_en),
    .gated_clk(cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    if (apb_rst) begin
      mem_write <= 1'b0;
      mem_target <= '0;
      mem_address <= '0;
    end else begin
      mem_write <= apb_pwdata[31];
      mem_target <= apb_pwdata[10:8];
      mem_address <= apb_pwdata[7:0];
    end
  end

  // data0 to data3, written by apb or loaded with the response, which after a write returns the same words
  assign response_load = mem_sent && mem_done && !mem_error;

  for (genvar i = 0; i < 4; i++) begin : g_data
    ddnp_clock_gate u_data_gate (
      .clk(pclk),
      .enable(data_write[i] || response_load || command_reset),
      .scan_en(scan_en),
      .gated_clk(data_gclk[i])
    );

    logic [31:0] data_q;

    always_ff @(posedge data_gclk[i]) begin
      if (apb_rst)
        data_q <= '0;
      else if (response_load)
        data_q <= mem_read_data[32*i +: 32];
      else
        data_q <= apb_pwdata;
    end

    assign mem_write_data[32*i +: 32] = data_q;
  end

  // core state seen from pclk
  ddnp_sync u_core_reset_status_sync (
    .clk(pclk),
    .data_in(core_reset),
    .data_out(core_reset_status)
  );

  ddnp_sync u_cfg_invalid_sync (
    .clk(pclk),
    .data_in(cfg_invalid),
    .data_out(cfg_invalid_sync)
  );

  // configuration crossing
  // the word in flight has no reset, so an apb reset can never hand the core a mixture of old and reset bits
  assign cfg_changed = (cfg_word != ctrl_q);
  // nothing is sent while the core is seen in reset; the value sent after it is the one held then
  assign cfg_send = (!cfg_acked || cfg_changed || cfg_invalid_sync) && !core_reset_status;

  ddnp_handshake_source u_cfg_source (
    .clk(pclk),
    .reset(apb_rst),
    .send(cfg_send),
    .acknowledge(cfg_acknowledge),
    .request(cfg_request),
    .launch(cfg_launch),
    .done(cfg_done)
  );

  always_ff @(posedge pclk) begin
    if (cfg_launch)
      cfg_word <= ctrl_q;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst || cfg_launch)
      cfg_acked <= 1'b0;
    else if (cfg_done)
      cfg_acked <= 1'b1;
  end

  assign cfg_sync = cfg_acked && !cfg_changed && !cfg_invalid_sync;

  // memory access crossing
  // a core reset ends the apb transfer at once, but the request stays up until the core answers it,
  // so the handshake is never withdrawn. only the answer to a request sent for the open transfer ends it.
  ddnp_handshake_source u_mem_source (
    .clk(pclk),
    .reset(apb_rst),
    .send(mem_active && !mem_sent),
    .acknowledge(mem_acknowledge),
    .request(mem_request),
    .launch(mem_launch),
    .done(mem_done)
  );

  assign mem_finish = (mem_active && core_reset_status) || (mem_sent && mem_done);
  assign mem_fail = (mem_active && core_reset_status) || (mem_sent && mem_done && mem_error);

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      mem_active <= 1'b0;
      mem_sent <= 1'b0;
    end else if (mem_start) begin
      mem_active <= 1'b1;
    end else if (mem_finish) begin
      mem_active <= 1'b0;
      mem_sent <= 1'b0;
    end else if (mem_launch) begin
      mem_sent <= 1'b1;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (listed) begin
      case (index)
        REG_ID: read_value = BLOCK_ID;
        REG_CTRL: read_value = {19'd0, ctrl_q[9:5], 2'd0, ctrl_q[4:3], 1'b0, ctrl_q[2:0]};
        REG_STATUS: read_value = {30'd0, core_reset_status, cfg_sync};
        REG_MEM_CMD: read_value = {mem_write, 20'd0, mem_target, mem_address};
        default: read_value = mem_write_data[32*index[1:0] +: 32];
      endcase
    end
  end

  // apb response
  always_ff @(posedge pclk) begin
    if (apb_rst)
      pready_q <= 1'b0;
    else
      pready_q <= (start && !mem_start) || mem_finish;
  end

  always_ff @(posedge pclk) begin
    pslverr_q <= (cmd_write && cmd_error) || mem_fail;
    prdata_q <= (start && !pwrite_q) ? read_value : 32'd0;
  end

  assign apb_pready = pready_q && !apb_rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Wait bound of a memory access. A write can also wait for the end of a refresh of its context, up to
  // 3,500 clk cycles or 659 pclk cycles more, and the APB side cannot tell that wait from others. The first
  // access after an APB reset can wait as long again for a write that the core took before the reset.
  logic [10:0] wait_cycles;
  logic        after_reset;

  always_ff @(posedge pclk) begin
    if (!mem_active)
      wait_cycles <= '0;
    else if (wait_cycles != 11'd2047)
      wait_cycles <= wait_cycles + 11'd1;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst)
      after_reset <= 1'b1;
    else if (mem_finish)
      after_reset <= 1'b0;
  end

  assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
    !mem_active || wait_cycles <= (mem_write ? 11'd699 : 11'd40) + (after_reset ? 11'd659 : 11'd0))
    else $error("memory access waited longer than its bound");

  // crossing data held while its request is up
  assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
    !(cfg_request && $past(cfg_request)) || (cfg_word == $past(cfg_word)))
    else $error("configuration word changed under its request");

  assert property (@(posedge pclk) disable iff (apb_rst !== 1'b0)
    !(mem_request && $past(mem_request) && $past(mem_sent)) ||
    ({mem_write, mem_target, mem_address, mem_write_data} == $past({mem_write, mem_target, mem_address, mem_write_data})))
    else $error("memory command changed under its request");

endmodule
