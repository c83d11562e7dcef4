module ddnp_divsqrt (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        start,
  input  logic        root,
  input  logic        fraction_24,
  input  logic [31:0] operand,

  output logic        busy,
  output logic        finish,
  output logic        finish_in_1,
  output logic        finish_in_3,
  output logic [31:0] result
);

  // Radix 4, restoring, two result bits a cycle. A divide forms
  // floor(2**f / operand) for f = 30 or 24 in 16 steps and takes two
  // dividend bits a step. A root forms isqrt(sat(max(operand, 1) * 256, 32))
  // in 8 steps and takes four radicand bits a step.
  logic [4:0]  count;
  logic        mode_root;
  logic [31:0] source;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [32:0] divisor;
  logic [32:0] divisor_3;

  always_ff @(posedge clk)
    if (core_rst)
      count <= '0;
    else if (start)
      count <= root ? 5'd8 : 5'd16;
    else if (count != '0)
      count <= count - 5'd1;

  assign busy = count != '0;
  assign finish = count == 5'd1;
  assign finish_in_1 = count == 5'd2;
  assign finish_in_3 = count == 5'd4;

  // trial values for the digits 1, 2 and 3
  logic [34:0] partial;
  logic [34:0] trial [1:3];
  logic [34:0] difference [1:3];
  logic [1:0]  digit;

  assign partial = mode_root ? {remainder[30:0], source[31:28]} : {1'b0, remainder, source[31:30]};

  always_comb begin
    if (mode_root) begin
      trial[1] = {quotient[31:0], 3'b001};
      trial[2] = {quotient[30:0], 4'b0100};
      trial[3] = {quotient[31:0], 3'b000} + {quotient[30:0], 4'b0000} + 35'd9;
    end else begin
      trial[1] = 35'(divisor);
      trial[2] = {1'b0, divisor, 1'b0};
      trial[3] = 35'(divisor_3);
    end
    for (int d = 1; d <= 3; d++)
      difference[d] = partial - trial[d];
    if (!difference[3][34])
      digit = 2'd3;
    else if (!difference[2][34])
      digit = 2'd2;
    else if (!difference[1][34])
      digit = 2'd1;
    else
      digit = 2'd0;
  end

  assign result = {quotient[29:0], digit};

  always_ff @(posedge clk)
    if (start) begin
      mode_root <= root;
      remainder <= '0;
      quotient <= '0;
      divisor <= {1'b0, operand};
      divisor_3 <= {1'b0, operand} + {operand, 1'b0};
      if (!root)
        source <= fraction_24 ? 32'h0100_0000 : 32'h4000_0000;
      else if ($signed(operand) < 1)
        source <= 32'd256;
      else if (operand[31:23] != '0)
        source <= 32'h7fff_ffff;
      else
        source <= {operand[23:0], 8'd0};
    end else if (busy) begin
      source <= mode_root ? {source[27:0], 4'h0} : {source[29:0], 2'b00};
      quotient <= result;
      case (digit)
        2'd3: remainder <= difference[3][31:0];
        2'd2: remainder <= difference[2][31:0];
        2'd1: remainder <= difference[1][31:0];
        default: remainder <= partial[31:0];
      endcase
    end

endmodule
