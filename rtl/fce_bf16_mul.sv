// BF16 by BF16 multiplier with an exact FP32 product and a latency of two cycles
// The first stage forms two partial products, one for each half of b's
// significand, and the second adds them, normalizes and applies the range
// and special rules.
module fce_bf16_mul (
  input  logic        clk_mid,
  input  logic        clk_out,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        zero,
  output logic [31:0] product
);

  // operand classes
  logic a_max;
  logic b_max;
  logic any_nan;
  logic any_inf;

  assign a_max = a[14:7] == 8'hFF;
  assign b_max = b[14:7] == 8'hFF;
  assign any_nan = (a_max && a[6:0] != 7'd0) || (b_max && b[6:0] != 7'd0);
  assign any_inf = a_max || b_max;

  // partial products and exponent sum
  logic [11:0] upper_product;
  logic [11:0] lower_product;
  logic [8:0]  exp_sum;

  assign upper_product = {1'b1, a[6:0]} * {1'b1, b[6:4]};
  assign lower_product = {1'b1, a[6:0]} * b[3:0];
  assign exp_sum = {1'b0, a[14:7]} + {1'b0, b[14:7]};

  // stage one registers
  logic        mid_zero;
  logic        mid_nan;
  logic        mid_inf;
  logic        mid_sign;
  logic [11:0] mid_upper;
  logic [11:0] mid_lower;
  logic [8:0]  mid_exp_sum;

  always_ff @(posedge clk_mid) begin
    mid_zero <= zero;
    mid_nan <= any_nan;
    mid_inf <= any_inf;
    mid_sign <= a[15] ^ b[15];
    mid_upper <= upper_product;
    mid_lower <= lower_product;
    mid_exp_sum <= exp_sum;
  end

  // significand product
  logic [15:0] sig_product;

  assign sig_product = {mid_upper + {4'd0, mid_lower[11:4]}, mid_lower[3:0]};

  // normalization and range
  // The significand product lies in [1, 4), so at most one place of
  // normalization is needed and the 16-bit product is always exact in FP32.
  // Both exponents are formed and tested while the product settles.
  logic [9:0]  low_exp;
  logic [9:0]  high_exp;
  logic        low_flush;
  logic        high_flush;
  logic        low_overflow;
  logic        high_overflow;
  logic [22:0] result_frac;
  logic [31:0] result;

  assign low_exp = {1'b0, mid_exp_sum} - 10'd127;
  assign high_exp = {1'b0, mid_exp_sum} - 10'd126;
  assign low_flush = low_exp[9] || low_exp == 10'd0;
  assign high_flush = high_exp[9] || high_exp == 10'd0;
  assign low_overflow = !low_exp[9] && low_exp >= 10'd255;
  assign high_overflow = !high_exp[9] && high_exp >= 10'd255;
  assign result_frac = sig_product[15] ? {sig_product[14:0], 8'd0} : {sig_product[13:0], 9'd0};

  always_comb begin
    if (mid_zero) begin
      result = {mid_sign, 31'd0};
    end else if (mid_nan) begin
      result = 32'h7FC00000;
    end else if (mid_inf) begin
      result = {mid_sign, 8'hFF, 23'd0};
    end else if (sig_product[15] ? high_flush : low_flush) begin
      result = {mid_sign, 31'd0};
    end else if (sig_product[15] ? high_overflow : low_overflow) begin
      result = {mid_sign, 8'hFF, 23'd0};
    end else begin
      result = {mid_sign, sig_product[15] ? high_exp[7:0] : low_exp[7:0], result_frac};
    end
  end

  always_ff @(posedge clk_out) begin
    product <= result;
  end

endmodule
