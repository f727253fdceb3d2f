// FP32 multiplier, iterative, rounding to FP32 or straight to BF16
// A start pulse loads both operands. The significands are multiplied four bits
// of b a cycle over six cycles. The seventh cycle resolves the carries,
// normalizes the exact product and decides the rounding increment, and the
// eighth adds it, packs the result and raises done, with the product held
// until the next done.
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
  // The count runs from 7 at the first step to 0 at the packing cycle.
  logic       busy;
  logic [2:0] cycles_left;
  logic       stepping;
  logic       deciding;
  logic       packing;
  logic       sign;
  logic       special_nan;
  logic       special_inf;
  logic       special_zero;
  logic [9:0] exp_sum;

  assign stepping = busy && cycles_left[2:1] != 2'd0;
  assign deciding = busy && cycles_left == 3'd1;
  assign packing = busy && cycles_left == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      cycles_left <= 3'd7;
    end else if (busy && cycles_left != 3'd0) begin
      cycles_left <= cycles_left - 3'd1;
    end else begin
      busy <= 1'b0;
    end
  end

  // significand product, four bits of b a cycle
  // Each step adds the multiplicand times one digit to the running upper part
  // and shifts the four finished low bits into the low register. The upper
  // part is kept as a sum and a carry word, plus a carry into its lowest bit,
  // so a step needs three levels of full adders and a 4-bit adder for the
  // finished bits instead of a carry chain across the word. Every word stays
  // below 2^28, because the exact total does.
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [23:0] upper_sum;
  logic [23:0] upper_carry;
  logic        low_carry;
  logic [23:0] lower;
  logic [27:0] row [6];
  logic [27:0] first_sum [2];
  logic [27:0] first_carry [2];
  logic [27:0] second_sum;
  logic [27:0] second_carry;
  logic [27:0] step_sum;
  logic [27:0] step_carry;
  logic [4:0]  step_low;
  logic [23:0] upper;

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
  assign upper = upper_sum + upper_carry + {23'd0, low_carry};

  // normalization and rounding decision
  // The significand product lies in [1, 4). The rounder sees the kept fraction
  // bits, the guard bit and the sticky OR of everything below. The decision
  // cycle leaves the kept bits in upper_sum with the increment above them, and
  // counts the normalization into the exponent.
  logic [47:0]              full_product;
  logic                     normalize;
  logic [FRACTION_BITS-1:0] kept;
  logic                     guard;
  logic                     sticky;
  logic                     round_up;
  logic                     fraction_carry;

  assign full_product = {upper, lower};
  assign normalize = full_product[47];
  assign kept = normalize ? full_product[46 -: FRACTION_BITS] : full_product[45 -: FRACTION_BITS];
  assign guard = normalize ? full_product[46 - FRACTION_BITS] : full_product[45 - FRACTION_BITS];
  assign sticky = normalize ? full_product[45 - FRACTION_BITS:0] != '0 : full_product[44 - FRACTION_BITS:0] != '0;
  assign round_up = guard && (sticky || kept[0]);

  always_ff @(posedge clk) begin
    if (start) begin
      sign <= a[31] ^ b[31];
      special_nan <= any_nan;
      special_inf <= any_inf;
      special_zero <= a_zero || b_zero;
      exp_sum <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    end else if (deciding) begin
      exp_sum <= exp_sum + {9'd0, normalize};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= {1'b1, a[22:0]};
      multiplier <= {1'b1, b[22:0]};
      upper_sum <= 24'd0;
      upper_carry <= 24'd0;
      low_carry <= 1'b0;
    end else if (stepping) begin
      multiplier <= {4'd0, multiplier[23:4]};
      upper_sum <= step_sum[27:4];
      upper_carry <= step_carry[27:4];
      low_carry <= step_low[4];
      lower <= {step_low[3:0], lower[23:4]};
    end else if (deciding) begin
      upper_sum <= 24'({round_up, kept});
      fraction_carry <= round_up && kept == '1;
    end
  end

  // packing
  // A carry out of the fraction moves the result to the next binade with a
  // zero fraction. The carry is decided with the increment, so both exponents
  // and their range tests only wait for a register.
  logic [FRACTION_BITS-1:0] rounded;
  logic [9:0]               exp_next;
  logic                     overflow;
  logic                     underflow;
  logic [7:0]               result_exp;
  logic [RESULT_WIDTH-1:0]  result;

  assign rounded = upper_sum[FRACTION_BITS-1:0] + FRACTION_BITS'(upper_sum[FRACTION_BITS]);
  assign exp_next = exp_sum + 10'd1;
  assign overflow = fraction_carry ? !exp_next[9] && exp_next >= 10'd255 : !exp_sum[9] && exp_sum >= 10'd255;
  assign underflow = fraction_carry ? exp_next[9] || exp_next == 10'd0 : exp_sum[9] || exp_sum == 10'd0;
  assign result_exp = fraction_carry ? exp_next[7:0] : exp_sum[7:0];

  always_comb begin
    if (special_nan) begin
      result = {1'b0, 8'hFF, 1'b1, {(FRACTION_BITS - 1){1'b0}}};
    end else if (special_inf || (!special_zero && overflow)) begin
      result = {sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (special_zero || underflow) begin
      result = {sign, 8'd0, {FRACTION_BITS{1'b0}}};
    end else begin
      result = {sign, result_exp, rounded};
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= packing;
    end
  end

  always_ff @(posedge clk) begin
    if (packing) begin
      product <= result;
    end
  end

endmodule
