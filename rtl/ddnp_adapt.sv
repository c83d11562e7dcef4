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

  // stage 1: products of the window, pattern and branch of the step
  logic                           step_accumulate;
  logic [2:0]                     step_pattern;
  logic                           step_branch;
  logic signed [SAMPLE_W-1:0]     step_sample [TAPS];
  logic signed [2*SAMPLE_W-1:0]   step_product [PAIRS];

  always_ff @(posedge clk)
    if (core_rst)
      step_accumulate <= 1'b0;
    else
      step_accumulate <= det_valid && !det_first && warmup[6] && codeword_adapt;

  always_ff @(posedge clk) begin
    step_pattern <= {history[1:0], det_bit};
    step_branch <= history[2];
    for (int i = 0; i < TAPS; i++)
      step_sample[i] <= sample_delay[DELAY-1+i];
    for (int i = 0; i < TAPS; i++)
      for (int j = i; j < TAPS; j++)
        step_product[pair_index(i, j)] <= sample_delay[DELAY-1+i] * sample_delay[DELAY-1+j];
  end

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

  // pattern accumulators: products, sample sums of both branches together and
  // of branch 1, and the matching counts
  logic signed [PRODUCT_SUM_W-1:0] product_sum [8][PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  sample_total [8][TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  sample_one [8][TAPS];
  logic [COUNT_W-1:0]              count_total [8];
  logic [COUNT_W-1:0]              count_one [8];

  // one read port, shared by the accumulate loop and the fold
  logic [2:0]                      select;
  logic signed [PRODUCT_SUM_W-1:0] read_product [PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  read_total [TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  read_one [TAPS];
  logic [COUNT_W-1:0]              read_count_total;
  logic [COUNT_W-1:0]              read_count_one;

  assign select = fold_reading ? acc_read_pattern : step_pattern;

  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      read_product[f] = product_sum[select][f];
    for (int i = 0; i < TAPS; i++) begin
      read_total[i] = sample_total[select][i];
      read_one[i] = sample_one[select][i];
    end
    read_count_total = count_total[select];
    read_count_one = count_one[select];
  end

  // a clear or the core reset loads zeros through the same bus
  logic                            load_zero;
  logic signed [PRODUCT_SUM_W-1:0] next_product [PAIRS];
  logic signed [SAMPLE_SUM_W-1:0]  next_total [TAPS];
  logic signed [SAMPLE_SUM_W-1:0]  next_one [TAPS];
  logic [COUNT_W-1:0]              next_count_total;
  logic [COUNT_W-1:0]              next_count_one;

  assign load_zero = acc_clear | core_rst;

  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      next_product[f] = load_zero ? '0 : read_product[f] + PRODUCT_SUM_W'(step_product[f]);
    for (int i = 0; i < TAPS; i++) begin
      next_total[i] = load_zero ? '0 : read_total[i] + SAMPLE_SUM_W'(step_sample[i]);
      next_one[i] = load_zero ? '0 : step_branch ? read_one[i] + SAMPLE_SUM_W'(step_sample[i]) : read_one[i];
    end
    next_count_total = load_zero ? '0 : read_count_total + 1'b1;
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
    logic signed [SAMPLE_SUM_W-1:0]  total_q [TAPS];
    logic signed [SAMPLE_SUM_W-1:0]  one_q [TAPS];
    logic [COUNT_W-1:0]              count_total_q;
    logic [COUNT_W-1:0]              count_one_q;

    always_ff @(posedge gated_clk) begin
      product_q <= next_product;
      total_q <= next_total;
      one_q <= next_one;
      count_total_q <= next_count_total;
      count_one_q <= next_count_one;
    end

    assign product_sum[q] = product_q;
    assign sample_total[q] = total_q;
    assign sample_one[q] = one_q;
    assign count_total[q] = count_total_q;
    assign count_one[q] = count_one_q;
  end

  // fields in statistics word order; branch 0 is the total less branch 1
  always_comb begin
    for (int f = 0; f < PAIRS; f++)
      acc_st0[f*PRODUCT_SUM_W +: PRODUCT_SUM_W] = read_product[f];
    for (int i = 0; i < TAPS; i++) begin
      acc_st1[i*SAMPLE_SUM_W +: SAMPLE_SUM_W] = read_total[i] - read_one[i];
      acc_st1[(TAPS+1+i)*SAMPLE_SUM_W +: SAMPLE_SUM_W] = read_one[i];
    end
    acc_st1[TAPS*SAMPLE_SUM_W +: SAMPLE_SUM_W] = SAMPLE_SUM_W'(read_count_total - read_count_one);
    acc_st1[(2*TAPS+1)*SAMPLE_SUM_W +: SAMPLE_SUM_W] = SAMPLE_SUM_W'(read_count_one);
  end

  // timing facts; the fold clears the last pattern 35 cycles after the last
  // step, within the 48 allowed
  always @(posedge clk)
    if (!core_rst) begin
      assert (!(det_valid && det_first) || $past(win_valid && win_first, DELAY));
      assert (!(step_accumulate && fold_reading));
      assert (!(acc_clear && acc_read_pattern == 3'd7) || $past(last_accumulated, 35));
    end

endmodule
