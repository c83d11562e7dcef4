module ddnp_sample_read
  import ddnp_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  // buffer state from capture
  input  logic [1:0]           buffer_full,
  input  logic                 last_completed,
  input  logic [2*CTX_W-1:0]   buffer_context,
  input  logic [1:0]           buffer_adapt,
  input  logic [1:0]           buffer_refresh,
  input  logic [1:0]           bank_loaded,

  // line write from capture
  input  logic                 line_write,
  input  logic                 capture_buffer,
  input  logic [7:0]           line_address,

  // sample buffer ports
  output logic                 sb0_enable,
  output logic                 sb0_write,
  output logic [7:0]           sb0_address,
  input  logic [127:0]         sb0_read_data,
  output logic                 sb1_enable,
  output logic                 sb1_write,
  output logic [7:0]           sb1_address,
  input  logic [127:0]         sb1_read_data,

  // read state
  output logic                 reading,
  output logic                 read_bank,
  output logic                 read_last,
  output logic                 det_start,
  output logic                 activity_detect,

  // codeword records of the banks in detection
  output logic [2*CTX_W-1:0]   bank_context,
  output logic [1:0]           bank_adapt,
  output logic [1:0]           bank_refresh,

  // window register
  output logic                 win_valid,
  output logic                 win_first,
  output logic                 win_last,
  output logic [WINDOW_COPIES-1:0]              win_bank,
  output logic [WINDOW_COPIES-1:0][TAPS*8-1:0]  win_x
);

  logic [1:0]  sb_enable_q;
  logic [1:0]  sb_write_q;
  logic [7:0]  sb_address_q [2];
  logic [3:0]  byte_q;
  logic [7:0]  read_line;
  logic [1:0]  waiting;
  logic        next_bank;
  logic        start;
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_bank;
  logic [3:0]  stage1_byte;
  logic [127:0] line;
  logic [7:0]  sample;

  // next codeword in completion order
  assign read_line = sb_address_q[read_bank];
  assign read_last = reading && (read_line == 8'd255) && (byte_q == 4'd15);

  for (genvar b = 0; b < 2; b++) begin : g_waiting
    assign waiting[b] = buffer_full[b] && !(reading && (read_bank == 1'(b)));
  end

  assign next_bank = (&waiting) ? !last_completed : waiting[1];
  assign start = (!reading || read_last) && waiting[next_bank] && bank_loaded[next_bank];

  // read sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reading <= 1'b0;
      det_start <= 1'b0;
    end else begin
      if (start)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      det_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bank <= next_bank;
      byte_q <= 4'd0;
    end else if (reading) begin
      byte_q <= byte_q + 4'd1;
    end
  end

  // sample buffer ports, registered at the macros
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic read_here;
    logic start_here;
    logic write_here;

    assign read_here = reading && !read_last && (read_bank == 1'(b));
    assign start_here = start && (next_bank == 1'(b));
    assign write_here = line_write && (capture_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (core_rst) begin
        sb_enable_q[b] <= 1'b0;
        sb_write_q[b] <= 1'b0;
      end else begin
        sb_enable_q[b] <= start_here || read_here || write_here;
        sb_write_q[b] <= write_here;
      end
    end

    // the address register doubles as the line counter of a capture and of a read
    always_ff @(posedge clk) begin
      if (start_here)
        sb_address_q[b] <= 8'd0;
      else if (reading && (read_bank == 1'(b)) && (byte_q == 4'd15))
        sb_address_q[b] <= sb_address_q[b] + 8'd1;
      else if (write_here)
        sb_address_q[b] <= line_address;
    end
  end

  assign sb0_enable = sb_enable_q[0];
  assign sb0_write = sb_write_q[0];
  assign sb0_address = sb_address_q[0];
  assign sb1_enable = sb_enable_q[1];
  assign sb1_write = sb_write_q[1];
  assign sb1_address = sb_address_q[1];

  // records for the post-processing of the codeword
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (det_start && (read_bank == 1'(b))) begin
        bank_context[b*CTX_W +: CTX_W] <= buffer_context[b*CTX_W +: CTX_W];
        bank_adapt[b] <= buffer_adapt[b];
        bank_refresh[b] <= buffer_refresh[b];
      end
    end
  end

  assign activity_detect = reading;

  // read data stage
  always_ff @(posedge clk) begin
    if (core_rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= reading;
  end

  always_ff @(posedge clk) begin
    stage1_first <= det_start;
    stage1_last <= read_last;
    stage1_bank <= read_bank;
    stage1_byte <= byte_q;
  end

  assign line = stage1_bank ? sb1_read_data : sb0_read_data;
  assign sample = line[stage1_byte*8 +: 8];

  // window register, in equal copies that share out the filter loads
  always_ff @(posedge clk) begin
    if (core_rst)
      win_valid <= 1'b0;
    else
      win_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    win_first <= stage1_first;
    win_last <= stage1_last;
    for (int c = 0; c < WINDOW_COPIES; c++) begin
      win_bank[c] <= stage1_bank;
      if (stage1_valid) begin
        if (stage1_first)
          win_x[c] <= {{(TAPS-1)*8{1'b0}}, sample};
        else
          win_x[c] <= {win_x[c][(TAPS-1)*8-1:0], sample};
      end
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !det_start || |($past(buffer_full) & (2'b01 << read_bank)))
    else $error("read started before the capture completed");

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !$past(det_start, 2) || (win_valid && win_first))
    else $error("window register not loaded one cycle after the first read");

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !$past(win_valid && !win_last) || win_valid)
    else $error("reads of a codeword not consecutive");

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(sb_enable_q[0] && sb_enable_q[1] && sb_write_q[0] == sb_write_q[1]))
    else $error("both sample buffers accessed the same way");

  for (genvar c = 1; c < WINDOW_COPIES; c++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      !win_valid || win_x[c] == win_x[0] && win_bank[c] == win_bank[0])
      else $error("window register copies differ");
  end

endmodule
