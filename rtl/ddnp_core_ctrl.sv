module ddnp_core_ctrl
  import ddnp_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,

  // configuration crossing
  input  logic             cfg_request,
  input  logic [9:0]       cfg_word,
  output logic             cfg_acknowledge,
  output logic             cfg_invalid,

  // memory access crossing
  input  logic             mem_request,
  input  logic             mem_write,
  input  logic [2:0]       mem_target,
  input  logic [7:0]       mem_address,
  input  logic [127:0]     mem_write_data,
  output logic             mem_acknowledge,
  output logic             mem_error,
  output logic [127:0]     mem_read_data,

  // applied configuration
  output logic             cfg_det_en,
  output logic             cfg_adapt_en,
  output logic             cfg_refresh_en,
  output logic [1:0]       cfg_slot,
  output logic [CTX_W-1:0] cfg_context,

  // status sources
  input  logic             capture_busy,
  input  logic             event_drop,
  input  logic             event_trunc,
  input  logic             event_frame,
  input  logic             det_valid,
  input  logic             det_last,
  input  logic             activity_capture,
  input  logic             activity_detect,
  input  logic             activity_fold,
  input  logic             activity_refresh,
  input  logic [15:0]      refresh_cycles,

  // statistics store client
  output logic             apb_st_request,
  output logic             apb_st_write,
  output logic             apb_st_select,
  output logic [7:0]       apb_st_address,
  output logic [127:0]     apb_st_write_data,
  input  logic             apb_st_grant,

  // parameter store client
  output logic             apb_pa_request,
  output logic             apb_pa_write,
  output logic             apb_pa_select,
  output logic [7:0]       apb_pa_address,
  output logic [63:0]      apb_pa_write_data,
  input  logic             apb_pa_grant,

  // apb writes against a waiting refresh
  input  logic             write_lock,
  input  logic [CTX_W-1:0] write_lock_context,
  output logic             apb_store_write,
  output logic [CTX_W-1:0] apb_store_context,

  input  logic [127:0]     st0_read_data,
  input  logic [127:0]     st1_read_data,
  input  logic [63:0]      pa0_read_data,
  input  logic [63:0]      pa1_read_data
);

  logic         cfg_request_sync;
  logic         cfg_pending;
  logic         cfg_stale;
  logic         cfg_apply;

  logic         mem_request_sync;
  logic         mem_pending;
  logic         mem_complete;
  logic         mem_take;
  logic         mem_owned;
  logic         stale;
  logic [1:0]   reset_tail;
  logic         reset_window;
  logic         waiting_grant;
  logic         reading;
  logic         locked;
  logic         grant;
  logic         cmd_write;
  logic [2:0]   cmd_target;
  logic [7:0]   cmd_address;
  logic [127:0] mem_data;
  logic [127:0] read_word;
  logic [31:0]  status_word;

  logic         codeword_done;
  logic [15:0]  cw_count;
  logic [15:0]  drop_count;
  logic [15:0]  trunc_count;
  logic [15:0]  frame_count;

  // configuration, applied only between captures
  ddnp_handshake_sink u_cfg_sink (
    .clk(clk),
    .reset(core_rst),
    .request(cfg_request),
    .complete(cfg_apply || (cfg_pending && cfg_stale)),
    .request_sync(cfg_request_sync),
    .pending(cfg_pending),
    .acknowledge(cfg_acknowledge)
  );

  // a request already up during the core reset may carry a value from before the reset. it is answered
  // without being applied, and cfg_invalid stays set, so the apb side sends the value it holds now.
  always_ff @(posedge clk) begin
    if (!cfg_request_sync)
      cfg_stale <= 1'b0;
    else if (reset_window)
      cfg_stale <= 1'b1;
  end

  assign cfg_apply = cfg_pending && !cfg_stale && !reset_window && !capture_busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_det_en <= 1'b0;
      cfg_adapt_en <= 1'b0;
      cfg_refresh_en <= 1'b0;
      cfg_slot <= '0;
      cfg_context <= '0;
      cfg_invalid <= 1'b1;
    end else if (cfg_apply) begin
      {cfg_context, cfg_slot, cfg_refresh_en, cfg_adapt_en, cfg_det_en} <= cfg_word;
      cfg_invalid <= 1'b0;
    end
  end

  // memory access
  ddnp_handshake_sink u_mem_sink (
    .clk(clk),
    .reset(core_rst),
    .request(mem_request),
    .complete(mem_complete),
    .request_sync(mem_request_sync),
    .pending(mem_pending),
    .acknowledge(mem_acknowledge)
  );

  // a request already up while the core was in reset is answered with an error and no access.
  // the request synchronizer lags by up to three cycles, so the decision waits that long after the reset.
  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], core_rst};
  end

  assign reset_window = core_rst || (|reset_tail);

  always_ff @(posedge clk) begin
    if (!mem_request_sync)
      stale <= 1'b0;
    else if (reset_window)
      stale <= 1'b1;
  end

  assign mem_take = mem_pending && !waiting_grant && !reading && !stale && !reset_window;
  assign grant = apb_st_grant || apb_pa_grant;

  // An APB reset drops the request of a command already taken, which still completes. Its completion must not
  // answer a request sent after that reset, so it acknowledges only while the request that it took is up.
  always_ff @(posedge clk) begin
    if (core_rst)
      mem_owned <= 1'b0;
    else if (mem_take)
      mem_owned <= 1'b1;
    else if (!mem_request_sync)
      mem_owned <= 1'b0;
  end

  assign mem_complete = (mem_pending && stale) || (mem_owned && ((waiting_grant && grant && cmd_write) || reading));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting_grant <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (mem_take)
        waiting_grant <= !mem_target[2];
      else if (grant)
        waiting_grant <= 1'b0;
      reading <= (mem_take && mem_target[2]) || (waiting_grant && grant && !cmd_write);
    end
  end

  always_ff @(posedge clk) begin
    if (mem_take) begin
      cmd_write <= mem_write;
      cmd_target <= mem_target;
      cmd_address <= mem_address;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_pending && !waiting_grant && !reading)
      mem_error <= stale;
  end

  // status page
  always_comb begin
    status_word = '0;
    if (cmd_address[7:3] == 5'd0) begin
      case (cmd_address[2:0])
        3'd0: status_word[15:0] = cw_count;
        3'd1: status_word[15:0] = drop_count;
        3'd2: status_word[15:0] = trunc_count;
        3'd3: status_word[15:0] = frame_count;
        3'd4: status_word[12:0] = {cfg_context, 2'd0, cfg_slot, 1'b0, cfg_refresh_en, cfg_adapt_en, cfg_det_en};
        3'd5: status_word[15:0] = refresh_cycles;
        3'd6: status_word[3:0] = {activity_refresh, activity_fold, activity_detect, activity_capture};
        default: status_word = '0;
      endcase
    end
  end

  // read response, zero above the width of the target
  always_comb begin
    if (cmd_target[2])
      read_word = {96'd0, status_word};
    else if (cmd_target[1])
      read_word = {64'd0, cmd_target[0] ? pa1_read_data : pa0_read_data};
    else
      read_word = cmd_target[0] ? st1_read_data : st0_read_data;
  end

  // one word register carries the write data in and the read data out
  always_ff @(posedge clk) begin
    if (mem_take)
      mem_data <= mem_write_data;
    else if (reading)
      mem_data <= read_word;
  end

  assign mem_read_data = mem_data;

  // a write to the context of a refresh that can no longer be cancelled waits for its end
  assign locked = cmd_write && write_lock && cmd_address[7:3] == write_lock_context;

  // store clients
  assign apb_st_request = waiting_grant && !cmd_target[1] && !locked;
  assign apb_st_write = cmd_write;
  assign apb_st_select = cmd_target[0];
  assign apb_st_address = cmd_address;
  assign apb_st_write_data = mem_data;

  assign apb_pa_request = waiting_grant && cmd_target[1] && !locked;
  assign apb_pa_write = cmd_write;
  assign apb_pa_select = cmd_target[0];
  assign apb_pa_address = cmd_address;
  assign apb_pa_write_data = mem_data[63:0];

  assign apb_store_write = grant && cmd_write;
  assign apb_store_context = cmd_address[7:3];

  // counters
  // the last bit of a codeword is taken from the east output registers, so it is registered here first
  always_ff @(posedge clk) begin
    codeword_done <= det_valid && det_last;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cw_count <= '0;
      drop_count <= '0;
      trunc_count <= '0;
      frame_count <= '0;
    end else begin
      if (codeword_done)
        cw_count <= cw_count + 16'd1;
      if (event_drop)
        drop_count <= drop_count + 16'd1;
      if (event_trunc)
        trunc_count <= trunc_count + 16'd1;
      if (event_frame)
        frame_count <= frame_count + 16'd1;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    ({cfg_context, cfg_slot, cfg_refresh_en, cfg_adapt_en, cfg_det_en} ==
     $past({cfg_context, cfg_slot, cfg_refresh_en, cfg_adapt_en, cfg_det_en})) || !$past(capture_busy))
    else $error("configuration applied during a capture");

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(apb_st_grant && !apb_st_request) && !(apb_pa_grant && !apb_pa_request))
    else $error("store grant without an apb request");

endmodule
