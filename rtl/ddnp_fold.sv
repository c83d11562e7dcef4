module ddnp_fold
  import ddnp_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst,

  input  logic                            fold_start,
  input  logic [CTX_W-1:0]                fold_context,
  input  logic                            fold_refresh,

  output logic                            fold_reading,
  output logic [2:0]                      acc_read_pattern,
  output logic                            acc_clear,
  output logic                            fold_reading_next,
  output logic [2:0]                      acc_read_pattern_next,
  input  logic [ST0_F*PRODUCT_SUM_W-1:0]  acc_st0,
  input  logic [ACC_ST1_W-1:0]            acc_st1,

  output logic                            fold_st_hold,
  output logic                            fold_st_enable,
  output logic                            fold_st_write,
  output logic [7:0]                      fold_st_address,
  output logic [127:0]                    fold_st0_write_data,
  output logic [127:0]                    fold_st1_write_data,
  input  logic [127:0]                    st0_read_data,
  input  logic [127:0]                    st1_read_data,

  output logic                            fold_done,
  output logic                            fold_done_refresh,
  output logic [CTX_W-1:0]                fold_done_context,
  output logic                            activity_fold
);

  // Patterns are taken every 4 cycles. Pattern p is read at step 4p, its
  // accumulators are read in steps 4p+2 to 4p+5 and cleared in the last of
  // them, and its words are written at step 4p+15, between two reads.
  localparam int WRITE_STEP = 15;
  localparam int LAST_STEP = 28 + WRITE_STEP;

  logic             busy;
  logic [5:0]       step;
  logic [CTX_W-1:0] context_q;
  logic             refresh_q;

  always_ff @(posedge clk)
    if (core_rst)
      busy <= 1'b0;
    else if (fold_start)
      busy <= 1'b1;
    else if (step == 6'(LAST_STEP))
      busy <= 1'b0;

  always_ff @(posedge clk)
    if (fold_start) begin
      step <= '0;
      context_q <= fold_context;
      refresh_q <= fold_refresh;
    end else if (busy)
      step <= step + 6'd1;

  always_ff @(posedge clk)
    if (core_rst)
      fold_done <= 1'b0;
    else
      fold_done <= busy && step == 6'(LAST_STEP);

  assign fold_done_refresh = refresh_q;
  assign fold_done_context = context_q;
  assign activity_fold = busy;

  // The step is decoded from its next value into registers, so that every
  // strobe, and the read select of the adaptation unit, starts at a flip-flop.
  logic       busy_next;
  logic [5:0] step_next;
  logic [4:0] lane_next;
  logic [4:0] write_next;
  logic       read_slot_next;
  logic       write_slot_next;

  assign busy_next = !core_rst && (fold_start || busy && step != 6'(LAST_STEP));
  assign step_next = fold_start ? '0 : busy ? step + 6'd1 : step;
  assign lane_next = 5'(step_next - 6'd2);
  assign write_next = 5'(step_next - 6'(WRITE_STEP));
  assign read_slot_next = busy_next && step_next < 6'd32 && step_next[1:0] == 2'd0;
  assign write_slot_next = busy_next && step_next >= 6'(WRITE_STEP) && write_next[1:0] == 2'd0;
  assign fold_reading_next = busy_next && step_next >= 6'd2 && step_next < 6'd34;
  assign acc_read_pattern_next = lane_next[4:2];

  // store access
  logic       read_slot;
  logic       write_slot;
  logic [2:0] slot_pattern;

  always_ff @(posedge clk) begin
    read_slot <= read_slot_next;
    write_slot <= write_slot_next;
    slot_pattern <= write_slot_next ? write_next[4:2] : step_next[4:2];
  end

  assign fold_st_hold = busy;
  assign fold_st_enable = read_slot | write_slot;
  assign fold_st_write = write_slot;
  assign fold_st_address = {context_q, slot_pattern};

  // accumulator reads
  always_ff @(posedge clk) begin
    fold_reading <= fold_reading_next;
    acc_read_pattern <= acc_read_pattern_next;
    acc_clear <= fold_reading_next && lane_next[1:0] == 2'd3;
  end

  // datapath strobes
  logic       load_old;
  logic       analyze;
  logic       first_length;
  logic       keep_shift;
  logic       load_exponent;
  logic       check;
  logic [1:0] check_group;
  logic       count_step;

  always_ff @(posedge clk) begin
    load_old <= busy_next && step_next < 6'd32 && step_next[1:0] == 2'd1;
    analyze <= busy_next && step_next < 6'd32 && step_next[1:0] == 2'd2;
    first_length <= step_next[1:0] == 2'd1;
    keep_shift <= busy_next && step_next[1:0] == 2'd2;
    load_exponent <= busy_next && step_next >= 6'd9 && step_next[1:0] == 2'd1;
    check <= busy_next && step_next >= 6'd10 && step_next < 6'd42;
    check_group <= step_next[1:0] - 2'd2;
    count_step <= busy_next && step_next[1:0] == 2'd1;
  end

  ddnp_fold_word #(
    .FIELDS(ST0_F),
    .MANT_W(ST0_M),
    .ACC_W(PRODUCT_SUM_W)
  ) u_word0 (
    .clk(clk),
    .load_old(load_old),
    .read_data(st0_read_data),
    .analyze(analyze),
    .lane_group_next(lane_next[1:0]),
    .acc(acc_st0),
    .first_length(first_length),
    .keep_shift(keep_shift),
    .load_exponent(load_exponent),
    .check(check),
    .check_group(check_group),
    .write_data(fold_st0_write_data)
  );

  // ST1 holds the window sums as a word and the two counts apart
  logic [SUM_F*SAMPLE_SUM_W-1:0] acc_sums;
  logic [127:0]                  sums_write_data;

  assign acc_sums = {acc_st1[(TAPS+1)*SAMPLE_SUM_W +: TAPS*SAMPLE_SUM_W], acc_st1[0 +: TAPS*SAMPLE_SUM_W]};

  ddnp_fold_word #(
    .FIELDS(SUM_F),
    .MANT_W(SUM_M),
    .BASE(2 * STORED_COUNT_W),
    .ACC_W(SAMPLE_SUM_W)
  ) u_word1 (
    .clk(clk),
    .load_old(load_old),
    .read_data(st1_read_data),
    .analyze(analyze),
    .lane_group_next(lane_next[1:0]),
    .acc(acc_sums),
    .first_length(first_length),
    .keep_shift(keep_shift),
    .load_exponent(load_exponent),
    .check(check),
    .check_group(check_group),
    .write_data(sums_write_data)
  );

  // Counts are formed in the last accumulator read of the pattern, from the
  // old count less its sixteenth, and wait for the write in two more slots.
  // The limit of 65535 needs no logic, because n - (n >> 4) is at most 61440
  // and a at most 4095.
  logic [STORED_COUNT_W-1:0] old_count [2];
  logic [STORED_COUNT_W-1:0] kept_count [2];
  logic [STORED_COUNT_W-1:0] count_slot [3][2];

  always_ff @(posedge clk) begin
    if (load_old) begin
      old_count[0] <= st1_read_data[0 +: STORED_COUNT_W];
      old_count[1] <= st1_read_data[STORED_COUNT_W +: STORED_COUNT_W];
    end
    if (analyze)
      for (int b = 0; b < 2; b++)
        kept_count[b] <= old_count[b] - (old_count[b] >> 4);
    if (count_step) begin
      count_slot[1] <= count_slot[0];
      for (int b = 0; b < 2; b++)
        count_slot[0][b] <= kept_count[b] + STORED_COUNT_W'(acc_st1[((b+1)*(TAPS+1)-1)*SAMPLE_SUM_W +: COUNT_W]);
    end
    if (step[1:0] == 2'(WRITE_STEP))
      count_slot[2] <= count_slot[1];
  end

  assign fold_st1_write_data = sums_write_data | 128'({count_slot[2][1], count_slot[2][0]});

  always @(posedge clk)
    if (!core_rst) begin
      assert (!(fold_start && busy));
      assert (!(read_slot && write_slot));
      assert (fold_reading == (busy && step >= 6'd2 && step < 6'd34));
      assert (!fold_reading || acc_read_pattern == 3'(5'(step - 6'd2) >> 2) && acc_clear == (step[1:0] == 2'd1));
      assert (!busy || read_slot == (step < 6'd32 && step[1:0] == 2'd0));
    end

endmodule
