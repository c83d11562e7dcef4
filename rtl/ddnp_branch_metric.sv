module ddnp_branch_metric
  import ddnp_pkg::*;
(
  input  logic                      clk,
  input  logic                      difference_bank,
  input  logic                      metric_bank,
  input  logic signed [W_W-1:0]     filtered,
  input  logic [2*MEAN_W-1:0]       mean,
  input  logic [2*LV_W-1:0]         log_variance,
  output logic [BM_W-1:0]           metric
);

  localparam int ERROR_W = W_W + 1;

  // An error of magnitude 46 or more saturates the metric whatever lv is, so only
  // errors in -64 .. 63 are squared and the others are flagged as far.
  localparam int NEAR_W = 7;
  localparam int QUARTER_W = 2*NEAR_W - 3;

  logic signed [MEAN_W-1:0] mean_selected;
  logic signed [ERROR_W-1:0] error;
  logic signed [NEAR_W-1:0] error_near;
  logic signed [2*NEAR_W-1:0] square;
  logic far;
  logic [QUARTER_W-1:0] quarter;
  logic [LV_W-1:0] lv_selected;
  logic [QUARTER_W:0] total;

  // difference and square
  assign mean_selected = difference_bank ? mean[MEAN_W +: MEAN_W] : mean[0 +: MEAN_W];
  assign error = filtered - ERROR_W'(mean_selected);
  assign error_near = error[NEAR_W-1:0];
  assign square = error_near * error_near;

  always_ff @(posedge clk) begin
    far <= !(&error[ERROR_W-1:NEAR_W-1] || !(|error[ERROR_W-1:NEAR_W-1]));
    quarter <= square[2*NEAR_W-2:2];
  end

  // log-variance term and saturation
  assign lv_selected = metric_bank ? log_variance[LV_W +: LV_W] : log_variance[0 +: LV_W];
  assign total = quarter + (QUARTER_W+1)'(lv_selected);

  always_ff @(posedge clk) begin
    if (far || total[QUARTER_W:BM_W] != 0) begin
      metric <= '1;
    end else begin
      metric <= total[BM_W-1:0];
    end
  end

endmodule
