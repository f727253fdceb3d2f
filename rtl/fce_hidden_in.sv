// Targets and hidden vectors of the tile from the hidden stream

module fce_hidden_in (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         tile_start,
  input  logic         tile_abort,
  input  logic [10:3]  cfg_hidden_size,
  input  logic [7:0]   cfg_token_mask,
  input  logic [31:0]  cfg_ignore_index,

  input  logic [127:0] hidden_tdata,
  input  logic         hidden_tvalid,
  output logic         hidden_tready,
  input  logic         hidden_tlast,

  output logic [3:0]   write,
  output logic [3:0]   write_soon,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic [31:0]  target [8],
  output logic [7:0]   active,
  output logic [7:0]   slot_active,
  output logic [2:0]   token_slot [8],
  output logic         compact,
  output logic         hidden_done,
  output logic         frame_error,
  output logic         busy
);

  logic [6:0] word_last;

  always_ff @(posedge core_clk) begin
    word_last <= 7'(cfg_hidden_size[10:3] - 8'd1);
  end

  // Beat counters, two target beats and then W words a token
  logic       taken;
  logic       running;
  logic       target_phase;
  logic       target_second;
  logic [2:0] token;
  logic [6:0] word;
  logic       word_last_beat;
  logic       final_beat;

  assign taken = hidden_tvalid && hidden_tready;
  assign final_beat = !target_phase && token == 3'd7 && word_last_beat;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      running <= 1'b0;
      target_phase <= 1'b1;
      target_second <= 1'b0;
      token <= 3'd0;
      word <= 7'd0;
      word_last_beat <= 1'b0;
      hidden_done <= 1'b0;
      frame_error <= 1'b0;
    end else if (tile_start) begin
      running <= 1'b1;
      target_phase <= 1'b1;
      target_second <= 1'b0;
      token <= 3'd0;
      word <= 7'd0;
      word_last_beat <= 1'b0;
      hidden_done <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (tile_abort) begin
        running <= 1'b0;
      end
      if (taken) begin
        if (hidden_tlast != final_beat) begin
          frame_error <= 1'b1;
        end
        if (target_phase) begin
          target_second <= 1'b1;
          target_phase <= !target_second;
        end else if (word_last_beat) begin
          word <= 7'd0;
          word_last_beat <= 1'b0;
          token <= token + 3'd1;
          if (token == 3'd7) begin
            running <= 1'b0;
            hidden_done <= 1'b1;
          end
        end else begin
          word <= word + 7'd1;
          word_last_beat <= word + 7'd1 == word_last;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || port_reset) begin
      hidden_tready <= 1'b0;
    end else begin
      hidden_tready <= tile_start || (running && !tile_abort && !(taken && final_beat));
    end
  end

  // Write path
  // A word is written a cycle after the beat register, because its slot
  // needs every target and the first word can follow the second target beat
  // at once. The gate stays on for the edge after the final beat.
  logic data_enable;
  logic data_clk;

  always_ff @(posedge core_clk) begin
    data_enable <= tile_start || (running && !tile_abort) || reset;
  end

  fce_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  logic [127:0] beat_data;
  logic [2:0]   beat_token;
  logic [6:0]   beat_word;
  logic         beat_write;
  logic [2:0]   slot;

  assign slot = token_slot[beat_token];

  always_ff @(posedge data_clk) begin
    beat_data <= hidden_tdata;
    beat_token <= token;
    beat_word <= word;
    write_data <= beat_data;
    write_addr <= {slot[0], beat_word};
  end

  // An inactive token's words are taken and dropped.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_write <= 1'b0;
      write <= 4'b0000;
    end else begin
      beat_write <= taken && !target_phase;
      write <= write_soon;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      write_soon[buffer] = beat_write && active[beat_token] && slot[2:1] == 2'(buffer);
    end
  end

  assign busy = beat_write || write != 4'b0000;

  // Targets, loaded from the beat register the cycle after their beat
  logic target_enable;
  logic target_high;
  logic target_clk;

  always_ff @(posedge core_clk) begin
    target_enable <= (taken && target_phase) || reset;
    target_high <= target_second;
  end

  fce_clock_gate u_target_gate (
    .clk         (core_clk),
    .enable      (target_enable),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (target_high) begin
        target[index + 4] <= beat_data[32 * index +: 32];
      end else begin
        target[index] <= beat_data[32 * index +: 32];
      end
    end
  end

  // The active flags are formed from a target as it is loaded, so that the
  // slot map stands one cycle after the second target beat's register.
  logic [31:0] incoming [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (target_enable && target_high == (index >= 4)) begin
        incoming[index] = beat_data[32 * (index % 4) +: 32];
      end else begin
        incoming[index] = target[index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 8; index++) begin
      active[index] <= cfg_token_mask[index] && incoming[index] != cfg_ignore_index;
    end
  end

  // Slot map
  // With at most four active tokens they take lane group B's slots 4 and up
  // in token order, and group A stays off for the tile. Otherwise a token's
  // slot is its own number. An inactive token's slot is never used.
  logic [3:0] active_count;
  logic [2:0] rank;

  always_comb begin
    active_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      active_count = active_count + {3'd0, active[index]};
    end
    compact = active_count <= 4'd4;

    rank = 3'd0;
    for (int index = 0; index < 8; index++) begin
      token_slot[index] = compact ? 3'd4 + rank : 3'(index);
      rank = rank + {2'd0, active[index]};
    end

    for (int index = 0; index < 8; index++) begin
      if (compact) begin
        slot_active[index] = index >= 4 && 4'(index - 4) < active_count;
      end else begin
        slot_active[index] = active[index];
      end
    end
  end

endmodule
