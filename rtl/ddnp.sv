module ddnp
  import ddnp_pkg::*;
(
  input  logic              clk,
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic              bus_in_valid,
  input  logic              bus_in_first,
  input  logic [1:0]        bus_in_slot,
  input  logic [31:0]       bus_in_data,
  output logic              bus_out_valid,
  output logic              bus_out_first,
  output logic [1:0]        bus_out_slot,
  output logic [31:0]       bus_out_data,

  output logic              det_valid,
  output logic              det_first,
  output logic              det_last,
  output logic              det_bit,
  output logic [LLR_W-1:0]  det_llr,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr
);

  // resets
  logic core_rst;
  logic apb_rst;

  ddnp_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_out(core_rst)
  );

  ddnp_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset_out(apb_rst)
  );

  // scan stitching after placement drives these
  assign scan_out = 8'h00;

  // bus stage
  ddnp_bus_stage u_bus_stage (
    .clk(clk),
    .bus_in_valid(bus_in_valid),
    .bus_in_first(bus_in_first),
    .bus_in_slot(bus_in_slot),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_first(bus_out_first),
    .bus_out_slot(bus_out_slot),
    .bus_out_data(bus_out_data)
  );

  // applied configuration
  logic              cfg_det_en;
  logic              cfg_adapt_en;
  logic              cfg_refresh_en;
  logic [1:0]        cfg_slot;
  logic [CTX_W-1:0]  cfg_context;

  // capture
  logic              capture_buffer;
  logic              capture_start;
  logic              capture_start_buffer;
  logic [1:0]        buffer_full;
  logic              last_completed;
  logic [2*CTX_W-1:0] buffer_context;
  logic [1:0]        buffer_adapt;
  logic [1:0]        buffer_refresh;
  logic              line_write;
  logic [7:0]        line_address;
  logic [127:0]      line_data;
  logic              capture_busy;
  logic              activity_capture;
  logic              event_drop;
  logic              event_trunc;
  logic              event_frame;
  logic              read_last;
  logic              read_bank;

  ddnp_capture u_capture (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .word_valid(bus_out_valid),
    .word_first(bus_out_first),
    .word_slot(bus_out_slot),
    .word_data(bus_out_data),
    .cfg_det_en(cfg_det_en),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_refresh_en(cfg_refresh_en),
    .cfg_slot(cfg_slot),
    .cfg_context(cfg_context),
    .read_last(read_last),
    .read_bank(read_bank),
    .capture_buffer(capture_buffer),
    .capture_start(capture_start),
    .capture_start_buffer(capture_start_buffer),
    .buffer_full(buffer_full),
    .last_completed(last_completed),
    .buffer_context(buffer_context),
    .buffer_adapt(buffer_adapt),
    .buffer_refresh(buffer_refresh),
    .line_write(line_write),
    .line_address(line_address),
    .line_data(line_data),
    .capture_busy(capture_busy),
    .activity_capture(activity_capture),
    .event_drop(event_drop),
    .event_trunc(event_trunc),
    .event_frame(event_frame)
  );

  // sample buffers and read
  logic              sb0_enable;
  logic              sb0_write;
  logic [7:0]        sb0_address;
  logic [127:0]      sb0_read_data;
  logic              sb1_enable;
  logic              sb1_write;
  logic [7:0]        sb1_address;
  logic [127:0]      sb1_read_data;
  logic [1:0]        bank_loaded;
  logic              reading;
  logic              det_start;
  logic              activity_detect;
  logic [2*CTX_W-1:0] bank_context;
  logic [1:0]        bank_adapt;
  logic [1:0]        bank_refresh;
  logic              win_valid;
  logic              win_first;
  logic              win_last;
  logic [WINDOW_COPIES-1:0]             win_bank;
  logic [WINDOW_COPIES-1:0][TAPS*8-1:0] win_x;

  ddnp_sram_256x128 u_sb0 (
    .clk(clk),
    .enable(sb0_enable),
    .write(sb0_write),
    .address(sb0_address),
    .write_data(line_data),
    .read_data(sb0_read_data)
  );

  ddnp_sram_256x128 u_sb1 (
    .clk(clk),
    .enable(sb1_enable),
    .write(sb1_write),
    .address(sb1_address),
    .write_data(line_data),
    .read_data(sb1_read_data)
  );

  ddnp_sample_read u_sample_read (
    .clk(clk),
    .core_rst(core_rst),
    .buffer_full(buffer_full),
    .last_completed(last_completed),
    .buffer_context(buffer_context),
    .buffer_adapt(buffer_adapt),
    .buffer_refresh(buffer_refresh),
    .bank_loaded(bank_loaded),
    .line_write(line_write),
    .capture_buffer(capture_buffer),
    .line_address(line_address),
    .sb0_enable(sb0_enable),
    .sb0_write(sb0_write),
    .sb0_address(sb0_address),
    .sb0_read_data(sb0_read_data),
    .sb1_enable(sb1_enable),
    .sb1_write(sb1_write),
    .sb1_address(sb1_address),
    .sb1_read_data(sb1_read_data),
    .reading(reading),
    .read_bank(read_bank),
    .read_last(read_last),
    .det_start(det_start),
    .activity_detect(activity_detect),
    .bank_context(bank_context),
    .bank_adapt(bank_adapt),
    .bank_refresh(bank_refresh),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_last(win_last),
    .win_bank(win_bank),
    .win_x(win_x)
  );

  // shadow banks
  logic [1:0]             post_pending;
  logic                   shadow_pa_request;
  logic [7:0]             shadow_pa_address;
  logic                   shadow_pa_grant;
  logic [63:0]            pa0_read_data;
  logic [63:0]            pa1_read_data;
  logic [2*COEF_BITS-1:0] shadow_coef;
  logic [2*MEAN_BITS-1:0] shadow_mean;
  logic [2*LV_BITS-1:0]   shadow_lv;

  ddnp_shadow u_shadow (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .capture_start(capture_start),
    .capture_start_buffer(capture_start_buffer),
    .buffer_full(buffer_full),
    .last_completed(last_completed),
    .buffer_context(buffer_context),
    .reading(reading),
    .read_bank(read_bank),
    .read_last(read_last),
    .det_start(det_start),
    .post_pending(post_pending),
    .shadow_pa_request(shadow_pa_request),
    .shadow_pa_address(shadow_pa_address),
    .shadow_pa_grant(shadow_pa_grant),
    .pa0_read_data(pa0_read_data),
    .pa1_read_data(pa1_read_data),
    .bank_loaded(bank_loaded),
    .shadow_coef(shadow_coef),
    .shadow_mean(shadow_mean),
    .shadow_lv(shadow_lv)
  );

  // detection; the ports have their own registers and the core reads a copy
  logic det_bank;
  logic post_valid;
  logic post_first;
  logic post_last;
  logic post_bit;

  ddnp_detect u_detect (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_last(win_last),
    .win_bank(win_bank),
    .win_x(win_x),
    .shadow_coef(shadow_coef),
    .shadow_mean(shadow_mean),
    .shadow_lv(shadow_lv),
    .det_valid(det_valid),
    .det_first(det_first),
    .det_last(det_last),
    .det_bit(det_bit),
    .det_llr(det_llr),
    .det_bank(det_bank),
    .post_valid(post_valid),
    .post_first(post_first),
    .post_last(post_last),
    .post_bit(post_bit)
  );

  // apb registers and core control
  logic         cfg_request;
  logic [9:0]   cfg_word;
  logic         cfg_acknowledge;
  logic         cfg_invalid;
  logic         mem_request;
  logic         mem_write;
  logic [2:0]   mem_target;
  logic [7:0]   mem_address;
  logic [127:0] mem_write_data;
  logic         mem_acknowledge;
  logic         mem_error;
  logic [127:0] mem_read_data;
  logic         activity_fold;
  logic         activity_refresh;
  logic [15:0]  refresh_cycles;
  logic         apb_st_request;
  logic         apb_st_write;
  logic         apb_st_select;
  logic [7:0]   apb_st_address;
  logic [127:0] apb_st_write_data;
  logic         apb_st_grant;
  logic         apb_pa_request;
  logic         apb_pa_write;
  logic         apb_pa_select;
  logic [7:0]   apb_pa_address;
  logic [63:0]  apb_pa_write_data;
  logic         apb_pa_grant;
  logic [127:0] st0_read_data;
  logic [127:0] st1_read_data;

  // apb writes against a waiting refresh
  logic             write_lock;
  logic [CTX_W-1:0] write_lock_context;
  logic             apb_store_write;
  logic [CTX_W-1:0] apb_store_context;

  ddnp_apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst(apb_rst),
    .scan_en(scan_en),
    .core_reset(core_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_request(cfg_request),
    .cfg_word(cfg_word),
    .cfg_acknowledge(cfg_acknowledge),
    .cfg_invalid(cfg_invalid),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_target(mem_target),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_acknowledge(mem_acknowledge),
    .mem_error(mem_error),
    .mem_read_data(mem_read_data)
  );

  ddnp_core_ctrl u_core_ctrl (
    .clk(clk),
    .core_rst(core_rst),
    .cfg_request(cfg_request),
    .cfg_word(cfg_word),
    .cfg_acknowledge(cfg_acknowledge),
    .cfg_invalid(cfg_invalid),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_target(mem_target),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_acknowledge(mem_acknowledge),
    .mem_error(mem_error),
    .mem_read_data(mem_read_data),
    .cfg_det_en(cfg_det_en),
    .cfg_adapt_en(cfg_adapt_en),
    .cfg_refresh_en(cfg_refresh_en),
    .cfg_slot(cfg_slot),
    .cfg_context(cfg_context),
    .capture_busy(capture_busy),
    .event_drop(event_drop),
    .event_trunc(event_trunc),
    .event_frame(event_frame),
    .det_valid(post_valid),
    .det_last(post_last),
    .activity_capture(activity_capture),
    .activity_detect(activity_detect),
    .activity_fold(activity_fold),
    .activity_refresh(activity_refresh),
    .refresh_cycles(refresh_cycles),
    .apb_st_request(apb_st_request),
    .apb_st_write(apb_st_write),
    .apb_st_select(apb_st_select),
    .apb_st_address(apb_st_address),
    .apb_st_write_data(apb_st_write_data),
    .apb_st_grant(apb_st_grant),
    .apb_pa_request(apb_pa_request),
    .apb_pa_write(apb_pa_write),
    .apb_pa_select(apb_pa_select),
    .apb_pa_address(apb_pa_address),
    .apb_pa_write_data(apb_pa_write_data),
    .apb_pa_grant(apb_pa_grant),
    .write_lock(write_lock),
    .write_lock_context(write_lock_context),
    .apb_store_write(apb_store_write),
    .apb_store_context(apb_store_context),
    .st0_read_data(st0_read_data),
    .st1_read_data(st1_read_data),
    .pa0_read_data(pa0_read_data),
    .pa1_read_data(pa1_read_data)
  );

  // adaptation and fold
  logic                           fold_reading;
  logic [2:0]                     acc_read_pattern;
  logic                           acc_clear;
  logic                           fold_reading_next;
  logic [2:0]                     acc_read_pattern_next;
  logic [ST0_F*PRODUCT_SUM_W-1:0] acc_st0;
  logic [ACC_ST1_W-1:0]           acc_st1;
  logic                           fold_start;
  logic [CTX_W-1:0]               fold_context;
  logic                           fold_refresh;
  logic                           codeword_skip;
  logic                           fold_st_hold;
  logic                           fold_st_enable;
  logic                           fold_st_write;
  logic [7:0]                     fold_st_address;
  logic [127:0]                   fold_st0_write_data;
  logic [127:0]                   fold_st1_write_data;
  logic                           fold_done;
  logic                           fold_done_refresh;
  logic [CTX_W-1:0]               fold_done_context;

  ddnp_adapt u_adapt (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_x(win_x[0][SAMPLE_W-1:0]),
    .det_valid(post_valid),
    .det_first(post_first),
    .det_last(post_last),
    .det_bit(post_bit),
    .det_bank(det_bank),
    .bank_context(bank_context),
    .bank_adapt(bank_adapt),
    .bank_refresh(bank_refresh),
    .fold_reading(fold_reading),
    .acc_read_pattern(acc_read_pattern),
    .acc_clear(acc_clear),
    .fold_reading_next(fold_reading_next),
    .acc_read_pattern_next(acc_read_pattern_next),
    .acc_st0(acc_st0),
    .acc_st1(acc_st1),
    .fold_start(fold_start),
    .fold_context(fold_context),
    .fold_refresh(fold_refresh),
    .codeword_skip(codeword_skip)
  );

  ddnp_fold u_fold (
    .clk(clk),
    .core_rst(core_rst),
    .fold_start(fold_start),
    .fold_context(fold_context),
    .fold_refresh(fold_refresh),
    .fold_reading(fold_reading),
    .acc_read_pattern(acc_read_pattern),
    .acc_clear(acc_clear),
    .fold_reading_next(fold_reading_next),
    .acc_read_pattern_next(acc_read_pattern_next),
    .acc_st0(acc_st0),
    .acc_st1(acc_st1),
    .fold_st_hold(fold_st_hold),
    .fold_st_enable(fold_st_enable),
    .fold_st_write(fold_st_write),
    .fold_st_address(fold_st_address),
    .fold_st0_write_data(fold_st0_write_data),
    .fold_st1_write_data(fold_st1_write_data),
    .st0_read_data(st0_read_data),
    .st1_read_data(st1_read_data),
    .fold_done(fold_done),
    .fold_done_refresh(fold_done_refresh),
    .fold_done_context(fold_done_context),
    .activity_fold(activity_fold)
  );

  // refresh engine
  logic         refresh_st_request;
  logic [7:0]   refresh_st_address;
  logic         refresh_st_grant;
  logic         refresh_pa_request;
  logic [7:0]   refresh_pa_address;
  logic [63:0]  refresh_pa0_write_data;
  logic [63:0]  refresh_pa1_write_data;
  logic         refresh_pa_grant;

  ddnp_refresh u_refresh (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .det_start(det_start),
    .det_start_context(buffer_context[read_bank*CTX_W +: CTX_W]),
    .det_start_refresh(buffer_adapt[read_bank] && buffer_refresh[read_bank]),
    .codeword_skip(codeword_skip),
    .fold_done(fold_done),
    .fold_done_refresh(fold_done_refresh),
    .fold_done_context(fold_done_context),
    .fold_busy(activity_fold),
    .post_pending(post_pending),
    .refresh_cycles(refresh_cycles),
    .activity_refresh(activity_refresh),
    .apb_store_write(apb_store_write),
    .apb_store_context(apb_store_context),
    .write_lock(write_lock),
    .write_lock_context(write_lock_context),
    .refresh_st_request(refresh_st_request),
    .refresh_st_address(refresh_st_address),
    .refresh_st_grant(refresh_st_grant),
    .st0_read_data(st0_read_data),
    .st1_read_data(st1_read_data),
    .refresh_pa_request(refresh_pa_request),
    .refresh_pa_address(refresh_pa_address),
    .refresh_pa0_write_data(refresh_pa0_write_data),
    .refresh_pa1_write_data(refresh_pa1_write_data),
    .refresh_pa_grant(refresh_pa_grant)
  );

  // statistics store
  logic         st0_enable;
  logic         st0_write;
  logic [7:0]   st0_address;
  logic [127:0] st0_write_data;
  logic         st1_enable;
  logic         st1_write;
  logic [7:0]   st1_address;
  logic [127:0] st1_write_data;

  ddnp_st_arbiter u_st_arbiter (
    .fold_st_hold(fold_st_hold),
    .fold_st_enable(fold_st_enable),
    .fold_st_write(fold_st_write),
    .fold_st_address(fold_st_address),
    .fold_st0_write_data(fold_st0_write_data),
    .fold_st1_write_data(fold_st1_write_data),
    .refresh_st_request(refresh_st_request),
    .refresh_st_address(refresh_st_address),
    .refresh_st_grant(refresh_st_grant),
    .apb_st_request(apb_st_request),
    .apb_st_write(apb_st_write),
    .apb_st_select(apb_st_select),
    .apb_st_address(apb_st_address),
    .apb_st_write_data(apb_st_write_data),
    .apb_st_grant(apb_st_grant),
    .st0_enable(st0_enable),
    .st0_write(st0_write),
    .st0_address(st0_address),
    .st0_write_data(st0_write_data),
    .st1_enable(st1_enable),
    .st1_write(st1_write),
    .st1_address(st1_address),
    .st1_write_data(st1_write_data)
  );

  ddnp_sram_256x128 u_st0 (
    .clk(clk),
    .enable(st0_enable),
    .write(st0_write),
    .address(st0_address),
    .write_data(st0_write_data),
    .read_data(st0_read_data)
  );

  ddnp_sram_256x128 u_st1 (
    .clk(clk),
    .enable(st1_enable),
    .write(st1_write),
    .address(st1_address),
    .write_data(st1_write_data),
    .read_data(st1_read_data)
  );

  // parameter store
  logic         pa0_enable;
  logic         pa0_write;
  logic [7:0]   pa0_address;
  logic [63:0]  pa0_write_data;
  logic         pa1_enable;
  logic         pa1_write;
  logic [7:0]   pa1_address;
  logic [63:0]  pa1_write_data;

  ddnp_pa_arbiter u_pa_arbiter (
    .shadow_pa_request(shadow_pa_request),
    .shadow_pa_address(shadow_pa_address),
    .shadow_pa_grant(shadow_pa_grant),
    .refresh_pa_request(refresh_pa_request),
    .refresh_pa_address(refresh_pa_address),
    .refresh_pa0_write_data(refresh_pa0_write_data),
    .refresh_pa1_write_data(refresh_pa1_write_data),
    .refresh_pa_grant(refresh_pa_grant),
    .apb_pa_request(apb_pa_request),
    .apb_pa_write(apb_pa_write),
    .apb_pa_select(apb_pa_select),
    .apb_pa_address(apb_pa_address),
    .apb_pa_write_data(apb_pa_write_data),
    .apb_pa_grant(apb_pa_grant),
    .pa0_enable(pa0_enable),
    .pa0_write(pa0_write),
    .pa0_address(pa0_address),
    .pa0_write_data(pa0_write_data),
    .pa1_enable(pa1_enable),
    .pa1_write(pa1_write),
    .pa1_address(pa1_address),
    .pa1_write_data(pa1_write_data)
  );

  ddnp_sram_256x64 u_pa0 (
    .clk(clk),
    .enable(pa0_enable),
    .write(pa0_write),
    .address(pa0_address),
    .write_data(pa0_write_data),
    .read_data(pa0_read_data)
  );

  ddnp_sram_256x64 u_pa1 (
    .clk(clk),
    .enable(pa1_enable),
    .write(pa1_write),
    .address(pa1_address),
    .write_data(pa1_write_data),
    .read_data(pa1_read_data)
  );

endmodule
