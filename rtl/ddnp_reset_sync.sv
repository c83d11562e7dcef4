module ddnp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_out
);

  logic stage1_q;
  logic stage2_q;
  logic retime_d;
  logic retime1_q;
  logic retime2_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  // test mode takes the pin past the synchronizer so that scan controls the reset
  assign retime_d = test_mode ? !reset_n : stage2_q;

  // The synchronizer asserts at once, and two plain registers follow so that every register of the domain
  // enters reset on the same edge. An unclocked assertion could reach an SRAM write's address before its enable.
  // They have no reset, so the domain's reset is unknown for two edges after power-up, and the assertions of
  // the design wait until it is known.
  always_ff @(posedge clk) begin
    retime1_q <= retime_d;
    retime2_q <= retime1_q;
  end

  assign reset_out = retime2_q;

endmodule
