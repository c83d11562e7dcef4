module ddnp_acs
  import ddnp_pkg::*;
(
  input  logic                  clk,
  input  logic                  first,
  input  logic [PM_W-1:0]       path_in0,
  input  logic [PM_W-1:0]       path_in1,
  input  logic [BM_W-1:0]       branch_in0,
  input  logic [BM_W-1:0]       branch_in1,
  output logic [PM_W-1:0]       path_metric,
  output logic                  decision,
  output logic [REL_W-1:0]      reliability
);

  localparam int REL_SHIFT = 3;

  logic [PM_W-1:0] path0;
  logic [PM_W-1:0] path1;
  logic [PM_W-1:0] candidate0;
  logic [PM_W-1:0] candidate1;
  logic [PM_W-1:0] difference;
  logic [PM_W-1:0] magnitude;

  // metrics start at zero on the first step of a codeword
  assign path0 = first ? '0 : path_in0;
  assign path1 = first ? '0 : path_in1;

  assign candidate0 = path0 + PM_W'(branch_in0);
  assign candidate1 = path1 + PM_W'(branch_in1);

  // The compare is a four-operand sum formed beside the candidates. Its sign means
  // that candidate 1 is strictly smaller, so a tie keeps branch 0.
  assign difference = path1 - path0 + PM_W'(branch_in1) - PM_W'(branch_in0);
  assign magnitude = difference[PM_W-1] ? -difference : difference;

  always_ff @(posedge clk) begin
    decision <= difference[PM_W-1];
    path_metric <= difference[PM_W-1] ? candidate1 : candidate0;
    if (magnitude[PM_W-1:REL_W+REL_SHIFT] != 0) begin
      reliability <= '1;
    end else begin
      reliability <= magnitude[REL_W+REL_SHIFT-1:REL_SHIFT];
    end
  end

endmodule
