module ddnp_adapt
  import ddnp_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,

  input  logic                              win_valid,
  input  logic                              win_first,
  input  logic [SAMPLE_W-1:0]               win_x,

  input  logic                              det_valid,
  input  logic                              det_first,
  input  logic                              det_last,
  input  logic                              det_bit,
  input  logic                              det_bank,
  input  logic [2*CTX_W-1:0]                bank_context,
  input  logic [1:0]                        bank_adapt,
  input  logic [1:0]                        bank_refresh,

  input  logic                              fold_reading,
  input  logic [2:0]                        acc_read_pattern,
  input  logic                              acc_clear,
  input  logic                              fold_reading_next,
  input  logic [2:0]                        acc_read_pattern_next,
  output logic [ST0_F*PRODUCT_SUM_W-1:0]    acc_st0,
  output logic [ACC_ST1_W-1:0]               acc_st1,

  output logic                              fold_start,
  output logic [CTX_W-1:0]                  fold_context,
  output logic                              fold_refresh,
  output logic                              codeword_skip
);

  localparam int DELAY = 32;

  // position of the product x[k-i]*x[k-j], i <= j, in the statistics word
  function automatic int pair_index(int i, int j);
    return i * TAPS - i * (i - 1) / 2 + j - i;
  endfunction

  // sample delay line, x[k-i] is in tap DELAY-1+i when bit k is on det_*
  logic signed [SAMPLE_W-1:0] sample_delay [DELAY+TAPS-1];

  always_ff @(posedge clk) begin
    sample_delay[0] <= win_x;
    for (int i = 1; i < DELAY + TAPS - 1; i++)
      sample_delay[i] <= sample_delay[i-1];
  end

  // codeword record, taken from the bank at the first bit
  logic             codeword_adapt;
  logic             codeword_refresh;
  logic [CTX_W-1:0] codeword_context;

  always_ff @(posedge clk)
    if (core_rst)
      codeword_adapt <= 1'b0;
    else if (det_valid && det_first)
      codeword_adapt <= bank_adapt[det_bank];

  always_ff @(posedge clk)
    if (det_valid && det_first) begin
      codeword_refresh <= bank_refresh[det_bank];
      codeword_context <= bank_context[det_bank*CTX_W +: CTX_W];
    end

  // steps before 64 are not accumulated
  logic [6:0] warmup;
  logic [2:0] history;

  always_ff @(posedge clk)
    if (det_valid) begin
      warmup <= det_first ? 7'd1 : warmup[6] ? warmup : warmup + 7'd1;
      history <= {history[1:0], det_bit};
    end

  // Deviations of the window from the reference levels of the branch, formed
  // one cycle ahead from the older bits of the coming step. Only the level of
  // tap 0 depends on the newest bit, so tap 0 is formed for both values of
  // that bit and picked when the bit arrives.
  logic [2:0]                    coming_zero;
  logic [2:0]                    coming_one;
  logic signed [DEVIATION_W-1:0] deviation [1:TAPS-1];
  logic signed [DEVIATION_W-1:0] deviation_zero;
  logic signed [DEVIATION_W-1:0] deviation_one;
  logic signed [DEVIATION_W-1:0] newest;

  assign coming_zero = {history[0], det_bit, 1'b0};
  assign coming_one = {history[0], det_bit, 1'b1};

  always_ff @(posedge clk) begin
    deviation_zero <= DEVIATION_W'(sample_delay[DELAY-2]) - DEVIATION_W'(reference_level(coming_zero, 1'b0, 0));
    deviation_one <= DEVIATION_W'(sample_delay[DELAY-2]) - DEVIATION_W'(reference_level(coming_one, 1'b0, 0));
    for (int i = 1; i < TAPS; i++)
      deviation[i] <= DEVIATION_W'(sample_delay[DELAY-2+i]) - DEVIATION_W'(reference_level(coming_zero, history[1], i));
  end

  assign newest = det_bit ? deviation_one : deviation_zero;

  // stage 1: products of the deviations, pattern and branch of the step
  logic                            step_accumulate;
  logic [2:0]                      step_pattern;
  logic                            step_branch;
  logic signed [DEVIATION_W-1:0]   step_deviation [TAPS];
  logic signed [2*DEVIATION_W-1:0] step_product [PAIRS];

  always_ff @(posedge clk)
    if (core_rst)
      step_accumulate <= 1'b0;
    else
      step_accumulate <= det_valid && !det_first && warmup[6] && codeword_adapt;

  always_ff @(posedge clk) begin
    step_pattern <= {history[1:0], det_bit};
    step_branch <= history[2];
    step_deviation[0] <= newest;
    for (int i = 1; i < TAPS; i++)
      step_deviation[i] <= deviation[i];
  end

  // A sample has the same level at tap 1 as at tap 0 one step earlier, so
  // e[1]*e[1] is the e[0]*e[0] of the step before. At the older taps the level
  // drops the bits before the branch, so every other product is formed whole.
  logic signed [2*DEVIATION_W-1:0] product_next [PAIRS];

  for (genvar i = 0; i < TAPS; i++) begin : g_product
    for (genvar j = i; j < TAPS; j++) begin : g_pair
      if (i == 1 && j == 1) begin : g_delayed
        assign product_next[pair_index(i, j)] = step_product[pair_index(0, 0)];
      end else if (j == 0) begin : g_square
        assign product_next[pair_index(i, j)] = newest * newest;
      end else if (i == 0) begin : g_newest
        assign product_next[pair_index(i, j)] = newest * deviation[j];
      end else begin : g_older
        assign product_next[pair_index(i, j)] = deviation[i] * deviation[j];
      end
    end
  end

  always_ff @(posedge clk)
    step_product <= product_next;

  // end of codeword
  logic last_accumulated;

  always_ff @(posedge clk)
    if (core_rst) begin
      last_accumulated <= 1'b0;
      fold_start <= 1'b0;
      codeword_skip <= 1'b0;
    end else begin
      last_accumulated <= det_valid && det_last && codeword_adapt;
      fold_start <= last_accumulated;
      codeword_skip <= det_valid && det_last && !codeword_adapt;
    end

  always_ff @(posedge clk)
    if (det_valid && det_last) begin
      fold_context <= codeword_context;
      fold_refresh <= codeword_refresh;
    end

  // pattern accumulators: products, and the sample sums and counts of each
  // branch, so that a read needs no subtraction
  logic signed [PRODUCT_SUM_W-1:0] product_sum [8][PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  sample_zero [8][TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  sample_one [8][TAPS];
  logic [COUNT_W-1:0]              count_zero [8];
  logic [COUNT_W-1:0]              count_one [8];

  // one read port, shared by the accumulate loop and the fold
  logic signed [PRODUCT_SUM_W-1:0] read_product [PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  read_zero [TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  read_one [TAPS];
  logic [COUNT_W-1:0]              read_count_zero;
  logic [COUNT_W-1:0]              read_count_one;

  // The read select is registered one-hot from the fold's next step and the
  // next pattern. Each product field, each pair of window sums and the counts
  // get their own copy, which keeps every select net local to its field.
  localparam int SELECT_COPIES = PAIRS + TAPS + 1;
  localparam int COUNT_COPY = PAIRS + TAPS;

  logic [2:0] select_next;
  logic [7:0] select [SELECT_COPIES];

  assign select_next = fold_reading_next ? acc_read_pattern_next : {history[1:0], det_bit};

  always_ff @(posedge clk)
    for (int c = 0; c < SELECT_COPIES; c++)
      select[c] <= 8'b1 << select_next;

  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      read_product[f] = '0;
    for (int i = 0; i < TAPS; i++) begin
      read_zero[i] = '0;
      read_one[i] = '0;
    end
    read_count_zero = '0;
    read_count_one = '0;
    for (int q = 0; q < 8; q++) begin
      for (int f = 0; f < PAIRS; f++)
        read_product[f] |= product_sum[q][f] & {PRODUCT_SUM_W{select[f][q]}};
      for (int i = 0; i < TAPS; i++) begin
        read_zero[i] |= sample_zero[q][i] & {SAMPLE_SUM_W{select[PAIRS+i][q]}};
        read_one[i] |= sample_one[q][i] & {SAMPLE_SUM_W{select[PAIRS+i][q]}};
      end
      read_count_zero |= count_zero[q] & {COUNT_W{select[COUNT_COPY][q]}};
      read_count_one |= count_one[q] & {COUNT_W{select[COUNT_COPY][q]}};
    end
  end

  // a clear or the core reset loads zeros through the same bus
  logic                            load_zero;
  logic signed [PRODUCT_SUM_W-1:0] next_product [PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  next_zero [TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  next_one [TAPS];
  logic [COUNT_W-1:0]              next_count_zero;
  logic [COUNT_W-1:0]              next_count_one;

  assign load_zero = acc_clear | core_rst;

  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      next_product[f] = load_zero ? '0 : read_product[f] + PRODUCT_SUM_W'(step_product[f]);
    for (int i = 0; i < TAPS; i++) begin
      next_zero[i] = load_zero ? '0 : step_branch ? read_zero[i] : read_zero[i] + SAMPLE_SUM_W'(step_deviation[i]);
      next_one[i] = load_zero ? '0 : step_branch ? read_one[i] + SAMPLE_SUM_W'(step_deviation[i]) : read_one[i];
    end
    next_count_zero = load_zero ? '0 : read_count_zero + COUNT_W'(!step_branch);
    next_count_one = load_zero ? '0 : read_count_one + COUNT_W'(step_branch);
  end

  for (genvar q = 0; q < 8; q++) begin : g_pattern
    logic load;
    logic gated_clk;

    assign load = step_accumulate && step_pattern == q || acc_clear && acc_read_pattern == q;

    ddnp_clock_gate u_gate (
      .clk(clk),
      .enable(load | core_rst),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic signed [PRODUCT_SUM_W-1:0] product_q [PAIRS];
    logic signed [SAMPLE_SUM_W-1:0]  zero_q [TAPS];
    logic signed [SAMPLE_SUM_W-1:0]  one_q [TAPS];
    logic [COUNT_W-1:0]              count_zero_q;
    logic [COUNT_W-1:0]              count_one_q;

    always_ff @(posedge gated_clk) begin
      product_q <= next_product;
      zero_q <= next_zero;
      one_q <= next_one;
      count_zero_q <= next_count_zero;
      count_one_q <= next_count_one;
    end

    assign product_sum[q] = product_q;
    assign sample_zero[q] = zero_q;
    assign sample_one[q] = one_q;
    assign count_zero[q] = count_zero_q;
    assign count_one[q] = count_one_q;
  end

  // fields in statistics word order
  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      acc_st0[f*PRODUCT_SUM_W +: PRODUCT_SUM_W] = read_product[f];
    for (int i = 0; i < TAPS; i++) begin
      acc_st1[i*SAMPLE_SUM_W +: SAMPLE_SUM_W] = read_zero[i];
      acc_st1[(TAPS+1+i)*SAMPLE_SUM_W +: SAMPLE_SUM_W] = read_one[i];
    end
    acc_st1[TAPS*SAMPLE_SUM_W +: SAMPLE_SUM_W] = SAMPLE_SUM_W'(read_count_zero);
    acc_st1[(2*TAPS+1)*SAMPLE_SUM_W +: SAMPLE_SUM_W] = SAMPLE_SUM_W'(read_count_one);
  end

  // the deviations and the delayed product belong to the step
  for (genvar i = 0; i < TAPS; i++) begin : g_deviation_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      step_accumulate |-> step_deviation[i] + DEVIATION_W'(reference_level(step_pattern, step_branch, i))
                          == DEVIATION_W'($past(sample_delay[DELAY-1+i])));
    for (genvar j = i; j < TAPS; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
        step_accumulate |-> step_product[pair_index(i, j)] == step_deviation[i] * step_deviation[j]);
    end
  end

  // timing facts; the fold clears the last pattern 35 cycles after the last
  // step, within the 48 allowed
  always @(posedge clk)
    if (!core_rst) begin
      assert (!(det_valid && det_first) || $past(win_valid && win_first, DELAY));
      assert (!(step_accumulate && fold_reading));
      for (int c = 0; c < SELECT_COPIES; c++)
        assert (!(step_accumulate || fold_reading)
                || select[c] == 8'b1 << (fold_reading ? acc_read_pattern : step_pattern));
      assert (!(acc_clear && acc_read_pattern == 3'd7) || $past(last_accumulated, 35));
    end

endmodule
