package ddnp_pkg;

  // trellis and number formats
  localparam int TAPS = 3;
  localparam int SAMPLE_W = 8;
  localparam int COEF_W = 10;
  localparam int MEAN_W = 11;
  localparam int LV_W = 8;
  localparam int W_W = 12;
  localparam int BM_W = 9;
  localparam int PM_W = 12;
  localparam int REL_W = 5;
  localparam int LLR_W = 6;
  localparam int CTX_W = 5;
  localparam int CW_LEN = 4096;
  localparam int SOVA_D = 14;
  localparam int SOVA_U = 8;
  localparam int SOVA_AGES = 25;

  // window register copies, each feeding the filters of two patterns
  localparam int WINDOW_COPIES = 4;

  // second-moment word fields
  localparam int ST0_F = (TAPS == 2) ? 3 : (TAPS == 3) ? 6 : 10;
  localparam int ST0_M = (TAPS == 2) ? 24 : (TAPS == 3) ? 20 : 12;

  // one shadow bank
  localparam int COEF_BITS = 8 * TAPS * COEF_W;
  localparam int MEAN_BITS = 8 * 2 * MEAN_W;
  localparam int LV_BITS = 8 * LV_W;

  // adaptation
  localparam int PAIRS = TAPS * (TAPS + 1) / 2;
  localparam int DEVIATION_W = 9;
  localparam int PRODUCT_SUM_W = 29;
  localparam int SAMPLE_SUM_W = 21;
  localparam int COUNT_W = 12;
  localparam int ACC_ST1_W = (2 * TAPS + 2) * SAMPLE_SUM_W;
  localparam int SUM_F = 2 * TAPS;
  localparam int SUM_M = (TAPS == 2) ? 22 : (TAPS == 3) ? 15 : 11;
  localparam int STORED_COUNT_W = 16;

  // refresh limits
  localparam int MIN_COUNT = 4;
  localparam int MIN_PIVOT = 16;

  // Noise-free sample of the partial-response target 22 + 44D + 22D**2 at a
  // window tap, over the bits that the branch fixes. Bit a of the branch is
  // pattern bit a for a < 3 and beta for a = 3, and older bits count as 0.
  localparam int TARGET_OUTER = 22;
  localparam int TARGET_CENTER = 44;

  function automatic logic signed [7:0] reference_level(logic [2:0] pattern, logic beta, int tap);
    logic [3:0] bits;
    int level;
    bits = {beta, pattern};
    level = 0;
    for (int age = tap; age <= 3 && age < tap + 3; age++)
      level += (bits[age] ? 1 : -1) * (age == tap + 1 ? TARGET_CENTER : TARGET_OUTER);
    return 8'(level);
  endfunction

endpackage
