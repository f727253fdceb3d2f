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

  // Beat and row counters
  logic        taken;
  logic        running;
  logic        fill_buffer;
  logic [6:0]  beat;
  logic        beat_last;
  logic [20:0] rows_left;
  logic        row_final;

  assign taken = weight_tvalid && weight_tready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      running <= 1'b0;
      fill_buffer <= 1'b0;
      beat <= 7'd0;
      beat_last <= 1'b0;
      rows_left <= 21'd0;
      weight_full <= 2'b00;
      frame_error <= 1'b0;
    end else if (tile_start) begin
      running <= 1'b1;
      fill_buffer <= 1'b0;
      beat <= 7'd0;
      beat_last <= 1'b0;
      rows_left <= {cfg_vocab_count, 1'b0};
      weight_full <= 2'b00;
      frame_error <= 1'b0;
    end else begin
      if (tile_abort) begin
        running <= 1'b0;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (weight_release[buffer]) begin
          weight_full[buffer] <= 1'b0;
        end
      end
      if (taken) begin
        if (weight_tlast != beat_last) begin
          frame_error <= 1'b1;
        end
        if (beat_last) begin
          beat <= 7'd0;
          beat_last <= 1'b0;
          weight_full[fill_buffer] <= 1'b1;
          fill_buffer <= !fill_buffer;
          rows_left <= rows_left - 21'd1;
          if (row_final) begin
            running <= 1'b0;
          end
        end else begin
          beat <= beat + 7'd1;
          beat_last <= beat + 7'd1 == word_last;
        end
      end
    end
  end

  // A row takes at least 8 beats, so the compare may trail the count by a cycle.
  always_ff @(posedge core_clk) begin
    row_final <= rows_left == 21'd1;
  end

  // Ready for the next beat while the buffer to fill is not full
  logic ready_next;
  logic next_buffer_full;

  always_comb begin
    next_buffer_full = weight_full[!fill_buffer] && !weight_release[!fill_buffer];
    if (tile_start) begin
      ready_next = 1'b1;
    end else if (!running || tile_abort) begin
      ready_next = 1'b0;
    end else if (taken && beat_last) begin
      ready_next = !row_final && !next_buffer_full;
    end else begin
      ready_next = !weight_full[fill_buffer] || weight_release[fill_buffer];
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
  logic data_enable;
  logic data_clk;

  always_ff @(posedge core_clk) begin
    data_enable <= (ready_next && !port_reset) || reset;
  end

  fce_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= weight_tdata;
    write_addr <= {1'b0, beat};
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write <= 2'b00;
    end else begin
      write[0] <= taken && !fill_buffer;
      write[1] <= taken && fill_buffer;
    end
  end

  assign busy = write != 2'b00;

endmodule
