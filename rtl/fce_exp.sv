// Exponential of an FP32 value in integer arithmetic
// A start pulse takes x, and the next cycle classifies it and forms its
// fixed-point value X. NaN, zero and out-of-range inputs, and inputs whose X
// truncates to zero, finish there, with done 1 cycle after start. Any other
// input takes five integer products on one multiply-accumulate engine, four
// multiplier bits a cycle and one more cycle to resolve the carries, and done
// rises 34 cycles after start. The result holds until the next done.
module fce_exp (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [23:0] LOG2_E = 24'd12102203;
  localparam logic [23:0] LN2 = 24'd5814540;
  localparam logic [23:0] LN2_SQUARED_HALF = 24'd2015166;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_LOG2E,
    STEP_LINEAR,
    STEP_SQUARE,
    STEP_QUAD,
    STEP_TABLE
  } step_t;

  logic        negative;
  logic [8:0]  power;
  logic [23:0] multiplier;

  // input classes and fixed-point operand
  // The start pulse only captures x, its exponent in power and its fraction
  // in the multiplier, so the classification starts from registers.
  logic [7:0]  x_exp;
  logic [22:0] x_frac;
  logic        x_nan;
  logic        x_zero;
  logic        x_large;
  logic [7:0]  x_shift;
  logic [22:0] x_fixed;
  logic        early;
  logic [31:0] early_result;

  assign x_exp = power[7:0];
  assign x_frac = multiplier[22:0];
  assign x_nan = x_exp == 8'hFF && x_frac != 23'd0;
  assign x_zero = x_exp == 8'd0;
  assign x_large = x_exp >= 8'd134;
  assign x_shift = 8'd134 - x_exp;
  assign x_fixed = 23'({1'b1, x_frac} >> x_shift);
  assign early = x_nan || x_zero || x_large || x_fixed == 23'd0;

  always_comb begin
    if (x_nan) begin
      early_result = 32'h7FC00000;
    end else if (x_large) begin
      early_result = negative ? 32'h00000000 : 32'h7F800000;
    end else begin
      early_result = 32'h3F800000;
    end
  end

  // step control
  // A product counts its digits down to 2, resolves the carries at 1 and is
  // collected at 0.
  step_t      step;
  logic [2:0] digits_left;
  logic       active;
  logic       running;
  logic       resolving;
  logic       collect;

  assign active = step != STEP_IDLE && step != STEP_LOAD;
  assign running = active && digits_left[2:1] != 2'd0;
  assign resolving = active && digits_left == 3'd1;
  assign collect = active && digits_left == 3'd0;

  // multiply-accumulate engine, four multiplier bits a cycle
  // The upper part is kept as a sum and a carry word, plus a carry into its
  // lowest bit, so a step needs three levels of full adders and a 4-bit adder
  // for the finished bits instead of a carry chain across the word. Every
  // word stays below 2^28, because the exact total does.
  logic [23:0]  multiplicand;
  logic [23:0]  upper_sum;
  logic [23:0]  upper_carry;
  logic         low_carry;
  logic [23:12] lower;
  logic [27:0]  row [6];
  logic [27:0]  first_sum [2];
  logic [27:0]  first_carry [2];
  logic [27:0]  second_sum;
  logic [27:0]  second_carry;
  logic [27:0]  step_sum;
  logic [27:0]  step_carry;
  logic [4:0]   step_low;

  for (genvar digit_bit = 0; digit_bit < 4; digit_bit++) begin : g_row
    assign row[digit_bit] = multiplier[digit_bit] ? {4'd0, multiplicand} << digit_bit : 28'd0;
  end

  assign row[4] = {4'd0, upper_sum};
  assign row[5] = {4'd0, upper_carry};

  for (genvar index = 0; index < 2; index++) begin : g_first
    assign first_sum[index] = row[3 * index] ^ row[3 * index + 1] ^ row[3 * index + 2];
    assign first_carry[index] = ((row[3 * index] & row[3 * index + 1]) | (row[3 * index + 2] & (row[3 * index] | row[3 * index + 1]))) << 1;
  end

  assign second_sum = first_sum[0] ^ first_carry[0] ^ first_sum[1];
  assign second_carry = ((first_sum[0] & first_carry[0]) | (first_sum[1] & (first_sum[0] | first_carry[0]))) << 1;
  assign step_sum = second_sum ^ second_carry ^ first_carry[1];
  assign step_carry = ((second_sum & second_carry) | (first_carry[1] & (second_sum | second_carry))) << 1;
  assign step_low = {1'b0, step_sum[3:0]} + {1'b0, step_carry[3:0]} + {4'd0, low_carry};

  // Y = (X * log2(e)) >> 23 with an arithmetic shift
  // For a negative x the product is negated, and a nonzero remainder makes the
  // floor one lower. The remainder is the low 23 bits of the product, which
  // leave the engine four at a time, so we note whether they are all zero as
  // they pass.
  logic        remainder_zero;
  logic [24:0] scaled;
  logic [24:0] y_value;

  assign scaled = {1'b0, upper_sum[22:0], lower[23]};
  assign y_value = negative ? ~scaled + {24'd0, remainder_zero} : scaled;

  // polynomial and table
  // The table entry is registered from f two products before it is used.
  // Without that register synthesis folds the index register into the table
  // and puts the lookup behind the negation of Y.
  logic [15:0] fraction;
  logic [16:0] linear;
  logic [23:0] polynomial;
  logic [23:0] exp_table;
  logic [23:0] table_entry;

  assign polynomial = {6'b100000, 18'(linear) + 18'(upper_sum[20:12])};

  always_comb begin
    case (fraction[15:10])
      6'd0: exp_table = 24'd8388608;
      6'd1: exp_table = 24'd8479954;
      6'd2: exp_table = 24'd8572295;
      6'd3: exp_table = 24'd8665641;
      6'd4: exp_table = 24'd8760003;
      6'd5: exp_table = 24'd8855394;
      6'd6: exp_table = 24'd8951823;
      6'd7: exp_table = 24'd9049301;
      6'd8: exp_table = 24'd9147842;
      6'd9: exp_table = 24'd9247455;
      6'd10: exp_table = 24'd9348154;
      6'd11: exp_table = 24'd9449948;
      6'd12: exp_table = 24'd9552851;
      6'd13: exp_table = 24'd9656875;
      6'd14: exp_table = 24'd9762032;
      6'd15: exp_table = 24'd9868333;
      6'd16: exp_table = 24'd9975792;
      6'd17: exp_table = 24'd10084422;
      6'd18: exp_table = 24'd10194234;
      6'd19: exp_table = 24'd10305242;
      6'd20: exp_table = 24'd10417458;
      6'd21: exp_table = 24'd10530897;
      6'd22: exp_table = 24'd10645571;
      6'd23: exp_table = 24'd10761494;
      6'd24: exp_table = 24'd10878679;
      6'd25: exp_table = 24'd10997140;
      6'd26: exp_table = 24'd11116891;
      6'd27: exp_table = 24'd11237946;
      6'd28: exp_table = 24'd11360319;
      6'd29: exp_table = 24'd11484025;
      6'd30: exp_table = 24'd11609078;
      6'd31: exp_table = 24'd11735492;
      6'd32: exp_table = 24'd11863283;
      6'd33: exp_table = 24'd11992466;
      6'd34: exp_table = 24'd12123055;
      6'd35: exp_table = 24'd12255067;
      6'd36: exp_table = 24'd12388516;
      6'd37: exp_table = 24'd12523418;
      6'd38: exp_table = 24'd12659789;
      6'd39: exp_table = 24'd12797645;
      6'd40: exp_table = 24'd12937002;
      6'd41: exp_table = 24'd13077877;
      6'd42: exp_table = 24'd13220286;
      6'd43: exp_table = 24'd13364245;
      6'd44: exp_table = 24'd13509772;
      6'd45: exp_table = 24'd13656884;
      6'd46: exp_table = 24'd13805598;
      6'd47: exp_table = 24'd13955931;
      6'd48: exp_table = 24'd14107901;
      6'd49: exp_table = 24'd14261526;
      6'd50: exp_table = 24'd14416824;
      6'd51: exp_table = 24'd14573813;
      6'd52: exp_table = 24'd14732511;
      6'd53: exp_table = 24'd14892937;
      6'd54: exp_table = 24'd15055111;
      6'd55: exp_table = 24'd15219050;
      6'd56: exp_table = 24'd15384775;
      6'd57: exp_table = 24'd15552304;
      6'd58: exp_table = 24'd15721658;
      6'd59: exp_table = 24'd15892855;
      6'd60: exp_table = 24'd16065917;
      6'd61: exp_table = 24'd16240863;
      6'd62: exp_table = 24'd16417715;
      6'd63: exp_table = 24'd16596492;
    endcase
  end

  always_ff @(posedge clk) begin
    table_entry <= exp_table;
  end

  // result packing
  // Both biased exponents and their range tests come from power while the
  // last product settles, so the product's top bit only selects.
  logic [24:0] rounded;
  logic [9:0]  biased_low;
  logic [9:0]  biased_high;
  logic        low_infinite;
  logic        low_zero;
  logic        high_infinite;
  logic        high_zero;
  logic [31:0] table_result;

  assign rounded = {upper_sum, lower[23]};
  assign biased_low = {power[8], power} + 10'd127;
  assign biased_high = {power[8], power} + 10'd128;
  assign low_infinite = !biased_low[9] && biased_low >= 10'd255;
  assign low_zero = biased_low[9] || biased_low == 10'd0;
  assign high_infinite = !biased_high[9] && biased_high >= 10'd255;
  assign high_zero = biased_high[9] || biased_high == 10'd0;

  always_comb begin
    if (rounded[24] ? high_infinite : low_infinite) begin
      table_result = 32'h7F800000;
    end else if (rounded[24] ? high_zero : low_zero) begin
      table_result = 32'h00000000;
    end else begin
      table_result = {1'b0, rounded[24] ? biased_high[7:0] : biased_low[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      done <= 1'b0;
    end else begin
      done <= (step == STEP_LOAD && early) || (collect && step == STEP_TABLE);
      if (start) begin
        step <= STEP_LOAD;
      end else if (step == STEP_LOAD) begin
        step <= early ? STEP_IDLE : STEP_LOG2E;
        digits_left <= 3'd7;
      end else if (running || resolving) begin
        digits_left <= digits_left - 3'd1;
      end else if (collect) begin
        case (step)
          STEP_LOG2E: begin
            step <= STEP_LINEAR;
            digits_left <= 3'd4;
          end
          STEP_LINEAR: begin
            step <= STEP_SQUARE;
            digits_left <= 3'd4;
          end
          STEP_SQUARE: begin
            step <= STEP_QUAD;
            digits_left <= 3'd6;
          end
          STEP_QUAD: begin
            step <= STEP_TABLE;
            digits_left <= 3'd7;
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
      negative <= x[31];
      power <= {1'b0, x[30:23]};
      multiplier <= {1'b0, x[22:0]};
    end else if (step == STEP_LOAD) begin
      multiplicand <= LOG2_E;
      multiplier <= {1'b0, x_fixed};
      upper_sum <= 24'd0;
      upper_carry <= 24'd0;
      low_carry <= 1'b0;
      remainder_zero <= 1'b1;
    end else if (running) begin
      multiplier <= {4'd0, multiplier[23:4]};
      upper_sum <= step_sum[27:4];
      upper_carry <= step_carry[27:4];
      low_carry <= step_low[4];
      lower <= {step_low[3:0], lower[23:16]};
      remainder_zero <= remainder_zero && step_low[2:0] == 3'd0 && (step_low[3] == 1'b0 || digits_left == 3'd2);
    end else if (resolving) begin
      upper_sum <= upper_sum + upper_carry + {23'd0, low_carry};
      upper_carry <= 24'd0;
      low_carry <= 1'b0;
    end else if (collect) begin
      upper_sum <= 24'd0;
      case (step)
        STEP_LOG2E: begin
          power <= y_value[24:16];
          fraction <= y_value[15:0];
          multiplicand <= LN2;
          multiplier <= {14'd0, y_value[9:0]};
        end
        STEP_LINEAR: begin
          linear <= upper_sum[20:4];
          multiplicand <= {14'd0, fraction[9:0]};
          multiplier <= {14'd0, fraction[9:0]};
        end
        STEP_SQUARE: begin
          multiplicand <= LN2_SQUARED_HALF;
          multiplier <= {4'd0, upper_sum[7:0], lower[23:12]};
        end
        STEP_QUAD: begin
          multiplicand <= table_entry;
          multiplier <= polynomial;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LOAD && early) begin
      result <= early_result;
    end else if (collect && step == STEP_TABLE) begin
      result <= table_result;
    end
  end

endmodule
