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
  localparam int PRODUCT_SUM_W = 27;
  localparam int SAMPLE_SUM_W = 20;
  localparam int COUNT_W = 12;
  localparam int ACC_ST1_W = (2 * TAPS + 2) * SAMPLE_SUM_W;
  localparam int SUM_F = 2 * TAPS;
  localparam int SUM_M = (TAPS == 2) ? 22 : (TAPS == 3) ? 15 : 11;
  localparam int STORED_COUNT_W = 16;

endpackage
