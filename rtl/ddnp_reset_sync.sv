module ddnp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_out,
  output logic reset_registered
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  // test mode takes the pin straight through so that scan can control the reset
  assign reset_out = test_mode ? !reset_n : stage2_q;

  // the synchronizer's own state, for status seen from another clock: it never passes the bypass, so in shift
  // mode no path runs from the pin into the other domain
  assign reset_registered = stage2_q;

endmodule
