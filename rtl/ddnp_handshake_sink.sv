module ddnp_handshake_sink (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic complete,
  output logic request_sync,
  output logic pending,
  output logic acknowledge
);

  ddnp_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  assign pending = request_sync && !acknowledge;

  // Acknowledge rises on completion and follows the request down. An acknowledge that is up stays up through a
  // reset of this side, so the response under it stays still while the other side takes it.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || (complete && !reset));
  end

endmodule
