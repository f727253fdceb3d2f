// Sequencer of the Issime-FCE core. It walks the tile through its passes,
// rows, phases, token slots and words, and issues at most one operation a
// cycle with the memory reads it needs. It is the only unit that waits, for a
// row's weights, for a token pair's gradients and for a gradient queue
// credit. Everything it issues completes behind it at a fixed latency.

module fce_seq
  import fce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tile_start,
  input  logic        tile_abort,
  input  logic [10:3] cfg_hidden_size,
  input  logic [19:0] cfg_vocab_count,
  output logic        tile_done,
  output logic        core_quiet,
  output logic        stats_active_next,
  output logic        grad_active_next,
  output logic [1:0]  lane_issue,
  output logic        beat_issue,
  output logic        dot_issue,
  output logic        aborting,

  input  logic        hidden_done,
  input  logic [7:0]  active,
  input  logic [7:0]  slot_active,
  input  logic [2:0]  token_slot [8],
  input  logic        compact,
  input  logic [31:0] target [8],
  output logic [7:0]  tile_slot_active,
  output logic [2:0]  tile_token_slot [8],
  output logic        tile_split,
  output logic [1:0]  tile_split_terms,

  input  logic [1:0]  weight_full,
  output logic [1:0]  weight_release,

  output logic        stats_finish,
  input  logic        stats_finish_busy,
  input  logic        losses_complete,
  input  logic        loss_empty,
  output logic        grad_row_start,
  input  logic [7:0]  grad_ready,

  input  logic        grad_beat_taken,
  input  logic        units_busy,

  output op_t         op,
  output logic [1:0]  weight_read,
  output logic [1:0]  weight_read_soon,
  output logic [7:0]  weight_read_addr,
  output logic [3:0]  hidden_read,
  output logic [3:0]  hidden_read_soon,
  output logic [7:0]  hidden_read_addr
);

  localparam int DHIDDEN_STEPS = 16 / LANES;
  localparam int DWEIGHT_STEPS = 64 / LANES;
  localparam logic [3:0] DHIDDEN_STEP_LAST = 4'(DHIDDEN_STEPS - 1);
  localparam logic [3:0] DWEIGHT_STEP_LAST = 4'(DWEIGHT_STEPS - 1);
  localparam logic [2:0] CREDITS = 3'(GRAD_QUEUE_DEPTH);

  // A dWeight beat enters the queue DWEIGHT_STEPS + 20 edges after its word
  // starts and a drain beat 8 edges after its issue, so we hold the drain
  // back this long to keep the beats in order.
  localparam logic [6:0] DRAIN_GAP = 7'd12;

  // The statistics unit sees its last logit LOGIT_LATENCY edges after the
  // last read, and we give it the usual 64 cycles before the finish.
  localparam logic [6:0] FINISH_GAP = 7'(LOGIT_LATENCY + 64);

  // Iterative units settle within 64 cycles of their last input.
  localparam logic [6:0] SETTLE_CYCLES = 7'd72;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ROW_WAIT,
    LOGIT,
    FINISH_WAIT,
    FINISH,
    DHIDDEN,
    DWEIGHT,
    DRAIN_WAIT,
    DRAIN,
    DONE,
    ABORT
  } state_e;

  state_e state;

  // Tile constants
  // The configuration is captured before the tile starts and the active
  // tokens settle while the hidden vectors load. Both are read only after the
  // load, so these registers are clocked only in the load phase.
  logic        tile_enable;
  logic        tile_clk;
  logic [6:0]  word_last;
  logic [6:0]  slot_last;
  logic [19:0] row_final;

  always_ff @(posedge core_clk) begin
    tile_enable <= state == LOAD || reset;
  end

  fce_clock_gate u_tile_gate (
    .clk         (core_clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    word_last <= 7'(cfg_hidden_size[10:3] - 8'd1);
    slot_last <= cfg_hidden_size[10:9] != 2'd0 ? 7'(cfg_hidden_size[10:3] - 8'd1) : 7'd63;
    row_final <= cfg_vocab_count - 20'd1;
  end

  // Active slots of each lane group in slot order
  logic [1:0] group_token_next [2][4];
  logic [2:0] group_count_next [2];
  logic [1:0] group_a_token [4];
  logic [1:0] group_b_token [4];
  logic [2:0] group_a_first;
  logic [2:0] group_b_first;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      group_count_next[group] = 3'd0;
      for (int index = 0; index < 4; index++) begin
        group_token_next[group][index] = 2'd0;
      end
      for (int index = 0; index < 4; index++) begin
        if (slot_active[4 * group + index]) begin
          group_token_next[group][group_count_next[group][1:0]] = 2'(index);
          group_count_next[group] = group_count_next[group] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge tile_clk) begin
    group_a_token <= group_token_next[0];
    group_b_token <= group_token_next[1];
    group_a_first <= 3'd4 - group_count_next[0];
    group_b_first <= 3'd4 - group_count_next[1];
  end

  // Slot map of the tile
  // A compacted tile with tokens of both groups sums group A's tokens first
  // in lane group B, and restarts at its first group-B token, tile_split_terms
  // term slots before the end of the word.
  logic [2:0] slot_token_next [8];
  logic [2:0] slot_token [8];
  logic [2:0] group_b_tokens;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      slot_token_next[index] = 3'(index);
    end
    for (int index = 0; index < 8; index++) begin
      if (active[index]) begin
        slot_token_next[token_slot[index]] = 3'(index);
      end
    end
    group_b_tokens = 3'd0;
    for (int index = 4; index < 8; index++) begin
      group_b_tokens = group_b_tokens + {2'd0, active[index]};
    end
  end

  always_ff @(posedge tile_clk) begin
    tile_slot_active <= slot_active;
    tile_token_slot <= token_slot;
    slot_token <= slot_token_next;
    tile_split <= compact && active[3:0] != 4'd0 && active[7:4] != 4'd0;
    tile_split_terms <= group_b_tokens[1:0];
  end

  // Position
  logic        pass2;
  logic [19:0] row;
  logic        row_first;
  logic        row_is_last;
  logic        read_buffer;
  logic [2:0]  slot;
  logic [6:0]  step;
  logic [6:0]  word;
  logic [3:0]  phase_step;
  logic        period_go;
  logic [2:0]  credits;
  logic [6:0]  wait_count;

  // Registered conditions
  // The stall bits trail the buffers' full flags by a cycle, so a row's last
  // word is written at least two cycles before its first read. Rows are many
  // cycles apart, so the next row number is formed a cycle ahead, which keeps
  // its 20-bit carry off the state decode. The loss queue only drains while
  // we wait for it to empty, so its flag may trail by a cycle too.
  logic [1:0]  stall;
  logic [3:0]  pair_ready;
  logic [31:0] slot_target;
  logic        target_hit;
  logic [19:0] row_after;
  logic        loss_drained;

  always_ff @(posedge core_clk) begin
    stall <= ~weight_full;
    for (int pair = 0; pair < 4; pair++) begin
      pair_ready[pair] <= (grad_ready[pair] || !tile_slot_active[pair])
                       && (grad_ready[pair + 4] || !tile_slot_active[pair + 4]);
    end
    loss_drained <= loss_empty;
  end

  // Every new slot and every new row starts with step 0 of the logit phase.
  // The target and row conditions are read no earlier than the slot's last
  // word (step 7 at the smallest hidden size), so they are clocked only at
  // the two edges after steps 0 and 1, which load the target and then
  // compare it.
  logic slot_enable;
  logic slot_clk;

  always_ff @(posedge core_clk) begin
    slot_enable <= (state == LOGIT && step[6:1] == 6'd0) || reset;
  end

  fce_clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_target <= target[slot_token[slot]];
    target_hit <= slot_target == {12'd0, row};
    row_is_last <= row == row_final;
    row_after <= row + 20'd1;
  end

  // Next position and the operation to issue
  state_e      state_next;
  logic        pass2_next;
  logic [19:0] row_next;
  logic        row_first_next;
  logic        read_buffer_next;
  logic [2:0]  slot_next;
  logic [6:0]  step_next;
  logic [6:0]  word_next;
  logic [3:0]  phase_step_next;
  logic        period_go_next;
  logic [6:0]  wait_count_next;
  logic        credit_take;

  op_t         op_next;
  logic [1:0]  weight_read_next;
  logic [6:0]  weight_addr_next;
  logic [3:0]  hidden_read_next;
  logic [7:0]  hidden_addr_next;
  logic        release_next;
  logic        row_start_next;
  logic        finish_next;
  logic        done_next;

  // Row end and row start
  logic        row_end;
  logic        start_row;

  // dWeight term slots
  logic [1:0]  term;
  logic [3:0]  remainder;
  logic [1:0]  term_a;
  logic [1:0]  term_b;

  assign term = 2'(phase_step / 4'(DHIDDEN_STEPS));
  assign remainder = phase_step % 4'(DHIDDEN_STEPS);
  assign term_a = term - group_a_first[1:0];
  assign term_b = term - group_b_first[1:0];

  logic [1:0] restart_term;

  assign restart_term = 2'd0 - tile_split_terms;

  always_comb begin
    state_next = state;
    pass2_next = pass2;
    row_next = row;
    row_first_next = row_first;
    read_buffer_next = read_buffer;
    slot_next = slot;
    step_next = step;
    word_next = word;
    phase_step_next = phase_step;
    period_go_next = period_go;
    wait_count_next = wait_count;
    credit_take = 1'b0;

    op_next = '0;
    op_next.pass2 = pass2;
    op_next.first_row = row_first;
    weight_read_next = 2'b00;
    weight_addr_next = word;
    hidden_read_next = 4'b0000;
    hidden_addr_next = {slot[0], word};
    release_next = 1'b0;
    row_start_next = 1'b0;
    finish_next = 1'b0;
    done_next = 1'b0;
    row_end = 1'b0;
    start_row = 1'b0;

    case (state)
      IDLE: begin
        if (tile_start) begin
          state_next = LOAD;
          pass2_next = 1'b0;
          row_next = 20'd0;
          row_first_next = 1'b1;
          read_buffer_next = 1'b0;
        end
      end

      LOAD: begin
        if (hidden_done) begin
          state_next = ROW_WAIT;
        end
      end

      ROW_WAIT: begin
        if (!stall[read_buffer]) begin
          start_row = 1'b1;
        end
      end

      LOGIT: begin
        if (step <= word_last && tile_slot_active[slot]) begin
          op_next.valid = 1'b1;
          op_next.kind = OP_LOGIT;
          op_next.token = slot;
          op_next.word = step;
          op_next.last_word = step == word_last;
          op_next.target_row = target_hit;
          weight_read_next[read_buffer] = 1'b1;
          hidden_read_next[slot[2:1]] = 1'b1;
        end
        weight_addr_next = step;
        hidden_addr_next = {slot[0], step};
        release_next = !pass2 && slot == 3'd7 && step == word_last;
        if (step == slot_last) begin
          step_next = 7'd0;
          slot_next = slot + 3'd1;
          if (slot == 3'd7) begin
            if (pass2) begin
              state_next = DHIDDEN;
              word_next = 7'd0;
              phase_step_next = 4'd0;
            end else begin
              row_end = 1'b1;
            end
          end
        end else begin
          step_next = step + 7'd1;
        end
      end

      // slot[1:0] is the slot pair. A word period that starts before the
      // pair's gradients are ready issues nothing and is repeated, so the
      // reads stay on their 16/LANES-cycle slots.
      DHIDDEN: begin
        if (phase_step == 4'd0) begin
          period_go_next = word != 7'd0 || pair_ready[slot[1:0]];
          if (period_go_next) begin
            weight_read_next[read_buffer] = tile_slot_active[{1'b0, slot[1:0]}] || tile_slot_active[{1'b1, slot[1:0]}];
            release_next = slot[1:0] == 2'd3 && word == word_last;
            if (tile_slot_active[{1'b0, slot[1:0]}]) begin
              op_next.valid = 1'b1;
              op_next.kind = OP_DHIDDEN;
              op_next.token = {1'b0, slot[1:0]};
              op_next.word = word;
            end
          end
        end else if (phase_step == 4'd1 && period_go && tile_slot_active[{1'b1, slot[1:0]}]) begin
          op_next.valid = 1'b1;
          op_next.kind = OP_DHIDDEN;
          op_next.group_b = 1'b1;
          op_next.token = {1'b1, slot[1:0]};
          op_next.word = word;
        end
        if (phase_step == DHIDDEN_STEP_LAST) begin
          phase_step_next = 4'd0;
          if (period_go) begin
            if (word == word_last) begin
              word_next = 7'd0;
              slot_next = slot + 3'd1;
              if (slot[1:0] == 2'd3) begin
                state_next = DWEIGHT;
                slot_next = 3'd0;
              end
            end else begin
              word_next = word + 7'd1;
            end
          end
        end else begin
          phase_step_next = phase_step + 4'd1;
        end
      end

      // Group A takes steps n*16/LANES and group B the step after. A group
      // with k active tokens uses the last k of its 4 term slots, in token
      // order, so its sums are complete at the same time in every word.
      DWEIGHT: begin
        if (phase_step == 4'd0 && credits == 3'd0) begin
          phase_step_next = 4'd0;
        end else begin
          if (phase_step == 4'd0) begin
            credit_take = 1'b1;
            op_next.beat = 1'b1;
            op_next.kind = OP_DWEIGHT;
            op_next.last_word = word == word_last;
          end
          if (remainder == 4'd0 && {1'b0, term} >= group_a_first) begin
            op_next.valid = 1'b1;
            op_next.kind = OP_DWEIGHT;
            op_next.token = {1'b0, group_a_token[term_a]};
            op_next.first_term = term_a == 2'd0;
            op_next.last_term = term == 2'd3;
            hidden_read_next[{1'b0, group_a_token[term_a][1]}] = 1'b1;
            hidden_addr_next = {group_a_token[term_a][0], word};
          end else if (remainder == 4'd1 && {1'b0, term} >= group_b_first) begin
            op_next.valid = 1'b1;
            op_next.kind = OP_DWEIGHT;
            op_next.group_b = 1'b1;
            op_next.token = {1'b1, group_b_token[term_b]};
            op_next.first_term = term_b == 2'd0 || (tile_split && term == restart_term);
            op_next.last_term = term == 2'd3 || (tile_split && term == restart_term - 2'd1);
            hidden_read_next[{1'b1, group_b_token[term_b][1]}] = 1'b1;
            hidden_addr_next = {group_b_token[term_b][0], word};
          end
          op_next.word = word;
          if (phase_step == DWEIGHT_STEP_LAST) begin
            phase_step_next = 4'd0;
            if (word == word_last) begin
              word_next = 7'd0;
              row_end = 1'b1;
            end else begin
              word_next = word + 7'd1;
            end
          end else begin
            phase_step_next = phase_step + 4'd1;
          end
        end
      end

      FINISH_WAIT: begin
        if (wait_count != 7'd0) begin
          wait_count_next = wait_count - 7'd1;
        end else if (loss_drained) begin
          finish_next = 1'b1;
          wait_count_next = 7'd3;
          state_next = FINISH;
        end
      end

      // The finish pulse reaches the statistics unit's busy flag within a
      // few cycles, so we look at the flag only after them.
      FINISH: begin
        if (wait_count != 7'd0) begin
          wait_count_next = wait_count - 7'd1;
        end else if (losses_complete && !stats_finish_busy) begin
          pass2_next = 1'b1;
          row_next = 20'd0;
          row_first_next = 1'b1;
          state_next = ROW_WAIT;
        end
      end

      DRAIN_WAIT: begin
        if (wait_count != 7'd0) begin
          wait_count_next = wait_count - 7'd1;
        end else begin
          state_next = DRAIN;
          slot_next = 3'd0;
          word_next = 7'd0;
        end
      end

      // The drain walks the tokens in order, with slot counting tokens, and
      // reads each active token's rows from its slot.
      DRAIN: begin
        if (credits != 3'd0) begin
          credit_take = 1'b1;
          op_next.beat = 1'b1;
          op_next.valid = active[slot];
          op_next.kind = OP_DRAIN;
          op_next.group_b = tile_token_slot[slot][2];
          op_next.token = tile_token_slot[slot];
          op_next.word = word;
          op_next.last_word = word == word_last;
          if (word == word_last) begin
            word_next = 7'd0;
            slot_next = slot + 3'd1;
            if (slot == 3'd7) begin
              state_next = DONE;
            end
          end else begin
            word_next = word + 7'd1;
          end
        end
      end

      DONE: begin
        if (credits == CREDITS && loss_drained && !units_busy) begin
          done_next = 1'b1;
          state_next = IDLE;
        end
      end

      ABORT: begin
        if (units_busy || stats_finish_busy) begin
          wait_count_next = SETTLE_CYCLES;
        end else if (wait_count != 7'd0) begin
          wait_count_next = wait_count - 7'd1;
        end else begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // The next row starts at once if its stall bit is already low.
    if (row_end) begin
      read_buffer_next = !read_buffer;
      if (row_is_last) begin
        state_next = pass2 ? DRAIN_WAIT : FINISH_WAIT;
        wait_count_next = pass2 ? DRAIN_GAP : FINISH_GAP;
      end else begin
        row_next = row_after;
        row_first_next = 1'b0;
        if (!stall[!read_buffer]) begin
          start_row = 1'b1;
        end else begin
          state_next = ROW_WAIT;
        end
      end
    end

    if (start_row) begin
      state_next = LOGIT;
      slot_next = 3'd0;
      step_next = 7'd0;
      row_start_next = pass2;
    end

    // Abort stops issue at once
    if (tile_abort && state != IDLE) begin
      state_next = ABORT;
      wait_count_next = SETTLE_CYCLES;
      op_next = '0;
      weight_read_next = 2'b00;
      hidden_read_next = 4'b0000;
      release_next = 1'b0;
      credit_take = 1'b0;
      finish_next = 1'b0;
      done_next = 1'b0;
      row_start_next = 1'b0;
    end
  end

  // Position registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= IDLE;
      pass2 <= 1'b0;
      row <= 20'd0;
      row_first <= 1'b1;
      read_buffer <= 1'b0;
      slot <= 3'd0;
      step <= 7'd0;
      word <= 7'd0;
      phase_step <= 4'd0;
      period_go <= 1'b0;
      wait_count <= 7'd0;
      credits <= CREDITS;
    end else begin
      state <= state_next;
      pass2 <= pass2_next;
      row <= row_next;
      row_first <= row_first_next;
      read_buffer <= read_buffer_next;
      slot <= slot_next;
      step <= step_next;
      word <= word_next;
      phase_step <= phase_step_next;
      period_go <= period_go_next;
      wait_count <= wait_count_next;
      if (state == IDLE) begin
        credits <= CREDITS;
      end else begin
        credits <= credits - {2'd0, credit_take} + {2'd0, grad_beat_taken};
      end
    end
  end

  // Issue registers
  logic [1:0] release_buffer;
  logic [1:0] release_delay;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      op <= '0;
      weight_read <= 2'b00;
      hidden_read <= 4'b0000;
      release_buffer <= 2'b00;
      release_delay <= 2'b00;
      weight_release <= 2'b00;
      grad_row_start <= 1'b0;
      stats_finish <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      op <= op_next;
      weight_read <= weight_read_next;
      hidden_read <= hidden_read_next;
      release_buffer <= release_next ? (read_buffer ? 2'b10 : 2'b01) : 2'b00;
      release_delay <= release_buffer;
      weight_release <= release_delay;
      grad_row_start <= row_start_next;
      stats_finish <= finish_next;
      tile_done <= done_next;
    end
  end

  always_ff @(posedge core_clk) begin
    weight_read_addr <= {1'b0, weight_addr_next};
    hidden_read_addr <= hidden_addr_next;
  end

  // Clock demand
  // In the rows the statistics and gradient units wake for each logit by
  // themselves, so they are held on here only for the finishing step, an
  // abort, and the pass 2 row start that clears the gradients' ready flags.
  assign stats_active_next = state_next == FINISH_WAIT || state_next == FINISH || state_next == ABORT;
  assign grad_active_next = state_next == ABORT || row_start_next;

  // Lane operations and beat markers reach their first registers an edge
  // after the issue register, so the phases that issue them, taken from the
  // state, are a cycle early for the lane and output region gates. A group
  // without an active slot is never issued an operation.
  logic lane_phase;

  assign lane_phase = state == DHIDDEN || state == DWEIGHT || state == DRAIN;
  assign lane_issue[0] = lane_phase && tile_slot_active[3:0] != 4'd0;
  assign lane_issue[1] = lane_phase && tile_slot_active[7:4] != 4'd0;
  assign beat_issue = state == DWEIGHT || state == DRAIN;

  assign weight_read_soon = weight_read_next;
  assign hidden_read_soon = hidden_read_next;

  // The dot-product region takes the next operation's reads and operands.
  // A drain moves nothing there.
  assign dot_issue = (op_next.valid && op_next.kind != OP_DRAIN)
                  || weight_read_next != 2'b00 || hidden_read_next != 4'b0000;

  // The abort flag reaches the far side of the block, so it is formed from
  // the state directly rather than through state_next. It equals
  // state_next == ABORT.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      core_quiet <= 1'b0;
      aborting <= 1'b0;
    end else begin
      core_quiet <= state_next == IDLE && !units_busy;
      aborting <= (tile_abort && state != IDLE)
               || (state == ABORT && (units_busy || stats_finish_busy || wait_count != 7'd0));
    end
  end

endmodule
