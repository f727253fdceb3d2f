// FP32 multiplier, iterative, rounding to FP32 or straight to BF16
// A start pulse loads both operands. The significands are multiplied four bits
// of b a cycle over six cycles, and the seventh cycle rounds the exact product
// once and raises done, with the product held until the next done.
// BF16_RESULT selects a BF16 product (16 bits) instead of an FP32 one.
module fce_fp32_mul #(
  parameter bit BF16_RESULT = 1'b0,
  localparam int FRACTION_BITS = BF16_RESULT ? 7 : 23,
  localparam int RESULT_WIDTH = FRACTION_BITS + 9
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    start,
  input  logic [31:0]             a,
  input  logic [31:0]             b,
  output logic                    done,
  output logic [RESULT_WIDTH-1:0] product
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic any_nan;
  logic any_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max = a[30:23] == 8'hFF;
  assign b_max = b[30:23] == 8'hFF;
  assign any_nan = (a_max && a[22:0] != 23'd0) || (b_max && b[22:0] != 23'd0) || (a_max && b_zero) || (b_max && a_zero);
  assign any_inf = a_max || b_max;

  // operation state
  logic       busy;
  logic [2:0] digits_left;
  logic       sign;
  logic       special_nan;
  logic       special_inf;
  logic       special_zero;
  logic [9:0] exp_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      digits_left <= 3'd6;
    end else if (busy && digits_left != 3'd0) begin
      digits_left <= digits_left - 3'd1;
    end else begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sign <= a[31] ^ b[31];
      special_nan <= any_nan;
      special_inf <= any_inf;
      special_zero <= a_zero || b_zero;
      exp_sum <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    end
  end

  // significand product, four bits of b a cycle
  // Each step adds the multiplicand times one digit to the running upper part
  // and shifts the four finished low bits into the low register.
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] upper;
  logic [23:0] lower;
  logic [27:0] step_sum;

  assign step_sum = {4'd0, upper} + multiplicand * multiplier[3:0];

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= {1'b1, a[22:0]};
      multiplier <= {1'b1, b[22:0]};
      upper <= 24'd0;
    end else if (busy && digits_left != 3'd0) begin
      multiplier <= {4'd0, multiplier[23:4]};
      upper <= step_sum[27:4];
      lower <= {step_sum[3:0], lower[23:4]};
    end
  end

  // normalization and rounding
  // The significand product lies in [1, 4). The rounder sees the kept fraction
  // bits, the guard bit and the sticky OR of everything below, and a carry out
  // of the fraction moves the result to the next binade with a zero fraction.
  logic [47:0]              full_product;
  logic                     normalize;
  logic [FRACTION_BITS-1:0] kept;
  logic                     guard;
  logic                     sticky;
  logic                     round_up;
  logic [FRACTION_BITS:0]   rounded;
  logic [9:0]               result_exp;
  logic [RESULT_WIDTH-1:0]  result;

  assign full_product = {upper, lower};
  assign normalize = full_product[47];
  assign kept = normalize ? full_product[46 -: FRACTION_BITS] : full_product[45 -: FRACTION_BITS];
  assign guard = normalize ? full_product[46 - FRACTION_BITS] : full_product[45 - FRACTION_BITS];
  assign sticky = normalize ? full_product[45 - FRACTION_BITS:0] != '0 : full_product[44 - FRACTION_BITS:0] != '0;
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {{FRACTION_BITS{1'b0}}, round_up};
  assign result_exp = exp_sum + {9'd0, normalize} + {9'd0, rounded[FRACTION_BITS]};

  always_comb begin
    if (special_nan) begin
      result = {1'b0, 8'hFF, 1'b1, {(FRACTION_BITS - 1){1'b0}}};
    end else if (special_inf || (!special_zero && !result_exp[9] && result_exp >= 10'd255)) begin
      result = {sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (special_zero || result_exp[9] || result_exp == 10'd0) begin
      result = {sign, 8'd0, {FRACTION_BITS{1'b0}}};
    end else begin
      result = {sign, result_exp[7:0], rounded[FRACTION_BITS-1:0]};
    end
  end

  // result register
  logic finish;

  assign finish = busy && digits_left == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      product <= result;
    end
  end

endmodule
