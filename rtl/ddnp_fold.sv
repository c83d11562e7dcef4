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
  // them, and its words are written at step 4p+14, between two reads.
  localparam int WRITE_STEP = 14;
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

  // step decode
  logic [4:0] lane_step;
  logic [4:0] write_step;
  logic       read_slot;
  logic       write_slot;

  assign lane_step = 5'(step - 6'd2);
  assign write_step = 5'(step - 6'(WRITE_STEP));
  assign read_slot = busy && step < 6'd32 && step[1:0] == 2'd0;
  assign write_slot = busy && step >= 6'(WRITE_STEP) && write_step[1:0] == 2'd0;

  assign fold_st_hold = busy;
  assign fold_st_enable = read_slot | write_slot;
  assign fold_st_write = write_slot;
  assign fold_st_address = {context_q, write_slot ? write_step[4:2] : step[4:2]};

  assign fold_reading = busy && step >= 6'd2 && step < 6'd34;
  assign acc_read_pattern = lane_step[4:2];
  assign acc_clear = fold_reading && lane_step[1:0] == 2'd3;

  // datapath strobes
  logic load_old;
  logic analyze;
  logic first_length;
  logic keep_shift;
  logic load_exponent;
  logic check;

  assign load_old = busy && step < 6'd32 && step[1:0] == 2'd1;
  assign analyze = busy && step < 6'd32 && step[1:0] == 2'd2;
  assign first_length = step[1:0] == 2'd0;
  assign keep_shift = busy && step[1:0] == 2'd2;
  assign load_exponent = busy && step >= 6'd8 && step[1:0] == 2'd0;
  assign check = busy && step >= 6'd9 && step < 6'd41;

  ddnp_fold_word #(
    .FIELDS(ST0_F),
    .MANT_W(ST0_M),
    .ACC_W(PRODUCT_SUM_W)
  ) u_word0 (
    .clk(clk),
    .load_old(load_old),
    .read_data(st0_read_data),
    .analyze(analyze),
    .lane_group(lane_step[1:0]),
    .acc(acc_st0),
    .first_length(first_length),
    .keep_shift(keep_shift),
    .load_exponent(load_exponent),
    .check(check),
    .check_group(step[1:0] - 2'd1),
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
    .lane_group(lane_step[1:0]),
    .acc(acc_sums),
    .first_length(first_length),
    .keep_shift(keep_shift),
    .load_exponent(load_exponent),
    .check(check),
    .check_group(step[1:0] - 2'd1),
    .write_data(sums_write_data)
  );

  // Counts are formed in the last accumulator read of the pattern and held
  // three pattern slots until the write. The limit of 65535 needs no logic,
  // because n - (n >> 4) is at most 61440 and a at most 4095.
  logic                      count_step;
  logic [STORED_COUNT_W-1:0] old_count [2];
  logic [STORED_COUNT_W-1:0] count_slot [3][2];

  assign count_step = busy && step[1:0] == 2'd1;

  always_ff @(posedge clk) begin
    if (load_old) begin
      old_count[0] <= st1_read_data[0 +: STORED_COUNT_W];
      old_count[1] <= st1_read_data[STORED_COUNT_W +: STORED_COUNT_W];
    end
    count_slot[2] <= count_slot[1];
    if (count_step) begin
      count_slot[1] <= count_slot[0];
      for (int b = 0; b < 2; b++)
        count_slot[0][b] <= old_count[b] - (old_count[b] >> 4) + STORED_COUNT_W'(acc_st1[((b+1)*(TAPS+1)-1)*SAMPLE_SUM_W +: COUNT_W]);
    end
  end

  assign fold_st1_write_data = sums_write_data | 128'({count_slot[2][1], count_slot[2][0]});

  always @(posedge clk)
    if (!core_rst) begin
      assert (!(fold_start && busy));
      assert (!(read_slot && write_slot));
    end

endmodule
