// Loss output stage, a queue of 8 loss words with the stream's output register at its head

module fce_loss_out (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic        aborting,

  input  logic        stats_finish,
  input  logic        stats_loss_valid,
  input  logic [63:0] stats_loss_word,

  output logic [63:0] loss_data,
  output logic        loss_valid,
  input  logic        loss_ready,

  output logic        losses_complete,
  output logic        loss_empty,
  output logic        busy
);

  localparam int DEPTH = 8;

  // Words of this tile's finishing step
  logic [3:0] received;
  logic       expecting;
  logic       push;

  assign push = stats_loss_valid && !aborting;

  always_ff @(posedge core_clk) begin
    if (reset || tile_start) begin
      received <= 4'd0;
      expecting <= 1'b0;
    end else begin
      if (stats_finish) begin
        expecting <= 1'b1;
      end else if (received == 4'(DEPTH)) begin
        expecting <= 1'b0;
      end
      if (stats_loss_valid) begin
        received <= received + 4'd1;
      end
    end
  end

  assign losses_complete = received == 4'(DEPTH);

  // Queue, entry 0 on the stream. An abort keeps only the word on offer.
  logic        pop;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  fill_index;
  logic [63:0] entry [DEPTH];

  assign pop = loss_valid && loss_ready;

  always_comb begin
    if (aborting) begin
      count_next = count != 4'd0 && !pop ? 4'd1 : 4'd0;
    end else begin
      count_next = count - {3'd0, pop} + {3'd0, push};
    end
    fill_index = count - {3'd0, pop};
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || port_reset) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= count_next != 4'd0;
    end
  end

  // The words arrive while the finishing step is under way, so the queue is
  // clocked from the finish pulse until it is empty again.
  logic queue_enable;
  logic queue_clk;

  always_ff @(posedge core_clk) begin
    queue_enable <= count_next != 4'd0 || expecting || stats_finish || reset;
  end

  fce_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [63:0] behind;

    if (index < DEPTH - 1) begin : g_shift
      assign behind = entry[index + 1];
    end else begin : g_tail
      assign behind = entry[index];
    end

    always_ff @(posedge queue_clk) begin
      if (push && fill_index == 4'(index)) begin
        entry[index] <= stats_loss_word;
      end else if (pop) begin
        entry[index] <= behind;
      end
    end
  end

  assign loss_data = entry[0];
  assign loss_empty = count == 4'd0;
  assign busy = count != 4'd0;

endmodule
