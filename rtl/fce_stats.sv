// Statistics unit: running maximum and sum of exponentials, log-sum-exp and loss
// At the first row a token loads m = z and s = 1.0. At every later row the
// unit fetches m, compares it with z in a cycle of its own and writes
// m' = max(m, z), forms m - m' and z - m' on its adder, their exponentials on
// its exp unit, rounds s * exp(m - m') on its multiplier and adds exp(z - m').
// The state is kept by slot. The finish pulse then walks the tokens in order,
// each at its slot: log(s) on the log unit, lse = m + log(s) and
// loss = lse - t on the adder, and one loss word per token, zero for an
// inactive token.
module fce_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_token,
  input  logic [31:0] in_logit,
  input  logic        in_first_row,
  input  logic        in_target_row,
  input  logic        finish,
  input  logic [7:0]  active,
  input  logic [2:0]  token_slot [8],
  output logic        finish_busy,
  output logic        work_next,
  output logic        loss_valid,
  output logic [63:0] loss_word,
  output logic [31:0] lse [8]
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_COMPARE,
    STATE_MAX_DIFF,
    STATE_LOGIT_DIFF,
    STATE_SETTLE,
    STATE_EXP_MAX,
    STATE_WAIT_EXP_MAX,
    STATE_WAIT_TERMS,
    STATE_SUM,
    STATE_LOG,
    STATE_WAIT_LOG,
    STATE_LSE,
    STATE_LOSS,
    STATE_EMIT
  } state_t;

  // token state
  logic [31:0] running_max [8];
  logic [31:0] running_sum [8];
  logic [31:0] target_logit [8];

  // sequence state
  // The slot is also kept one-hot, for the write enables of the slot state.
  // In the finish, loss_token walks the tokens and token holds its slot.
  state_t      state;
  logic [2:0]  token;
  logic [7:0]  token_select;
  logic [2:0]  loss_token;
  logic [2:0]  next_slot;
  logic [31:0] logit;
  logic [1:0]  settle;
  logic        exp_ready;
  logic        product_ready;
  logic        logit_greater;

  // shared units
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] sum;
  logic        exp_start;
  logic        exp_done;
  logic [31:0] exp_result;
  logic        mul_start;
  logic        mul_done;
  logic [31:0] product;
  logic        log_start;
  logic        log_done;
  logic [31:0] log_result;

  fce_fp32_add u_add (
    .clk_mid (clk),
    .clk_out (clk),
    .a       (add_a),
    .b       (add_b),
    .sum     (sum)
  );

  fce_exp u_exp (
    .clk    (clk),
    .rst    (rst),
    .start  (exp_start),
    .x      (sum),
    .done   (exp_done),
    .result (exp_result)
  );

  fce_fp32_mul u_mul (
    .clk     (clk),
    .rst     (rst),
    .start   (mul_start),
    .a       (running_sum[token]),
    .b       (exp_result),
    .done    (mul_done),
    .product (product)
  );

  fce_log u_log (
    .clk    (clk),
    .rst    (rst),
    .start  (log_start),
    .x      (running_sum[token]),
    .done   (log_done),
    .result (log_result)
  );

  // new maximum
  // The fetch step leaves m in add_a. The compare is IEEE with zero-exponent
  // values taken as +0, and false when either side is NaN.
  logic        logit_zero;
  logic        max_zero;
  logic        logit_negative;
  logic        max_negative;
  logic        either_nan;
  logic        compare_greater;
  logic [31:0] max_new;

  assign logit_zero = logit[30:23] == 8'd0;
  assign max_zero = add_a[30:23] == 8'd0;
  assign logit_negative = logit[31] && !logit_zero;
  assign max_negative = add_a[31] && !max_zero;
  assign either_nan = (logit[30:23] == 8'hFF && logit[22:0] != 23'd0) || (add_a[30:23] == 8'hFF && add_a[22:0] != 23'd0);

  always_comb begin
    if (either_nan) begin
      compare_greater = 1'b0;
    end else if (logit_negative != max_negative) begin
      compare_greater = max_negative;
    end else if (logit_negative) begin
      compare_greater = logit[30:0] < add_a[30:0];
    end else begin
      compare_greater = !logit_zero && (max_zero || logit[30:0] > add_a[30:0]);
    end
  end

  assign max_new = logit_greater ? logit : add_a;

  // sequence
  logic last_token;
  logic terms_ready;

  assign last_token = loss_token == 3'd7;
  assign next_slot = token_slot[loss_token + 3'd1];
  assign terms_ready = (exp_ready || exp_done) && (product_ready || mul_done);
  assign exp_start = state == STATE_EXP_MAX || (state == STATE_WAIT_EXP_MAX && exp_done);
  assign mul_start = state == STATE_WAIT_EXP_MAX && exp_done;
  assign log_start = state == STATE_LOG && active[loss_token];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      loss_valid <= 1'b0;
    end else begin
      loss_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (finish) begin
            state <= STATE_LOG;
          end else if (in_valid && !in_first_row) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          state <= STATE_COMPARE;
        end
        STATE_COMPARE: begin
          state <= STATE_MAX_DIFF;
        end
        STATE_MAX_DIFF: begin
          state <= STATE_LOGIT_DIFF;
        end
        STATE_LOGIT_DIFF: begin
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          state <= STATE_EXP_MAX;
        end
        STATE_EXP_MAX: begin
          state <= STATE_WAIT_EXP_MAX;
        end
        STATE_WAIT_EXP_MAX: begin
          if (exp_done) begin
            state <= STATE_WAIT_TERMS;
          end
        end
        STATE_WAIT_TERMS: begin
          if (terms_ready) begin
            state <= STATE_SUM;
          end
        end
        STATE_SUM: begin
          if (settle == 2'd0) begin
            state <= STATE_IDLE;
          end
        end
        STATE_LOG: begin
          if (active[loss_token]) begin
            state <= STATE_WAIT_LOG;
          end else begin
            state <= STATE_EMIT;
          end
        end
        STATE_WAIT_LOG: begin
          if (log_done) begin
            state <= STATE_LSE;
          end
        end
        STATE_LSE: begin
          if (settle == 2'd0) begin
            state <= STATE_LOSS;
          end
        end
        STATE_LOSS: begin
          if (settle == 2'd0) begin
            state <= STATE_EMIT;
          end
        end
        default: begin
          loss_valid <= 1'b1;
          if (last_token) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_LOG;
          end
        end
      endcase
    end
  end

  // Clock demand
  // The unit needs the next edge while it works on a token or the finish, and
  // once more after the eighth loss word to drop its valid and the busy flag.
  assign work_next = state == STATE_IDLE ? finish || (in_valid && !in_first_row)
                                         : !(state == STATE_SUM && settle == 2'd0);

  // The busy flag falls after the cycle that shows the eighth loss word.
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_busy <= 1'b0;
    end else if (state == STATE_IDLE && finish) begin
      finish_busy <= 1'b1;
    end else if (state == STATE_IDLE && loss_valid) begin
      finish_busy <= 1'b0;
    end
  end

  // operands, settling count and token registers
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (finish) begin
          loss_token <= 3'd0;
          token <= token_slot[0];
          token_select <= 8'd1 << token_slot[0];
        end else if (in_valid) begin
          token <= in_token;
          token_select <= 8'd1 << in_token;
          logit <= in_logit;
        end
      end
      STATE_FETCH: begin
        add_a <= running_max[token];
      end
      STATE_COMPARE: begin
        logit_greater <= compare_greater;
      end
      STATE_MAX_DIFF: begin
        add_b <= {!max_new[31], max_new[30:0]};
      end
      STATE_LOGIT_DIFF: begin
        add_a <= logit;
      end
      STATE_WAIT_EXP_MAX: begin
        exp_ready <= 1'b0;
        product_ready <= 1'b0;
      end
      STATE_WAIT_TERMS: begin
        exp_ready <= exp_ready || exp_done;
        product_ready <= product_ready || mul_done;
        if (terms_ready) begin
          add_a <= product;
          add_b <= exp_result;
          settle <= 2'd2;
        end
      end
      STATE_SUM, STATE_LOSS: begin
        settle <= settle - 2'd1;
      end
      STATE_WAIT_LOG: begin
        if (log_done) begin
          add_a <= running_max[token];
          add_b <= log_result;
          settle <= 2'd2;
        end
      end
      STATE_LSE: begin
        settle <= settle - 2'd1;
        if (settle == 2'd0) begin
          add_a <= sum;
          add_b <= {!target_logit[token][31], target_logit[token][30:0]};
          settle <= 2'd2;
        end
      end
      STATE_EMIT: begin
        loss_token <= loss_token + 3'd1;
        token <= next_slot;
        token_select <= 8'd1 << next_slot;
      end
      default: begin
      end
    endcase
  end

  // token state updates
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (state == STATE_IDLE && in_valid && !finish && in_token == 3'(index)) begin
        if (in_first_row) begin
          running_max[index] <= in_logit;
          running_sum[index] <= 32'h3F800000;
          target_logit[index] <= in_target_row ? in_logit : 32'd0;
        end else if (in_target_row) begin
          target_logit[index] <= in_logit;
        end
      end

      if (state == STATE_MAX_DIFF && token_select[index]) begin
        running_max[index] <= max_new;
      end

      if (state == STATE_SUM && settle == 2'd0 && token_select[index]) begin
        running_sum[index] <= sum;
      end

      if (state == STATE_LSE && settle == 2'd0 && token_select[index]) begin
        lse[index] <= sum;
      end
    end
  end

  // loss words
  always_ff @(posedge clk) begin
    if (state == STATE_EMIT) begin
      loss_word <= active[loss_token] ? {lse[token], sum} : 64'd0;
    end
  end

endmodule
