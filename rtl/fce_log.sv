// Natural logarithm of an FP32 value by a shift-and-add recurrence
// A start pulse takes s. NaN, zero, negative and infinite inputs finish in one
// cycle. Otherwise one signed accumulator in units of 2^-30 takes the exponent
// times ln 2 in four radix-4 steps, loses C[k] at every accepted step of the
// 24-step recurrence and gains the remainder term. L is then normalized,
// rounded and packed, and done rises at most 40 cycles after start.
module fce_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [37:0] LN2 = 38'd744261118;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_MULTIPLY,
    STEP_RECUR,
    STEP_DRAIN,
    STEP_REMAINDER,
    STEP_MAGNITUDE,
    STEP_NORMALIZE,
    STEP_PACK
  } step_t;

  // input classes
  logic        x_nan;
  logic        x_zero;
  logic        early;
  logic [31:0] early_result;
  logic        fraction_zero;
  logic [8:0]  scale;

  assign x_nan = (x[30:23] == 8'hFF && x[22:0] != 23'd0) || (x[31] && x[30:23] != 8'd0);
  assign x_zero = x[30:23] == 8'd0;
  assign early = x_nan || x_zero || x[30:23] == 8'hFF;
  assign fraction_zero = x[22:0] == 23'd0;

  always_comb begin
    if (x_nan) begin
      early_result = 32'h7FC00000;
    end else if (x_zero) begin
      early_result = 32'hFF800000;
    end else begin
      early_result = 32'h7F800000;
    end
  end

  // L = e ln 2 + Lm with Lm = ln 2 - a - ((2^24 - x) << 6), regrouped as
  // (e + 1) ln 2 - 2^30 - a + (x << 6). A zero fraction has Lm = 0.
  assign scale = {1'b0, x[30:23]} - 9'd127 + {8'd0, !fraction_zero};

  // state
  step_t       step;
  logic [4:0]  count;
  logic        fraction_zero_held;
  logic        scale_negative;
  logic [7:0]  scale_magnitude;
  logic [24:0] x_value;
  logic [37:0] accumulator;
  logic [29:0] pending;
  logic        result_negative;
  logic [5:0]  zeros;

  // recurrence on x
  logic [24:0] x_step;
  logic        accept;
  logic [29:0] log_table;

  assign x_step = x_value + (x_value >> count);
  assign accept = !x_step[24] || x_step[23:0] == 24'd0;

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

  // accumulator adder
  // The first radix-4 step starts from -2^24 rather than zero, which the three
  // later steps scale to the -2^30 of the regrouped sum. An accepted C[k] is
  // registered and subtracted one cycle later, so the adder does not wait for
  // the recurrence's compare.
  logic [37:0] base;
  logic [37:0] operand;
  logic        subtract;
  logic [37:0] accumulator_sum;

  always_comb begin
    base = accumulator;
    operand = 38'd0;
    subtract = 1'b0;
    case (step)
      STEP_MULTIPLY: begin
        if (count != 5'd0) begin
          base = accumulator << 2;
        end else if (fraction_zero_held) begin
          base = 38'd0;
        end else begin
          base = -38'd16777216;
        end
        case (scale_magnitude[7:6])
          2'd1: operand = LN2;
          2'd2: operand = LN2 << 1;
          2'd3: operand = LN2 + (LN2 << 1);
          default: operand = 38'd0;
        endcase
        subtract = scale_negative;
      end
      STEP_RECUR, STEP_DRAIN: begin
        operand = {8'd0, pending};
        subtract = 1'b1;
      end
      STEP_REMAINDER: begin
        operand = {7'd0, x_value, 6'd0};
      end
      default: begin
        base = 38'd0;
        operand = accumulator;
        subtract = accumulator[37];
      end
    endcase
  end

  assign accumulator_sum = base + (subtract ? ~operand : operand) + {37'd0, subtract};

  // rounding and packing
  logic        normalized;
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  biased;

  assign normalized = accumulator[37] || accumulator == 38'd0;
  assign round_up = accumulator[13] && (accumulator[12:0] != 13'd0 || accumulator[14]);
  assign rounded = {1'b0, accumulator[36:14]} + {23'd0, round_up};
  assign biased = 8'd134 - {2'd0, zeros} + {7'd0, rounded[23]};

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      done <= 1'b0;
    end else begin
      done <= start ? early : step == STEP_PACK;
      if (start && !early) begin
        step <= STEP_MULTIPLY;
      end else if (!start) begin
        case (step)
          STEP_MULTIPLY: begin
            if (count == 5'd3 && fraction_zero_held) begin
              step <= STEP_MAGNITUDE;
            end else if (count == 5'd3) begin
              step <= STEP_RECUR;
            end
          end
          STEP_RECUR: begin
            if (count == 5'd24) begin
              step <= STEP_DRAIN;
            end
          end
          STEP_DRAIN: begin
            step <= STEP_REMAINDER;
          end
          STEP_REMAINDER: begin
            step <= STEP_MAGNITUDE;
          end
          STEP_MAGNITUDE: begin
            step <= STEP_NORMALIZE;
          end
          STEP_NORMALIZE: begin
            if (normalized) begin
              step <= STEP_PACK;
            end
          end
          default: begin
            step <= STEP_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= 5'd0;
      fraction_zero_held <= fraction_zero;
      scale_negative <= scale[8];
      scale_magnitude <= scale[8] ? -scale[7:0] : scale[7:0];
      x_value <= {2'b01, x[22:0]};
      accumulator <= 38'd0;
    end else begin
      case (step)
        STEP_MULTIPLY: begin
          accumulator <= accumulator_sum;
          scale_magnitude <= scale_magnitude << 2;
          count <= count == 5'd3 ? 5'd1 : count + 5'd1;
          pending <= 30'd0;
        end
        STEP_RECUR: begin
          accumulator <= accumulator_sum;
          if (accept) begin
            x_value <= x_step;
          end
          pending <= accept ? log_table : 30'd0;
          count <= count + 5'd1;
        end
        STEP_DRAIN, STEP_REMAINDER: begin
          accumulator <= accumulator_sum;
        end
        STEP_MAGNITUDE: begin
          accumulator <= accumulator_sum;
          result_negative <= accumulator[37];
          zeros <= 6'd0;
        end
        STEP_NORMALIZE: begin
          if (!normalized && accumulator[37:22] == 16'd0) begin
            accumulator <= accumulator << 16;
            zeros <= zeros + 6'd16;
          end else if (!normalized && accumulator[37:34] == 4'd0) begin
            accumulator <= accumulator << 4;
            zeros <= zeros + 6'd4;
          end else if (!normalized) begin
            accumulator <= accumulator << 1;
            zeros <= zeros + 6'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && early) begin
      result <= early_result;
    end else if (step == STEP_PACK) begin
      result <= accumulator == 38'd0 ? 32'd0 : {result_negative, biased, rounded[22:0]};
    end
  end

endmodule
