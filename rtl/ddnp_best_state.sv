module ddnp_best_state
  import ddnp_pkg::*;
(
  input  logic                    clk,
  input  logic [7:0][PM_W-1:0]    path_metric,
  output logic [2:0]              best_state
);

  logic [7:0][7:0] below;
  logic [PM_W-1:0] difference;
  logic [7:0] winner;
  logic [2:0] encoded;

  // One modulo compare per pair of states (28 in all), below[a][b] meaning that
  // the metric of b is below that of a. A state wins when it is strictly below
  // every lower state and not above any higher one, so a tie goes to the lower
  // state number.
  always_comb begin
    below = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        difference = path_metric[b] - path_metric[a];
        below[a][b] = difference[PM_W-1];
      end
    end

    for (int s = 0; s < 8; s++) begin
      winner[s] = 1'b1;
      for (int t = 0; t < s; t++) begin
        winner[s] = winner[s] & below[t][s];
      end
      for (int t = s + 1; t < 8; t++) begin
        winner[s] = winner[s] & !below[s][t];
      end
    end

    encoded = '0;
    for (int s = 0; s < 8; s++) begin
      encoded = encoded | (winner[s] ? 3'(s) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    best_state <= encoded;
  end

endmodule
