// Start handshake between the register file and the core. The fabric side
// raises a request level once the core reports idle, and the core captures the
// held configuration when it sees the request and raises an acknowledge level
// when the tile is complete. The core also reports whether it is idle and
// whether it has lost a tile to a reset or an abort, so a reset of either
// domain alone ends in a defined state on both sides.

module fce_cdc (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        start,
  input  logic [10:6] hidden_size,
  input  logic [19:0] vocab_count,
  input  logic [7:0]  token_mask,
  input  logic [31:0] ignore_index,
  input  logic [31:0] loss_scale,
  output logic        done,
  output logic        aborted,
  output logic        frame_error,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        tile_start,
  output logic        tile_abort,
  output logic [10:0] cfg_hidden_size,
  output logic [19:0] cfg_vocab_count,
  output logic [7:0]  cfg_token_mask,
  output logic [31:0] cfg_ignore_index,
  output logic [31:0] cfg_loss_scale,
  input  logic        tile_done,
  input  logic        tile_frame_error,
  input  logic        core_quiet
);

  logic request;
  logic idle;
  logic lost;
  logic acknowledge;
  logic held_frame_error;

  // Fabric side
  logic idle_sync;
  logic lost_sync;
  logic acknowledge_sync;
  logic waiting;
  logic core_ready;

  fce_sync #(.RESET_VALUE(1'b0)) u_idle_sync (
    .clk (fabric_clk),
    .rst (fabric_reset),
    .d   (idle),
    .q   (idle_sync)
  );

  fce_sync #(.RESET_VALUE(1'b1)) u_lost_sync (
    .clk (fabric_clk),
    .rst (fabric_reset),
    .d   (lost),
    .q   (lost_sync)
  );

  fce_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk (fabric_clk),
    .rst (fabric_reset),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign core_ready = idle_sync && !lost_sync && !acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      request <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done <= request && acknowledge_sync;
      aborted <= request && !acknowledge_sync && lost_sync;
      waiting <= (start || waiting) && !core_ready;
      if (request && (acknowledge_sync || lost_sync)) begin
        request <= 1'b0;
      end else if ((start || waiting) && core_ready) begin
        request <= 1'b1;
      end
    end
  end

  // The core holds its frame error while acknowledge is high.
  always_ff @(posedge fabric_clk) begin
    if (request && acknowledge_sync) begin
      frame_error <= held_frame_error;
    end
  end

  // Core side
  // The request synchronizer has no reset, so after a core reset the core acts
  // only on the level that the fabric really drives.
  logic request_sync;
  logic taken;
  logic recovering;
  logic running;
  logic [10:6] captured_hidden_size;

  fce_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // A fabric reset drops the request and changes the configuration at the
  // same edge. So we sample the configuration after 4 cycles of request and
  // start the tile only if the request is still high 4 cycles later.
  logic [2:0] confirm;
  logic accept;

  always_ff @(posedge core_clk) begin
    if (core_reset || !idle || !request_sync) begin
      confirm <= 3'd0;
    end else begin
      confirm <= confirm + 3'd1;
    end
  end

  assign accept = idle && request_sync && confirm == 3'd7;

  // A request taken and not yet seen low is kept through a core reset, so a
  // reset reports a lost tile only when a tile was taken. A request raised
  // while the core is in reset then runs after it.
  always_ff @(posedge core_clk) begin
    taken <= request_sync && (taken || (accept && !core_reset));
  end

  assign running = !recovering && !idle && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      recovering <= 1'b1;
      lost <= taken;
      idle <= 1'b0;
      acknowledge <= 1'b0;
      tile_start <= 1'b0;
      tile_abort <= 1'b0;
    end else begin
      tile_start <= 1'b0;
      tile_abort <= 1'b0;
      if (recovering) begin
        if (core_quiet && !(lost && request_sync)) begin
          recovering <= 1'b0;
          lost <= 1'b0;
          idle <= 1'b1;
        end
      end else if (idle) begin
        if (accept) begin
          idle <= 1'b0;
          tile_start <= 1'b1;
        end
      end else if (acknowledge) begin
        if (!request_sync) begin
          acknowledge <= 1'b0;
          idle <= 1'b1;
        end
      end else if (tile_done) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        recovering <= 1'b1;
        lost <= 1'b1;
        tile_abort <= 1'b1;
      end
    end
  end

  // Configuration capture
  // The copy is clocked only at the capture edge. The capture condition
  // cannot be registered a cycle early, because the request's next level is
  // still inside the synchronizer, so the gate takes it straight from the
  // handshake registers through a single AND.
  logic capture;
  logic capture_clk;

  assign capture = idle && request_sync && confirm == 3'd3;

  fce_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_hidden_size <= hidden_size;
    cfg_vocab_count <= vocab_count;
    cfg_token_mask <= token_mask;
    cfg_ignore_index <= ignore_index;
    cfg_loss_scale <= loss_scale;
  end

  assign cfg_hidden_size = {captured_hidden_size, 6'd0};

  always_ff @(posedge core_clk) begin
    if (running && tile_done) begin
      held_frame_error <= tile_frame_error;
    end
  end

endmodule
