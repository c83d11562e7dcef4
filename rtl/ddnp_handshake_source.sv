module ddnp_handshake_source (
  input  logic clk,
  input  logic reset,
  input  logic send,
  input  logic acknowledge,
  output logic request,
  output logic launch,
  output logic done
);

  logic acknowledge_sync;

  ddnp_sync u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // a new request waits for the previous acknowledge to fall, so a stale one is never taken
  assign launch = send && !reset && !request && !acknowledge_sync;
  assign done = request && acknowledge_sync;

  // a reset drops the request without waiting. the sink follows within three of its own cycles, which at the
  // specified clocks is less than the two cycles the source stays in reset, so no late acknowledge can follow.
  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;
  end

endmodule
