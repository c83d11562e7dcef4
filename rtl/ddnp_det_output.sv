module ddnp_det_output
  import ddnp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst,
  input  logic                                    step_valid,
  input  logic                                    step_first,
  input  logic                                    step_last,
  input  logic                                    step_bank,
  input  logic [7:0][SOVA_AGES-1:3]               survivor_bit,
  input  logic [7:0][SOVA_AGES-1:3][REL_W-1:0]    survivor_reliability,
  input  logic [2:0]                              best_state,
  output logic                                    det_valid,
  output logic                                    det_first,
  output logic                                    det_last,
  output logic                                    det_bit,
  output logic [LLR_W-1:0]                        det_llr,
  output logic                                    det_bank,
  output logic                                    post_valid,
  output logic                                    post_first,
  output logic                                    post_last,
  output logic                                    post_bit
);

  localparam int OLDEST = SOVA_AGES - 1;
  localparam int STEP_W = $clog2(OLDEST + 2);

  logic exchanged_valid;
  logic exchanged_last;
  logic exchanged_bank;
  logic [STEP_W-1:0] step_count;

  logic flush_start;
  logic [STEP_W-1:0] flush_count;
  logic flush_bank;
  logic [OLDEST-1:0] flush_bit;
  logic [OLDEST-1:3][REL_W-1:0] flush_reliability;

  logic from_survivor;
  logic out_valid;
  logic out_bit;
  logic [REL_W-1:0] out_reliability;

  // step held in the survivors, counted up to one past the oldest age
  always_ff @(posedge clk) begin
    if (core_rst) begin
      exchanged_valid <= 1'b0;
    end else begin
      exchanged_valid <= step_valid;
    end
    exchanged_last <= step_last;
    exchanged_bank <= step_bank;
    if (step_first) begin
      step_count <= '0;
    end else if (step_count != STEP_W'(OLDEST + 1)) begin
      step_count <= step_count + 1'b1;
    end
  end

  // flush of the best final state, oldest age first
  assign flush_start = exchanged_valid && exchanged_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flush_count <= '0;
    end else if (flush_start) begin
      flush_count <= STEP_W'(OLDEST);
    end else if (flush_count != 0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_bank <= exchanged_bank;
    end
  end

  // Ages 0 to 2 of the final state are its own number, with reliability 31,
  // which shifts in below age 3.
  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_bit <= {survivor_bit[best_state][OLDEST-1:3], best_state};
      flush_reliability <= survivor_reliability[best_state][OLDEST-1:3];
    end else begin
      flush_bit <= {flush_bit[OLDEST-2:0], 1'b0};
      flush_reliability <= {flush_reliability[OLDEST-2:3], {REL_W{1'b1}}};
    end
  end

  // output select and llr format
  assign from_survivor = exchanged_valid && step_count >= STEP_W'(OLDEST);
  assign out_valid = from_survivor || flush_count != 0;
  assign out_bit = from_survivor ? survivor_bit[0][OLDEST] : flush_bit[OLDEST-1];
  assign out_reliability = from_survivor ? survivor_reliability[0][OLDEST] : flush_reliability[OLDEST-1];

  // The port registers are reset with det_valid, so that no stale bit shows in
  // the cycle after a reset.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      det_valid <= 1'b0;
      det_first <= 1'b0;
      det_last <= 1'b0;
      det_bit <= 1'b0;
      det_llr <= '0;
    end else begin
      det_valid <= out_valid;
      det_first <= from_survivor && step_count == STEP_W'(OLDEST);
      det_last <= flush_count == STEP_W'(1);
      det_bit <= out_valid && out_bit;
      if (!out_valid) begin
        det_llr <= '0;
      end else if (out_bit) begin
        det_llr <= LLR_W'(out_reliability);
      end else begin
        det_llr <= -LLR_W'(out_reliability);
      end
    end
  end

  always_ff @(posedge clk) begin
    det_bank <= from_survivor ? exchanged_bank : flush_bank;
  end

  // The adaptation and the counters read a copy of the flags, so that the
  // port registers drive the ports alone.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      post_valid <= 1'b0;
      post_first <= 1'b0;
      post_last <= 1'b0;
      post_bit <= 1'b0;
    end else begin
      post_valid <= out_valid;
      post_first <= from_survivor && step_count == STEP_W'(OLDEST);
      post_last <= flush_count == STEP_W'(1);
      post_bit <= out_valid && out_bit;
    end
  end

  // a flush never meets the first outputs of the next codeword
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(from_survivor && flush_count != 0));

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    {post_valid, post_first, post_last, post_bit} == {det_valid, det_first, det_last, det_bit});

endmodule
