// Loss output stage, a ring of 7 loss words behind the stream's output register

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

  // Queue
  // The output register holds the word on offer and the ring holds the
  // words behind it. A push also writes the ring when it goes straight to
  // the output register, and both pointers then step past it. An abort keeps
  // only the word on offer.
  localparam int RING = DEPTH - 1;

  logic        take_next;
  logic        ring_empty;
  logic        ring_read;
  logic [2:0]  ring_count;
  logic [2:0]  ring_count_next;
  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer;
  logic [2:0]  read_pointer_next;
  logic        valid_next;

  assign take_next = !loss_valid || loss_ready;
  assign ring_empty = ring_count == 3'd0;
  assign ring_read = take_next && (!ring_empty || push);

  always_comb begin
    if (aborting) begin
      ring_count_next = 3'd0;
      write_pointer_next = 3'd0;
      read_pointer_next = 3'd0;
    end else begin
      ring_count_next = ring_count + {2'd0, push} - {2'd0, ring_read};
      write_pointer_next = write_pointer;
      read_pointer_next = read_pointer;
      if (push) begin
        write_pointer_next = write_pointer == 3'(RING - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (ring_read) begin
        read_pointer_next = read_pointer == 3'(RING - 1) ? 3'd0 : read_pointer + 3'd1;
      end
    end
    valid_next = (loss_valid && !loss_ready) || (!aborting && !ring_empty) || push;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ring_count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      ring_count <= ring_count_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || port_reset) begin
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= valid_next;
    end
  end

  // The words arrive while the finishing step is under way, so the ring is
  // clocked from the finish pulse until the last word.
  logic        ring_enable;
  logic        ring_clk;
  logic [63:0] entry [RING];

  always_ff @(posedge core_clk) begin
    ring_enable <= expecting || stats_finish || reset;
  end

  fce_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (ring_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // A word that arrives during an abort is written but never counted.
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < RING; index++) begin
      if (stats_loss_valid && write_pointer == 3'(index)) begin
        entry[index] <= stats_loss_word;
      end
    end
  end

  // Output register
  // Unlike the other gates of the block, the output gates of the two streams
  // take their enable straight from the ready port, because the ready is not
  // known a cycle early. loss_ready then meets one enable pin per slice of 16
  // output registers instead of 64 mux selects. The register is gated in
  // slices, each gate beside its own registers, so that a gate's clock pin
  // is not a tree's depth ahead of the registers that it serves: that pin
  // captures from the ready port and takes its budget.
  localparam int SLICE = 16;

  logic        output_pending;
  logic        output_enable;
  logic [63:0] output_next;

  always_ff @(posedge core_clk) begin
    output_pending <= !ring_empty || expecting || stats_finish || reset;
  end

  assign output_enable = output_pending && take_next;

  assign output_next = ring_empty ? stats_loss_word : entry[read_pointer];

  for (genvar slice = 0; slice < 64 / SLICE; slice++) begin : g_slice
    logic output_clk;

    fce_clock_gate u_output_gate (
      .clk         (core_clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      loss_data[SLICE * slice +: SLICE] <= output_next[SLICE * slice +: SLICE];
    end
  end

  assign busy = loss_valid || !ring_empty;
  assign loss_empty = !busy;

endmodule
