module ddnp_shadow
  import ddnp_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,

  // capture and read state
  input  logic                   capture_start,
  input  logic                   capture_start_buffer,
  input  logic [1:0]             buffer_full,
  input  logic                   last_completed,
  input  logic [2*CTX_W-1:0]     buffer_context,
  input  logic                   reading,
  input  logic                   read_bank,
  input  logic                   read_last,
  input  logic                   det_start,

  // codewords whose fold or refresh is still to come
  input  logic [1:0]             post_pending,

  // parameter store
  output logic                   shadow_pa_request,
  output logic [7:0]             shadow_pa_address,
  input  logic                   shadow_pa_grant,
  input  logic [63:0]            pa0_read_data,
  input  logic [63:0]            pa1_read_data,

  // banks
  output logic [1:0]             bank_loaded,
  output logic [2*COEF_BITS-1:0] shadow_coef,
  output logic [2*MEAN_BITS-1:0] shadow_mean,
  output logic [2*LV_BITS-1:0]   shadow_lv
);

  localparam int PATTERN_COEF = TAPS * COEF_W;
  localparam int PATTERN_MEAN = 2 * MEAN_W;

  logic [1:0] load_needed_q;
  logic [1:0] loaded_q;
  logic [1:0] bank_busy_q;
  logic [2:0] release_count_q;
  logic       release_bank_q;
  logic       loading_q;
  logic       load_bank_q;
  logic [3:0] issued_q;
  logic       data_valid_q;
  logic       load_done;
  logic [1:0] waiting;
  logic [1:0] ready;
  logic       load_go;
  logic       load_go_bank;
  logic [1:0] bank_gclk;

  // load order
  for (genvar b = 0; b < 2; b++) begin : g_ready
    logic older_waiting;

    assign waiting[b] = buffer_full[b] && !(reading && (read_bank == 1'(b)));

    // a complete codeword in the other buffer goes first unless this one completed before it
    assign older_waiting = waiting[1-b] && (!buffer_full[b] || (last_completed == 1'(b)));

    // the detection start is excluded because post_pending counts it one cycle later
    assign ready[b] = load_needed_q[b] && !bank_busy_q[b] && !older_waiting
                      && (post_pending <= 2'd1) && !det_start;
  end

  assign load_go = !loading_q && (|ready);
  assign load_go_bank = !ready[0];
  assign load_done = data_valid_q && (issued_q == 4'd8);

  // a capture that restarts in a buffer during its load gets its own load straight after,
  // long before it can complete, so the flag needs no guard against the earlier load
  for (genvar b = 0; b < 2; b++) begin : g_loaded
    assign bank_loaded[b] = loaded_q[b] || (load_done && (load_bank_q == 1'(b)));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_needed_q <= 2'b00;
      loaded_q <= 2'b00;
      loading_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (capture_start && (capture_start_buffer == 1'(b))) begin
          load_needed_q[b] <= 1'b1;
          loaded_q[b] <= 1'b0;
        end else begin
          if (load_go && (load_go_bank == 1'(b)))
            load_needed_q[b] <= 1'b0;
          loaded_q[b] <= bank_loaded[b];
        end
      end
      if (load_go)
        loading_q <= 1'b1;
      else if (load_done)
        loading_q <= 1'b0;
      data_valid_q <= shadow_pa_request && shadow_pa_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_bank_q <= load_go_bank;
      issued_q <= 4'd0;
    end else if (shadow_pa_request && shadow_pa_grant) begin
      issued_q <= issued_q + 4'd1;
    end
  end

  // eight pattern words of the codeword's context
  assign shadow_pa_request = loading_q && !issued_q[3];
  assign shadow_pa_address = {buffer_context[load_bank_q*CTX_W +: CTX_W], issued_q[2:0]};

  // bank in use from the first read until the last sample has left the branch metrics
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_busy_q <= 2'b00;
      release_count_q <= 3'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (det_start && (read_bank == 1'(b)))
          bank_busy_q[b] <= 1'b1;
        else if ((release_count_q == 3'd1) && (release_bank_q == 1'(b)))
          bank_busy_q[b] <= 1'b0;
      end
      if (read_last)
        release_count_q <= 3'd6;
      else if (release_count_q != 3'd0)
        release_count_q <= release_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last)
      release_bank_q <= read_bank;
  end

  // banks shift one pattern word in per read, pattern 0 first
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 shift;
    logic [COEF_BITS-1:0] coef_q;
    logic [MEAN_BITS-1:0] mean_q;
    logic [LV_BITS-1:0]   lv_q;

    assign shift = data_valid_q && (load_bank_q == 1'(b));

    ddnp_clock_gate u_gate (
      .clk(clk),
      .enable(shift || core_rst),
      .scan_en(scan_en),
      .gated_clk(bank_gclk[b])
    );

    always_ff @(posedge bank_gclk[b]) begin
      coef_q <= {pa0_read_data[PATTERN_COEF-1:0], coef_q[COEF_BITS-1:PATTERN_COEF]};
      mean_q <= {pa1_read_data[PATTERN_MEAN-1:0], mean_q[MEAN_BITS-1:PATTERN_MEAN]};
      lv_q <= {pa1_read_data[PATTERN_MEAN +: LV_W], lv_q[LV_BITS-1:LV_W]};
    end

    assign shadow_coef[b*COEF_BITS +: COEF_BITS] = coef_q;
    assign shadow_mean[b*MEAN_BITS +: MEAN_BITS] = mean_q;
    assign shadow_lv[b*LV_BITS +: LV_BITS] = lv_q;

    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      !(shift && bank_busy_q[b]))
      else $error("shadow bank written while in use");
  end

endmodule
