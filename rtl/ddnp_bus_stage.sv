module ddnp_bus_stage (
  input  logic        clk,
  input  logic        bus_in_valid,
  input  logic        bus_in_first,
  input  logic [1:0]  bus_in_slot,
  input  logic [31:0] bus_in_data,
  output logic        bus_out_valid,
  output logic        bus_out_first,
  output logic [1:0]  bus_out_slot,
  output logic [31:0] bus_out_data
);

  // no reset, so a copy held in reset still passes the bus on
  always_ff @(posedge clk) begin
    bus_out_valid <= bus_in_valid;
    bus_out_first <= bus_in_first;
    bus_out_slot <= bus_in_slot;
    bus_out_data <= bus_in_data;
  end

endmodule
