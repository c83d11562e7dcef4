module ddnp_sova
  import ddnp_pkg::*;
(
  input  logic                                    clk,
  input  logic [7:0]                              decision,
  input  logic [7:0][REL_W-1:0]                   reliability,
  output logic [7:0][SOVA_AGES-1:3]               survivor_bit,
  output logic [7:0][SOVA_AGES-1:3][REL_W-1:0]    survivor_reliability
);

  // ages 0 to 2 are the state number and never stored
  localparam int NEWEST = 3;
  localparam int WINDOW_END = SOVA_U + 2;

  function automatic logic [REL_W-1:0] updated(logic differ, logic [REL_W-1:0] kept, logic [REL_W-1:0] step);
    return (differ && step < kept) ? step : kept;
  endfunction

  // The survivors are exchanged in every cycle, valid or not. Reads within a
  // codeword are consecutive, and whatever idle cycles shift in only reaches
  // ages that belong to no bit of the next codeword.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      survivor_bit[s][NEWEST] <= decision[s];
      survivor_reliability[s][NEWEST] <= reliability[s];

      for (int a = NEWEST + 1; a < SOVA_AGES; a++) begin
        survivor_bit[s][a] <= decision[s] ? survivor_bit[4 + s/2][a-1] : survivor_bit[s/2][a-1];
      end

      // update window
      for (int a = NEWEST + 1; a <= WINDOW_END; a++) begin
        survivor_reliability[s][a] <= updated(survivor_bit[s/2][a-1] ^ survivor_bit[4 + s/2][a-1],
                                              decision[s] ? survivor_reliability[4 + s/2][a-1]
                                                          : survivor_reliability[s/2][a-1],
                                              reliability[s]);
      end

      // older ages copied
      for (int a = WINDOW_END + 1; a < SOVA_AGES; a++) begin
        survivor_reliability[s][a] <= decision[s] ? survivor_reliability[4 + s/2][a-1]
                                                  : survivor_reliability[s/2][a-1];
      end
    end
  end

endmodule
