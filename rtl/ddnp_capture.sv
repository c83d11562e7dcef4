module ddnp_capture
  import ddnp_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,

  // bus stage register
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [1:0]         word_slot,
  input  logic [31:0]        word_data,

  // applied configuration
  input  logic               cfg_det_en,
  input  logic               cfg_adapt_en,
  input  logic               cfg_refresh_en,
  input  logic [1:0]         cfg_slot,
  input  logic [CTX_W-1:0]   cfg_context,

  // last read of a buffer
  input  logic               read_last,
  input  logic               read_bank,

  // buffer state
  output logic               capture_buffer,
  output logic               capture_start,
  output logic               capture_start_buffer,
  output logic [1:0]         buffer_full,
  output logic               last_completed,
  output logic [2*CTX_W-1:0] buffer_context,
  output logic [1:0]         buffer_adapt,
  output logic [1:0]         buffer_refresh,

  // line write, one cycle ahead of the sample buffer access
  output logic               line_write,
  output logic [7:0]         line_address,
  output logic [127:0]       line_data,

  // status
  output logic               capture_busy,
  output logic               activity_capture,
  output logic               event_drop,
  output logic               event_trunc,
  output logic               event_frame
);

  logic       capture_running;
  logic       skipping;
  logic       own_word;
  logic       first_word;
  logic       later_word;
  logic       store;
  logic       complete;
  logic [1:0] available;
  logic       chosen;
  logic [9:0] word_count_q;
  logic       word_gclk;

  // words of this copy
  assign own_word = word_valid && cfg_det_en && (word_slot == cfg_slot);
  assign first_word = own_word && word_first;
  assign later_word = own_word && !word_first;

  // a first word drops a running capture, so only buffers holding a complete codeword are taken
  assign available = ~buffer_full;
  assign chosen = (&available) ? !last_completed : available[1];
  assign capture_start = first_word && (|available);
  assign capture_start_buffer = chosen;

  assign store = later_word && capture_running;
  assign complete = store && (word_count_q == 10'd1023);

  // capture state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_running <= 1'b0;
      skipping <= 1'b0;
      buffer_full <= 2'b00;
      last_completed <= 1'b1;
    end else begin
      if (first_word)
        skipping <= !capture_start;
      if (capture_start) begin
        capture_running <= 1'b1;
      end else if (complete) begin
        capture_running <= 1'b0;
        last_completed <= capture_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (complete && (capture_buffer == 1'(b)))
          buffer_full[b] <= 1'b1;
        else if (read_last && (read_bank == 1'(b)))
          buffer_full[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      capture_buffer <= chosen;
      word_count_q <= 10'd1;
    end else if (store) begin
      word_count_q <= word_count_q + 10'd1;
    end
  end

  // codeword records, taken at the first word
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (capture_start && (chosen == 1'(b))) begin
        buffer_context[b*CTX_W +: CTX_W] <= cfg_context;
        buffer_adapt[b] <= cfg_adapt_en;
        buffer_refresh[b] <= cfg_refresh_en;
      end
    end
  end

  // capture word register
  ddnp_clock_gate u_word_gate (
    .clk(clk),
    .enable(capture_start || store || core_rst),
    .scan_en(scan_en),
    .gated_clk(word_gclk)
  );

  // words shift in from the top, so the earliest word of a line ends in bits 31:0
  always_ff @(posedge word_gclk) begin
    line_data <= {word_data, line_data[127:32]};
  end

  assign line_write = store && (word_count_q[1:0] == 2'd3);
  assign line_address = word_count_q[9:2];

  // status
  // a first word blocks the configuration too, so the capture it starts keeps its slot
  assign capture_busy = capture_running || first_word;
  assign activity_capture = capture_running;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_drop <= 1'b0;
      event_trunc <= 1'b0;
      event_frame <= 1'b0;
    end else begin
      event_drop <= first_word && !(|available);
      event_trunc <= first_word && capture_running;
      event_frame <= later_word && !capture_running && !skipping;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(capture_start && buffer_full[chosen]))
    else $error("capture started in a full buffer");

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(line_write && buffer_full[capture_buffer]))
    else $error("line write into a full buffer");

endmodule
