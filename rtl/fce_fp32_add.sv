// FP32 adder with a latency of two cycles
// The near path takes effective subtractions with exponents at most one apart
// whose leading bit cancels. Its exact difference is formed in the first stage
// and normalized in the second. Every other sum takes the far path, which
// aligns in the first stage and adds in the second with the rounding increment
// in the carry-in. The flush, infinity and NaN rules are applied at the output.
module fce_fp32_add (
  input  logic        clk_mid,
  input  logic        clk_out,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign subtract = a[31] ^ b[31];

  // order by exponent
  // Only the near path needs the order of equal exponents, and it forms both
  // differences, so the 8-bit compare decides everything else.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_first;
  logic        exp_equal;
  logic        exp_adjacent;
  logic [7:0]  exp_diff;
  logic [30:0] big;
  logic [23:0] little_sig;

  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign b_first = a_minus_b[8];
  assign exp_equal = a[30:23] == b[30:23];
  assign exp_adjacent = a_minus_b == 9'd1 || a_minus_b == 9'h1FF;
  assign exp_diff = b_first ? b_minus_a : a_minus_b[7:0];
  assign big = b_first ? b[30:0] : a[30:0];
  assign little_sig = b_first ? (a_zero ? 24'd0 : {1'b1, a[22:0]}) : (b_zero ? 24'd0 : {1'b1, b[22:0]});

  // far path alignment
  // The aligned addend keeps guard and round bits and a sticky bit below the
  // big operand's last place.
  logic [23:0] lost_mask;
  logic [25:0] align_shifted;
  logic [26:0] aligned;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost_mask[bit_index] = exp_diff > 8'(bit_index + 2);
    end
  end

  assign align_shifted = {little_sig, 2'd0} >> exp_diff[4:0];
  assign aligned = {align_shifted & {26{exp_diff[7:5] == 3'd0}}, (little_sig & lost_mask) != 24'd0};

  // far path carry-in
  // Below the big operand's last place the exact sum holds the addend's bits,
  // negated for a subtraction. A subtraction carries into the upper sum when
  // those bits are zero, and then no rounding increment can carry as well, so
  // one carry-in takes both. For a subtraction that means a carry into the
  // low sum for addend bits below 3 and into the high sum for bits below 5.
  logic carry_low;
  logic carry_high;

  assign carry_low = subtract ? aligned[2:0] < 3'd3 : aligned[2];
  assign carry_high = !subtract || aligned[2:0] < 3'd5;

  // near path differences
  // With equal exponents both fraction differences are formed and the
  // nonnegative one is kept. With adjacent exponents the larger exponent's
  // significand loses the other one shifted by one place. Wherever the near
  // path applies, the exponents' lowest bits tell the two cases apart, so the
  // subtractors do not wait for the exponent compare.
  logic        exp_parity;
  logic [24:0] a_less_b;
  logic [24:0] b_less_a;
  logic        near_take_b;
  logic [24:0] near_diff;
  logic        near;
  logic        cancel;

  assign exp_parity = a[23] ^ b[23];
  assign a_less_b = {1'b1, a[22:0], 1'b0} - (exp_parity ? {2'b01, b[22:0]} : {1'b1, b[22:0], 1'b0});
  assign b_less_a = {1'b1, b[22:0], 1'b0} - (exp_parity ? {2'b01, a[22:0]} : {1'b1, a[22:0], 1'b0});
  assign near_take_b = exp_parity ? b_first : a_less_b[24];
  assign near_diff = near_take_b ? b_less_a : a_less_b;
  assign near = subtract && !a_zero && !b_zero && (exp_equal || (exp_adjacent && !near_diff[24]));
  assign cancel = subtract && !a_zero && exp_equal && a[22:0] == b[22:0];

  // special results
  // An exact cancellation gives +0 like the zero operands do.
  logic special_nan;
  logic special_max;
  logic special;
  logic special_sign;

  assign special_nan = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign special_max = special_nan || a_inf || b_inf;
  assign special = special_max || (a_zero && b_zero) || cancel;
  assign special_sign = !special_nan && (a_inf ? a[31] : (b_inf ? b[31] : a[31] & b[31]));

  // stage one registers
  logic        mid_special;
  logic        mid_special_max;
  logic        mid_special_nan;
  logic        mid_special_sign;
  logic        mid_sign;
  logic        mid_subtract;
  logic        mid_near;
  logic [7:0]  mid_exp;
  logic [22:0] mid_frac;
  logic [23:0] mid_addend_high;
  logic [2:0]  mid_addend_low;
  logic        mid_carry_low;
  logic        mid_run_start;
  logic [23:0] mid_near_diff;

  always_ff @(posedge clk_mid) begin
    mid_special <= special;
    mid_special_max <= special_max;
    mid_special_nan <= special_nan;
    mid_special_sign <= special_sign;
    mid_sign <= (exp_equal ? a_less_b[24] : b_first) ? b[31] : a[31];
    mid_subtract <= subtract;
    mid_near <= near;
    mid_exp <= big[30:23];
    mid_frac <= big[22:0];
    mid_addend_high <= subtract ? ~aligned[26:3] : aligned[26:3];
    mid_addend_low <= aligned[2:0];
    mid_carry_low <= carry_low;
    mid_run_start <= carry_high && !carry_low;
    mid_near_diff <= near_diff[23:0];
  end

  // far path sums
  // The low sum is rounded for the unnormalized result (half a place is added
  // at bit 2 for an addition, bit 1 for a subtraction) and the high sum one
  // place up. When the low sum reaches the next binade the high sum gives the
  // correctly rounded result, so the low sum alone decides between them. The
  // high sum differs from the low one at most by a carry-in, which flips the
  // bits above a run of propagating positions, so it needs no second adder.
  logic [23:0] far_big;
  logic [22:0] far_propagate;
  logic [23:0] far_run;
  logic [24:0] far_low;
  logic [23:0] far_high;
  logic        far_use_high;

  assign far_big = {1'b1, mid_frac};
  assign far_propagate = far_big[22:0] ^ mid_addend_high[22:0];

  assign far_run[0] = mid_run_start;

  for (genvar bit_index = 1; bit_index < 24; bit_index++) begin : g_run
    assign far_run[bit_index] = far_run[bit_index - 1] && far_propagate[bit_index - 1];
  end

  assign far_low = {1'b0, far_big} + {1'b0, mid_addend_high} + {24'd0, mid_carry_low};
  assign far_high = far_low[23:0] ^ far_run;
  assign far_use_high = mid_subtract ? far_low[23] : far_low[24];

  // far path fraction and exponent
  // A tie leaves nothing below the rounding position after the increment, and
  // round-to-nearest-even then clears the last fraction bit.
  logic [2:0]  low_negated;
  logic        low_tie;
  logic [22:0] far_frac;
  logic [7:0]  far_exp;
  logic        far_overflow;
  logic        far_underflow;

  assign low_negated = 3'd0 - mid_addend_low;
  assign low_tie = mid_addend_low == 3'b100;

  always_comb begin
    case ({mid_subtract, far_use_high})
      2'b00: far_frac = {far_low[22:1], far_low[0] && !low_tie};
      2'b01: far_frac = {far_high[23:2], far_high[1] && (far_high[0] || mid_addend_low != 3'd0)};
      2'b10: far_frac = {far_low[21:0], (low_negated[2] ^ low_negated[1]) && low_negated[1:0] != 2'b10};
      default: far_frac = {far_high[22:1], far_high[0] && !low_tie};
    endcase
  end

  assign far_exp = mid_exp + {7'd0, !mid_subtract} - {7'd0, !far_use_high};
  assign far_overflow = far_use_high && !mid_subtract && mid_exp == 8'd254;
  assign far_underflow = !far_use_high && mid_subtract && mid_exp == 8'd1;

  // near path normalization
  // The leading-zero count is formed from the difference directly, a byte at
  // a time, so the shifter does not wait for its own stages.
  logic [2:0]  byte_zeros [3];
  logic        high_empty;
  logic        middle_empty;
  logic [4:0]  near_zeros;
  logic [22:0] near_shift16;
  logic [22:0] near_shift8;
  logic [22:0] near_shift4;
  logic [22:0] near_shift2;
  logic [22:0] near_frac;
  logic [7:0]  near_limit;
  logic        near_underflow;
  logic [7:0]  near_exp;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      byte_zeros[index] = 3'd7;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (mid_near_diff[8 * index + bit_index]) begin
          byte_zeros[index] = 3'(7 - bit_index);
        end
      end
    end
  end

  assign high_empty = mid_near_diff[23:16] == 8'd0;
  assign middle_empty = mid_near_diff[15:8] == 8'd0;
  assign near_zeros[4] = high_empty && middle_empty;
  assign near_zeros[3] = high_empty && !middle_empty;
  assign near_zeros[2:0] = !high_empty ? byte_zeros[2] : (!middle_empty ? byte_zeros[1] : byte_zeros[0]);

  assign near_shift16 = near_zeros[4] ? {mid_near_diff[6:0], 16'd0} : mid_near_diff[22:0];
  assign near_shift8 = near_zeros[3] ? {near_shift16[14:0], 8'd0} : near_shift16;
  assign near_shift4 = near_zeros[2] ? {near_shift8[18:0], 4'd0} : near_shift8;
  assign near_shift2 = near_zeros[1] ? {near_shift4[20:0], 2'd0} : near_shift4;
  assign near_frac = near_zeros[0] ? {near_shift2[21:0], 1'b0} : near_shift2;

  // The result underflows when the leading-zero count reaches the big
  // exponent less one.
  assign near_limit = mid_exp - 8'd1;
  assign near_underflow = near_limit[7:5] == 3'd0 && near_zeros >= near_limit[4:0];
  assign near_exp = near_limit - {3'd0, near_zeros};

  // result selection
  logic [31:0] result;

  always_comb begin
    if (mid_special) begin
      result = {mid_special_sign, {8{mid_special_max}}, mid_special_nan, 22'd0};
    end else if (mid_near) begin
      if (near_underflow) begin
        result = {mid_sign, 31'd0};
      end else begin
        result = {mid_sign, near_exp, near_frac};
      end
    end else if (far_underflow) begin
      result = {mid_sign, 31'd0};
    end else if (far_overflow) begin
      result = {mid_sign, 8'hFF, 23'd0};
    end else begin
      result = {mid_sign, far_exp, far_frac};
    end
  end

  always_ff @(posedge clk_out) begin
    sum <= result;
  end

endmodule
