module ddnp_filter
  import ddnp_pkg::*;
(
  input  logic                        clk,
  input  logic                        bank,
  input  logic [TAPS*SAMPLE_W-1:0]    window,
  input  logic [2*TAPS*COEF_W-1:0]    coef,
  output logic signed [W_W-1:0]       filtered
);

  localparam int FRACTION = 8;
  localparam int PRODUCT_W = COEF_W + SAMPLE_W;
  localparam int ROUNDED_W = PRODUCT_W - FRACTION;

  logic [TAPS-1:0][ROUNDED_W-1:0] rounded;
  logic signed [W_W-1:0] tap_sum;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic signed [COEF_W-1:0] coefficient;
    logic signed [SAMPLE_W-1:0] sample;
    logic signed [PRODUCT_W-1:0] product;
    logic signed [ROUNDED_W-1:0] product_high;
    logic product_half;
    logic product_sticky;
    logic round_up;

    assign coefficient = bank ? coef[(TAPS + i)*COEF_W +: COEF_W] : coef[i*COEF_W +: COEF_W];
    assign sample = window[i*SAMPLE_W +: SAMPLE_W];
    assign product = coefficient * sample;

    // product, with the bits below the rounding point reduced to two
    always_ff @(posedge clk) begin
      product_high <= product[PRODUCT_W-1:FRACTION];
      product_half <= product[FRACTION-1];
      product_sticky <= |product[FRACTION-2:0];
    end

    // round to nearest, ties away from zero
    assign round_up = product_half & (product_sticky | ~product_high[ROUNDED_W-1]);

    always_ff @(posedge clk) begin
      rounded[i] <= product_high + ROUNDED_W'(round_up);
    end
  end

  // tap sum
  always_comb begin
    tap_sum = '0;
    for (int i = 0; i < TAPS; i++) begin
      tap_sum = tap_sum + W_W'(signed'(rounded[i]));
    end
  end

  always_ff @(posedge clk) begin
    filtered <= tap_sum;
  end

endmodule
