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

  // acknowledge rises on completion and follows the request down
  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync && (acknowledge || complete);
  end

endmodule
