// Natural logarithm of an FP32 value by a shift-and-add recurrence
// A start pulse takes s, and the next cycle classifies it. NaN, zero, negative
// and infinite inputs finish there. Otherwise one signed accumulator in units
// of 2^-30 takes the exponent times ln 2 in four radix-4 steps, loses C[k] at
// every accepted step of the 24-step recurrence, two cycles a step, and gains
// the remainder term. L is then normalized, rounded and packed, and done
// rises at most 65 cycles after start.
module fce_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [37:0] LN2 = 38'd744261118;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_MULTIPLY,
    STEP_SHIFT,
    STEP_RECUR,
    STEP_DRAIN,
    STEP_REMAINDER,
    STEP_MAGNITUDE,
    STEP_NORMALIZE,
    STEP_ROUND,
    STEP_PACK
  } step_t;

  // state
  step_t       step;
  step_t       step_next;
  logic [4:0]  count;
  logic        fraction_zero_held;
  logic        scale_negative;
  logic [7:0]  scale_magnitude;
  logic [24:0] x_value;
  logic [24:0] x_shifted;
  logic [37:0] accumulator;
  logic [29:0] pending;
  logic        result_negative;
  logic [5:0]  zeros;

  // input classes
  // The start pulse leaves s in the accumulator, so the classes and the
  // scale come from a register.
  logic [31:0] s_value;
  logic        s_nan;
  logic        s_zero;
  logic        early;
  logic [31:0] early_result;
  logic        fraction_zero;
  logic [8:0]  scale;

  assign s_value = accumulator[31:0];
  assign s_nan = (s_value[30:23] == 8'hFF && s_value[22:0] != 23'd0) || (s_value[31] && s_value[30:23] != 8'd0);
  assign s_zero = s_value[30:23] == 8'd0;
  assign early = s_nan || s_zero || s_value[30:23] == 8'hFF;
  assign fraction_zero = s_value[22:0] == 23'd0;

  always_comb begin
    if (s_nan) begin
      early_result = 32'h7FC00000;
    end else if (s_zero) begin
      early_result = 32'hFF800000;
    end else begin
      early_result = 32'h7F800000;
    end
  end

  // L = e ln 2 + Lm with Lm = ln 2 - a - ((2^24 - x) << 6), regrouped as
  // (e + 1) ln 2 - 2^30 - a + (x << 6). A zero fraction has Lm = 0.
  assign scale = {1'b0, s_value[30:23]} - 9'd127 + {8'd0, !fraction_zero};

  // recurrence on x
  // One cycle shifts x by k and the next adds and tests, so neither waits
  // for the other. x + (x >> k) is at most 2^24 when it stays below 2^24 or
  // equals 2^24. The equality needs no carry chain, because every position
  // must make exactly the carry that the next one needs to show a bit of
  // 2^24.
  logic [24:0] x_step;
  logic [24:0] carry_needed;
  logic [24:0] carry_made;
  logic        exactly_full;
  logic        accept;
  logic [29:0] log_table;

  assign x_step = x_value + x_shifted;
  assign carry_needed = x_value ^ x_shifted ^ 25'h1000000;
  assign carry_made = {(x_value[23:0] & x_shifted[23:0]) | ((x_value[23:0] | x_shifted[23:0]) & carry_needed[23:0]), 1'b0};
  assign exactly_full = carry_needed == carry_made;
  assign accept = !x_step[24] || exactly_full;

  always_comb begin
    case (count)
      5'd1: log_table = 30'd435364845;
      5'd2: log_table = 30'd239598564;
      5'd3: log_table = 30'd126468572;
      5'd4: log_table = 30'd65095192;
      5'd5: log_table = 30'd33040817;
      5'd6: log_table = 30'd16647494;
      5'd7: log_table = 30'd8356010;
      5'd8: log_table = 30'd4186133;
      5'd9: log_table = 30'd2095107;
      5'd10: log_table = 30'd1048064;
      5'd11: log_table = 30'd524160;
      5'd12: log_table = 30'd262112;
      5'd13: log_table = 30'd131064;
      5'd14: log_table = 30'd65534;
      5'd15: log_table = 30'd32768;
      5'd16: log_table = 30'd16384;
      5'd17: log_table = 30'd8192;
      5'd18: log_table = 30'd4096;
      5'd19: log_table = 30'd2048;
      5'd20: log_table = 30'd1024;
      5'd21: log_table = 30'd512;
      5'd22: log_table = 30'd256;
      5'd23: log_table = 30'd128;
      5'd24: log_table = 30'd64;
      default: log_table = 30'd0;
    endcase
  end

  // next step
  logic normalized;

  assign normalized = accumulator[37] || accumulator == 38'd0;

  always_comb begin
    step_next = step;
    case (step)
      STEP_LOAD: begin
        step_next = early ? STEP_IDLE : STEP_MULTIPLY;
      end
      STEP_MULTIPLY: begin
        if (count == 5'd3) begin
          step_next = fraction_zero_held ? STEP_MAGNITUDE : STEP_SHIFT;
        end
      end
      STEP_SHIFT: begin
        step_next = STEP_RECUR;
      end
      STEP_RECUR: begin
        step_next = count == 5'd24 ? STEP_DRAIN : STEP_SHIFT;
      end
      STEP_DRAIN: begin
        step_next = STEP_REMAINDER;
      end
      STEP_REMAINDER: begin
        step_next = STEP_MAGNITUDE;
      end
      STEP_MAGNITUDE: begin
        step_next = STEP_NORMALIZE;
      end
      STEP_NORMALIZE: begin
        if (normalized) begin
          step_next = STEP_ROUND;
        end
      end
      STEP_ROUND: begin
        step_next = STEP_PACK;
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
    if (start) begin
      step_next = STEP_LOAD;
    end
  end

  // accumulator adder
  // The load step leaves -2^22 in the accumulator, or zero for a zero
  // fraction, and the four radix-4 steps scale it to the -2^30 of the
  // regrouped sum. The operand selects are registered from the next step, so
  // the adder starts from flip-flops. An accepted C[k] is registered and
  // subtracted one cycle later, so the adder does not wait for the
  // recurrence's test.
  logic        add_pending_next;
  logic        add_multiply;
  logic        add_pending;
  logic        add_remainder;
  logic        add_magnitude;
  logic        add_negate;
  logic [37:0] base;
  logic [37:0] operand;
  logic        subtract;
  logic [37:0] accumulator_sum;

  assign add_pending_next = step_next == STEP_SHIFT || step_next == STEP_RECUR || step_next == STEP_DRAIN;

  always_ff @(posedge clk) begin
    add_multiply <= step_next == STEP_MULTIPLY;
    add_pending <= add_pending_next;
    add_remainder <= step_next == STEP_REMAINDER;
    add_magnitude <= step_next == STEP_MAGNITUDE;
    add_negate <= (step_next == STEP_MULTIPLY && (step == STEP_LOAD ? scale[8] : scale_negative)) || add_pending_next;
  end

  always_comb begin
    base = accumulator;
    operand = 38'd0;
    if (add_multiply) begin
      base = accumulator << 2;
      case (scale_magnitude[7:6])
        2'd1: operand = LN2;
        2'd2: operand = LN2 << 1;
        2'd3: operand = LN2 + (LN2 << 1);
        default: operand = 38'd0;
      endcase
    end
    if (add_pending) begin
      operand = {8'd0, pending};
    end
    if (add_remainder) begin
      operand = {7'd0, x_value, 6'd0};
    end
    if (add_magnitude) begin
      base = 38'd0;
      operand = accumulator;
    end
  end

  assign subtract = add_negate || (add_magnitude && accumulator[37]);
  assign accumulator_sum = base + (subtract ? ~operand : operand) + {37'd0, subtract};

  // rounding and packing
  // The rounded significand replaces the accumulator's bits below its
  // leading one, with the carry out of the rounding in bit 36.
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  biased;

  assign round_up = accumulator[13] && (accumulator[12:0] != 13'd0 || accumulator[14]);
  assign rounded = {1'b0, accumulator[36:14]} + {23'd0, round_up};
  assign biased = 8'd134 - {2'd0, zeros} + {7'd0, accumulator[36]};

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      done <= 1'b0;
    end else begin
      step <= step_next;
      done <= (step == STEP_LOAD && early) || step == STEP_PACK;
    end
  end

  // The start pulse reaches only the step and the accumulator. Every other
  // register is loaded again in the load step.
  always_ff @(posedge clk) begin
    if (start) begin
      accumulator <= {6'd0, x};
    end else begin
      case (step)
        STEP_LOAD: begin
          accumulator <= fraction_zero ? 38'd0 : -38'd4194304;
        end
        STEP_MULTIPLY, STEP_SHIFT, STEP_RECUR, STEP_DRAIN, STEP_REMAINDER, STEP_MAGNITUDE: begin
          accumulator <= accumulator_sum;
        end
        STEP_NORMALIZE: begin
          if (!normalized && accumulator[37:22] == 16'd0) begin
            accumulator <= accumulator << 16;
          end else if (!normalized && accumulator[37:34] == 4'd0) begin
            accumulator <= accumulator << 4;
          end else if (!normalized) begin
            accumulator <= accumulator << 1;
          end
        end
        STEP_ROUND: begin
          accumulator <= {accumulator[37], rounded, 13'd0};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      STEP_LOAD: begin
        count <= 5'd0;
        fraction_zero_held <= fraction_zero;
        scale_negative <= scale[8];
        scale_magnitude <= scale[8] ? -scale[7:0] : scale[7:0];
        x_value <= {2'b01, s_value[22:0]};
      end
      STEP_MULTIPLY: begin
        scale_magnitude <= scale_magnitude << 2;
        count <= count == 5'd3 ? 5'd1 : count + 5'd1;
        pending <= 30'd0;
      end
      STEP_SHIFT: begin
        x_shifted <= x_value >> count;
        pending <= 30'd0;
      end
      STEP_RECUR: begin
        if (accept) begin
          x_value <= x_step;
        end
        pending <= accept ? log_table : 30'd0;
        count <= count + 5'd1;
      end
      STEP_MAGNITUDE: begin
        result_negative <= accumulator[37];
        zeros <= 6'd0;
      end
      STEP_NORMALIZE: begin
        if (!normalized && accumulator[37:22] == 16'd0) begin
          zeros <= zeros + 6'd16;
        end else if (!normalized && accumulator[37:34] == 4'd0) begin
          zeros <= zeros + 6'd4;
        end else if (!normalized) begin
          zeros <= zeros + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LOAD && early) begin
      result <= early_result;
    end else if (step == STEP_PACK) begin
      result <= accumulator[37] ? {result_negative, biased, accumulator[35:13]} : 32'd0;
    end
  end

endmodule
