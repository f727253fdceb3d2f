// Gradient unit: softmax minus one-hot, loss scale and BF16 rounding
// For each logit the unit forms z - lse[t] on its adder and the exponential on
// its exp unit, subtracts 1.0 on the adder at the token's target row, and
// rounds the exact product with the loss scale once to BF16 on its
// multiplier. The gradient is stored for its token and marked ready until the
// next row start.
module fce_grad (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_token,
  input  logic [31:0] in_logit,
  input  logic        in_target_row,
  input  logic [31:0] lse [8],
  input  logic [31:0] loss_scale,
  output logic [15:0] grad [8],
  output logic [7:0]  grad_ready,
  input  logic        row_start,
  output logic        work_next
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DIFF,
    STATE_SETTLE,
    STATE_EXP,
    STATE_WAIT_EXP,
    STATE_ONE_HOT,
    STATE_SCALE
  } state_t;

  state_t      state;
  logic [2:0]  token;
  logic        target_row;
  logic [1:0]  settle;

  // shared units
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] sum;
  logic        exp_done;
  logic [31:0] exp_result;
  logic        mul_start;
  logic        mul_done;
  logic [15:0] product;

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
    .start  (state == STATE_EXP),
    .x      (sum),
    .done   (exp_done),
    .result (exp_result)
  );

  // The multiplier takes exp(z - lse) directly, or its difference with 1.0
  // from the adder at the target row.
  assign mul_start = (state == STATE_WAIT_EXP && exp_done && !target_row) || (state == STATE_ONE_HOT && settle == 2'd0);

  fce_fp32_mul #(
    .BF16_RESULT (1'b1)
  ) u_mul (
    .clk     (clk),
    .rst     (rst),
    .start   (mul_start),
    .a       (target_row ? sum : exp_result),
    .b       (loss_scale),
    .done    (mul_done),
    .product (product)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (in_valid) begin
            state <= STATE_DIFF;
          end
        end
        STATE_DIFF: begin
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          if (settle == 2'd0) begin
            state <= STATE_EXP;
          end
        end
        STATE_EXP: begin
          state <= STATE_WAIT_EXP;
        end
        STATE_WAIT_EXP: begin
          if (exp_done && target_row) begin
            state <= STATE_ONE_HOT;
          end else if (exp_done) begin
            state <= STATE_SCALE;
          end
        end
        STATE_ONE_HOT: begin
          if (settle == 2'd0) begin
            state <= STATE_SCALE;
          end
        end
        default: begin
          if (mul_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The unit needs the next edge from a logit's arrival to its gradient.
  assign work_next = state == STATE_IDLE ? in_valid : !(state == STATE_SCALE && mul_done);

  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (in_valid) begin
          token <= in_token;
          target_row <= in_target_row;
          add_a <= in_logit;
        end
      end
      STATE_DIFF: begin
        add_b <= {!lse[token][31], lse[token][30:0]};
        settle <= 2'd1;
      end
      STATE_SETTLE, STATE_ONE_HOT: begin
        settle <= settle - 2'd1;
      end
      STATE_WAIT_EXP: begin
        if (exp_done && target_row) begin
          add_a <= exp_result;
          add_b <= 32'hBF800000;
          settle <= 2'd2;
        end
      end
      default: begin
      end
    endcase
  end

  // gradients and ready flags
  always_ff @(posedge clk) begin
    if (state == STATE_SCALE && mul_done) begin
      grad[token] <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || row_start) begin
      grad_ready <= 8'd0;
    end else if (state == STATE_SCALE && mul_done) begin
      grad_ready[token] <= 1'b1;
    end
  end

endmodule
