module ddnp_fold_word #(
  parameter int FIELDS = 6,
  parameter int MANT_W = 20,
  parameter int BASE = 0,
  parameter int ACC_W = 27
) (
  input  logic                    clk,

  input  logic                    load_old,
  input  logic [127:0]            read_data,
  input  logic                    analyze,

  input  logic [1:0]              lane_group_next,
  input  logic [FIELDS*ACC_W-1:0] acc,
  input  logic                    first_length,
  input  logic                    keep_shift,
  input  logic                    load_exponent,
  input  logic                    check,
  input  logic [1:0]              check_group,

  output logic [127:0]            write_data
);

  // Words zoom from a span of ACC_W + 2 bits on (below), and never under M + 1,
  // so that zoom is not negative. The working width holds every sum of a word
  // that does not zoom, and the forgetting term of a full mantissa.
  localparam int ZOOM_SPAN = ACC_W + 2 > MANT_W + 1 ? ACC_W + 2 : MANT_W + 1;
  localparam int LANES = (FIELDS + 3) / 4;
  localparam int G_W = MANT_W + 4;
  localparam int Y_W = ZOOM_SPAN + 1 > G_W + 1 ? ZOOM_SPAN + 1 : G_W + 1;
  localparam int DEPTH = 5;
  localparam int V_W = Y_W + 3;
  localparam int T_W = MANT_W + 3;
  localparam logic signed [MANT_W+1:0] MANT_MAX = (MANT_W+2)'((1 << (MANT_W - 1)) - 1);
  localparam logic signed [MANT_W+1:0] MANT_MIN = -(MANT_W+2)'(1 << (MANT_W - 1));
  localparam logic signed [MANT_W+1:0] MANT_UNDER = -(MANT_W+2)'((1 << (MANT_W - 1)) + 1);

  // bits below the leading one of a magnitude, which a two's complement value
  // needs besides its sign
  function automatic logic [4:0] length(logic [Y_W-2:0] magnitude);
    length = '0;
    for (int i = 0; i < Y_W - 1; i++)
      if (magnitude[i])
        length = 5'(i + 1);
  endfunction

  // Old word, and the scale 2**max(E-4, 0) of its forgetting term. After the
  // load the mantissas move down one lane group a cycle, so that each lane
  // takes its field from the same place.
  logic [FIELDS*MANT_W-1:0] old_mantissa;
  logic [4:0]               old_exponent;
  logic [2:0]               old_scale;

  always_ff @(posedge clk)
    if (load_old)
      old_mantissa <= read_data[BASE +: FIELDS*MANT_W];
    else
      old_mantissa <= old_mantissa >> (LANES * MANT_W);

  always_ff @(posedge clk)
    if (load_old) begin
      old_exponent <= read_data[127:123];
      old_scale <= read_data[127:123] > 5'd4 ? 3'd4 : read_data[125:123];
    end

  // Working scale of the word. A word whose largest old value needs ZOOM_SPAN
  // bits or more (span) is formed as N >>> zoom, zoom = min(span - M - 1, E - 4).
  // The old value is then at least four times any accumulator, so the largest
  // sum keeps M - 1 bits above zoom, the new exponent is never below zoom and
  // the shift is exact. Smaller words are formed whole.
  logic [MANT_W-1:0] magnitude_or;
  logic              any_set;
  logic [6:0]        top;
  logic [6:0]        span;
  logic [4:0]        base;
  logic [4:0]        zoom_next;
  logic [4:0]        left_next;
  logic [4:0]        zoom;
  logic [4:0]        left;
  logic [4:0]        zoom_stage2;

  always_comb begin
    magnitude_or = '0;
    for (int f = 0; f < FIELDS; f++)
      magnitude_or |= old_mantissa[f*MANT_W +: MANT_W] ^ {MANT_W{old_mantissa[f*MANT_W+MANT_W-1]}};
    top = '0;
    for (int i = 0; i < MANT_W - 1; i++)
      if (magnitude_or[i])
        top = 7'(i + 1);
    any_set = |old_mantissa;
    span = any_set ? top + 7'(old_exponent) : '0;
    base = old_exponent > 5'd4 ? old_exponent - 5'd4 : '0;
  end

  // left is base - zoom, formed beside zoom rather than after it
  always_comb
    if (span < 7'(ZOOM_SPAN)) begin
      zoom_next = '0;
      left_next = base;
    end else if (span - 7'(MANT_W + 1) < 7'(base)) begin
      zoom_next = 5'(span - 7'(MANT_W + 1));
      left_next = 5'(7'(base) + 7'(MANT_W + 1) - span);
    end else begin
      zoom_next = base;
      left_next = '0;
    end

  always_ff @(posedge clk)
    if (analyze) begin
      zoom <= zoom_next;
      left <= left_next;
    end

  // stage 1: O - (O >>> 4), and the accumulator of the lane under a one-hot
  // group select for each lane
  logic [3:0]              lane_pick [LANES];
  logic signed [G_W-1:0]   forget [LANES];
  logic signed [ACC_W-1:0] addend [LANES];

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      lane_pick[l] <= 4'b1 << lane_group_next;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      logic [ACC_W-1:0]      term;
      logic signed [G_W-1:0] scaled;
      term = '0;
      for (int g = 0; g < 4; g++)
        if (g * LANES + l < FIELDS)
          term |= acc[(g*LANES+l)*ACC_W +: ACC_W] & {ACC_W{lane_pick[l][g]}};
      scaled = G_W'($signed(old_mantissa[l*MANT_W +: MANT_W])) <<< old_scale;
      addend[l] <= term;
      forget[l] <= scaled - (scaled >>> 4);
    end

  // stage 2: both terms aligned to the working scale, and whether the zoom
  // dropped a one
  logic signed [Y_W-1:0] forget_aligned [LANES];
  logic signed [Y_W-1:0] addend_aligned [LANES];
  logic                  aligned_sticky [LANES];

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      forget_aligned[l] <= Y_W'(forget[l]) <<< left;
      addend_aligned[l] <= Y_W'(addend[l]) >>> zoom;
      aligned_sticky[l] <= |(addend[l] & ~({ACC_W{1'b1}} << zoom));
    end

  always_ff @(posedge clk)
    if (keep_shift)
      zoom_stage2 <= zoom;

  // stage 3: sum
  logic signed [Y_W-1:0] sum [LANES];
  logic                  sum_sticky [LANES];

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      sum[l] <= forget_aligned[l] + addend_aligned[l];
      sum_sticky[l] <= aligned_sticky[l];
    end

  // Stage 4: the magnitudes of a pattern's fields are gathered into one word,
  // whose leading one gives the longest field at the exponent stage. The sums
  // wait for the exponent.
  logic [Y_W-2:0]        magnitude_bits;
  logic [Y_W-2:0]        group_bits;
  logic signed [Y_W-1:0] delay [DEPTH][LANES];
  logic                  delay_sticky [DEPTH][LANES];

  always_comb begin
    group_bits = '0;
    for (int l = 0; l < LANES; l++)
      group_bits |= (Y_W-1)'(sum[l] ^ {Y_W{sum[l][Y_W-1]}});
  end

  always_ff @(posedge clk) begin
    magnitude_bits <= first_length ? group_bits : magnitude_bits | group_bits;
    delay[0] <= sum;
    delay_sticky[0] <= sum_sticky;
    for (int d = 1; d < DEPTH; d++) begin
      delay[d] <= delay[d-1];
      delay_sticky[d] <= delay_sticky[d-1];
    end
  end

  // smallest exponent that fits every field when the sums are floored
  logic signed [7:0] exponent_raw;
  logic [4:0]        exponent_next;
  logic [4:0]        exponent;
  logic [4:0]        right;

  assign exponent_raw = 8'(length(magnitude_bits)) + 8'(zoom_stage2) - 8'(MANT_W - 1);
  assign exponent_next = exponent_raw < 0 ? '0 : exponent_raw > 8'sd31 ? 5'd31 : 5'(exponent_raw);

  always_ff @(posedge clk)
    if (load_exponent) begin
      exponent <= exponent_next;
      right <= exponent_next - zoom_stage2;
    end

  // Rounding can move the floor's exponent one step either way, so each group
  // is brought to 2**(exponent-3) with a sticky lsb and tried at exponent-1 and
  // exponent. In a word that zoomed, the zeros put below a sum's lsb only reach
  // the try at exponent-1 when that is the zoom itself, and the largest field
  // always fails that one.
  logic signed [T_W-1:0] scaled [LANES];
  logic                  group_lower;
  logic                  group_same;

  always_comb begin
    group_lower = 1'b1;
    group_same = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic signed [V_W-1:0]    value;
      logic signed [MANT_W+1:0] below;
      logic signed [MANT_W+1:0] same;
      logic                     below_up;
      logic                     same_up;
      value = {delay[DEPTH-1][l], 2'b00, delay_sticky[DEPTH-1][l]};
      scaled[l] = T_W'(value >>> right);
      scaled[l][0] |= |(value & ~({V_W{1'b1}} << right));
      below = (MANT_W+2)'(scaled[l] >>> 2);
      below_up = scaled[l][1] && (!scaled[l][T_W-1] || scaled[l][0]);
      same = (MANT_W+2)'(scaled[l] >>> 3);
      same_up = scaled[l][2] && (!scaled[l][T_W-1] || |scaled[l][1:0]);
      group_lower &= (below < MANT_MAX || below == MANT_MAX && !below_up)
                     && (below >= MANT_MIN || below == MANT_UNDER && below_up);
      // the floor at the exponent always fits, so only a round up can leave
      group_same &= !(same == MANT_MAX && same_up);
    end
  end

  logic [4:0] check_exponent;
  logic       fit_lower;
  logic       fit_same;

  always_ff @(posedge clk)
    if (check) begin
      if (check_group == 2'd0)
        check_exponent <= exponent;
      fit_lower <= group_lower && (check_group == 2'd0 || fit_lower);
      fit_same <= group_same && (check_group == 2'd0 || fit_same);
    end

  // The groups move one slot a cycle, so group g of a pattern sits in slot
  // 3-g in the cycle after its last check, when the result is formed.
  logic signed [T_W-1:0] held [4][LANES];

  always_ff @(posedge clk) begin
    held[0] <= scaled;
    for (int slot = 1; slot < 4; slot++)
      held[slot] <= held[slot-1];
  end

  // Final: round every field at the chosen exponent. Accumulators of this width
  // cannot push a word past exponent 31, so the chosen exponent always fits and
  // nothing saturates. The result register runs every cycle and holds a
  // pattern's word five cycles after its first check, when the fold writes it.
  logic                     lower;
  logic                     higher;
  logic [FIELDS*MANT_W-1:0] new_mantissa;
  logic [4:0]               new_exponent;

  assign lower = fit_lower && check_exponent != 5'd0;
  assign higher = !lower && !fit_same && check_exponent != 5'd31;

  always_ff @(posedge clk) begin
    new_exponent <= lower ? check_exponent - 5'd1 : higher ? check_exponent + 5'd1 : check_exponent;
    for (int f = 0; f < FIELDS; f++) begin
      logic signed [T_W-1:0] value;
      logic [MANT_W-1:0]     quotient;
      logic                  round;
      logic                  sticky;
      value = held[3 - f / LANES][f % LANES];
      if (lower) begin
        quotient = MANT_W'(value >>> 2);
        round = value[1];
        sticky = value[0];
      end else if (higher) begin
        quotient = MANT_W'(value >>> 4);
        round = value[3];
        sticky = |value[2:0];
      end else begin
        quotient = MANT_W'(value >>> 3);
        round = value[2];
        sticky = |value[1:0];
      end
      new_mantissa[f*MANT_W +: MANT_W] <= quotient + MANT_W'(round && (!value[T_W-1] || sticky));
    end
  end

  assign write_data = {new_exponent, 123'(new_mantissa) << BASE};

endmodule
