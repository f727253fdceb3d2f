// Weight stream into the two weight buffers, row k of the tile into buffer k mod 2

module fce_weight_in (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         tile_start,
  input  logic         tile_abort,
  input  logic [10:3]  cfg_hidden_size,
  input  logic [19:0]  cfg_vocab_count,

  input  logic [127:0] weight_tdata,
  input  logic         weight_tvalid,
  output logic         weight_tready,
  input  logic         weight_tlast,

  input  logic [1:0]   weight_release,
  output logic [1:0]   weight_full,
  output logic [1:0]   write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic         frame_error,
  output logic         busy
);

  logic [6:0] word_last;

  always_ff @(posedge core_clk) begin
    word_last <= 7'(cfg_hidden_size[10:3] - 8'd1);
  end

  // Port side
  // weight_tvalid reaches only the ready, the write flags and the register
  // of a taken beat. The counters take the beat a cycle later, and whatever
  // needs them at once reads their next value instead.
  logic taken;
  logic accepted;
  logic accepted_last;

  assign taken = weight_tvalid && weight_tready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= taken;
    end
  end

  always_ff @(posedge core_clk) begin
    accepted_last <= weight_tlast;
  end

  // Beat and row counters
  logic        running;
  logic        fill_buffer;
  logic [6:0]  beat;
  logic        beat_last;
  logic [20:0] rows_left;
  logic [1:0]  full;
  logic        row_final;

  logic        running_now;
  logic        fill_now;
  logic [6:0]  beat_now;
  logic        beat_last_now;
  logic [20:0] rows_now;
  logic [1:0]  full_now;
  logic        frame_error_now;

  always_comb begin
    running_now = running;
    fill_now = fill_buffer;
    beat_now = beat;
    beat_last_now = beat_last;
    rows_now = rows_left;
    full_now = full;
    frame_error_now = frame_error;
    if (accepted) begin
      if (accepted_last != beat_last) begin
        frame_error_now = 1'b1;
      end
      if (beat_last) begin
        beat_now = 7'd0;
        beat_last_now = 1'b0;
        full_now[fill_buffer] = 1'b1;
        fill_now = !fill_buffer;
        rows_now = rows_left - 21'd1;
        if (row_final) begin
          running_now = 1'b0;
        end
      end else begin
        beat_now = beat + 7'd1;
        beat_last_now = beat + 7'd1 == word_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      running <= 1'b0;
      fill_buffer <= 1'b0;
      beat <= 7'd0;
      beat_last <= 1'b0;
      rows_left <= 21'd0;
      full <= 2'b00;
      frame_error <= 1'b0;
    end else if (tile_start) begin
      running <= 1'b1;
      fill_buffer <= 1'b0;
      beat <= 7'd0;
      beat_last <= 1'b0;
      rows_left <= {cfg_vocab_count, 1'b0};
      full <= 2'b00;
      frame_error <= 1'b0;
    end else begin
      running <= running_now && !tile_abort;
      fill_buffer <= fill_now;
      beat <= beat_now;
      beat_last <= beat_last_now;
      rows_left <= rows_now;
      full <= full_now & ~weight_release;
      frame_error <= frame_error_now;
    end
  end

  assign weight_full = full_now;

  // A row takes at least 8 beats, so the compare may trail the count by a cycle.
  always_ff @(posedge core_clk) begin
    row_final <= rows_now == 21'd1;
  end

  // Ready for the next beat while the buffer to fill is not full
  logic ready_next;
  logic fill_ready;
  logic next_ready;

  always_comb begin
    fill_ready = !full_now[fill_now] || weight_release[fill_now];
    next_ready = !row_final && !(full_now[!fill_now] && !weight_release[!fill_now]);
    if (tile_start) begin
      ready_next = 1'b1;
    end else if (!running_now || tile_abort) begin
      ready_next = 1'b0;
    end else if (taken && beat_last_now) begin
      ready_next = next_ready;
    end else begin
      ready_next = fill_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || port_reset) begin
      weight_tready <= 1'b0;
    end else begin
      weight_tready <= ready_next;
    end
  end

  // Write path
  // The data register takes a beat exactly while weight_tready is high, so
  // the ready register serves as its gate's enable.
  logic data_enable;
  logic data_clk;

  assign data_enable = weight_tready || reset;

  fce_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= weight_tdata;
    write_addr <= {1'b0, beat_now};
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write <= 2'b00;
    end else begin
      write[0] <= taken && !fill_now;
      write[1] <= taken && fill_now;
    end
  end

  assign busy = write != 2'b00;

endmodule
