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

  // order by magnitude
  logic        a_larger;
  logic [31:0] big;
  logic [23:0] little_sig;
  logic [7:0]  exp_diff;

  assign a_larger = a[30:0] >= b[30:0];
  assign big = a_larger ? a : b;
  assign little_sig = a_larger ? (b_zero ? 24'd0 : {1'b1, b[22:0]}) : (a_zero ? 24'd0 : {1'b1, a[22:0]});
  assign exp_diff = a_larger ? a[30:23] - b[30:23] : b[30:23] - a[30:23];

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

  // near path difference
  logic [24:0] near_diff;
  logic        near;

  assign near_diff = {1'b1, big[22:0], 1'b0} - (exp_diff[0] ? {1'b0, little_sig} : {little_sig, 1'b0});
  assign near = subtract && !a_zero && !b_zero && exp_diff[7:1] == 7'd0 && !near_diff[24];

  // special results
  logic special_nan;
  logic special_inf;
  logic special_zero;
  logic special_sign;

  assign special_nan = a_nan || b_nan || (a_inf && b_inf && subtract);
  assign special_inf = a_inf || b_inf;
  assign special_zero = a_zero && b_zero;
  assign special_sign = a_inf ? a[31] : (b_inf ? b[31] : a[31] & b[31]);

  // stage one registers
  logic        mid_nan;
  logic        mid_inf;
  logic        mid_zero;
  logic        mid_special_sign;
  logic        mid_sign;
  logic        mid_subtract;
  logic        mid_near;
  logic [7:0]  mid_exp;
  logic [22:0] mid_frac;
  logic [23:0] mid_addend_high;
  logic [2:0]  mid_addend_low;
  logic [23:0] mid_near_diff;

  always_ff @(posedge clk_mid) begin
    mid_nan <= special_nan;
    mid_inf <= special_inf;
    mid_zero <= special_zero;
    mid_special_sign <= special_sign;
    mid_sign <= big[31];
    mid_subtract <= subtract;
    mid_near <= near;
    mid_exp <= big[30:23];
    mid_frac <= big[22:0];
    mid_addend_high <= subtract ? ~aligned[26:3] : aligned[26:3];
    mid_addend_low <= aligned[2:0];
    mid_near_diff <= near_diff[23:0];
  end

  // far path low bits
  // Below the big operand's last place the exact sum holds the addend's bits,
  // negated for a subtraction. A subtraction carries into the upper sum when
  // those bits are zero, and then no rounding increment can carry as well, so
  // one carry-in takes both.
  logic [2:0] low_bits;
  logic       low_exact;
  logic       carry_low;
  logic       carry_high;

  assign low_bits = mid_subtract ? 3'd0 - mid_addend_low : mid_addend_low;
  assign low_exact = mid_subtract && mid_addend_low == 3'd0;
  assign carry_low = mid_subtract ? low_exact || low_bits[2:1] == 2'b11 : low_bits[2];
  assign carry_high = mid_subtract ? low_exact || low_bits[2] : 1'b1;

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

  assign far_run[0] = carry_high && !carry_low;

  for (genvar bit_index = 1; bit_index < 24; bit_index++) begin : g_run
    assign far_run[bit_index] = far_run[bit_index - 1] && far_propagate[bit_index - 1];
  end

  assign far_low = {1'b0, far_big} + {1'b0, mid_addend_high} + {24'd0, carry_low};
  assign far_high = far_low[23:0] ^ far_run;
  assign far_use_high = mid_subtract ? far_low[23] : far_low[24];

  // far path fraction and exponent
  // A tie leaves nothing below the rounding position after the increment, and
  // round-to-nearest-even then clears the last fraction bit.
  logic [22:0] far_frac;
  logic [7:0]  far_exp;
  logic        far_overflow;
  logic        far_underflow;

  always_comb begin
    case ({mid_subtract, far_use_high})
      2'b00: far_frac = {far_low[22:1], far_low[0] && low_bits != 3'b100};
      2'b01: far_frac = {far_high[23:2], far_high[1] && (far_high[0] || low_bits != 3'd0)};
      2'b10: far_frac = {far_low[21:0], (low_bits[2] ^ low_bits[1]) && low_bits[1:0] != 2'b10};
      default: far_frac = {far_high[22:1], far_high[0] && low_bits != 3'b100};
    endcase
  end

  assign far_exp = mid_exp + {7'd0, !mid_subtract} - {7'd0, !far_use_high};
  assign far_overflow = far_use_high && !mid_subtract && mid_exp == 8'd254;
  assign far_underflow = !far_use_high && mid_subtract && mid_exp == 8'd1;

  // near path normalization
  logic [23:0] near_shift16;
  logic [23:0] near_shift8;
  logic [23:0] near_shift4;
  logic [23:0] near_shift2;
  logic [22:0] near_frac;
  logic [4:0]  near_zeros;
  logic [7:0]  near_limit;
  logic        near_zero;
  logic        near_underflow;
  logic [7:0]  near_exp;

  assign near_zeros[4] = mid_near_diff[23:8] == 16'd0;
  assign near_shift16 = near_zeros[4] ? {mid_near_diff[7:0], 16'd0} : mid_near_diff;
  assign near_zeros[3] = near_shift16[23:16] == 8'd0;
  assign near_shift8 = near_zeros[3] ? {near_shift16[15:0], 8'd0} : near_shift16;
  assign near_zeros[2] = near_shift8[23:20] == 4'd0;
  assign near_shift4 = near_zeros[2] ? {near_shift8[19:0], 4'd0} : near_shift8;
  assign near_zeros[1] = near_shift4[23:22] == 2'd0;
  assign near_shift2 = near_zeros[1] ? {near_shift4[21:0], 2'd0} : near_shift4;
  assign near_zeros[0] = !near_shift2[23];
  assign near_frac = near_zeros[0] ? {near_shift2[21:0], 1'b0} : near_shift2[22:0];

  // The result underflows when the leading-zero count reaches the big
  // exponent less one, which is known before the count.
  assign near_limit = mid_exp - 8'd1;
  assign near_zero = mid_near_diff == 24'd0;
  assign near_underflow = near_limit[7:5] == 3'd0 && near_zeros >= near_limit[4:0];
  assign near_exp = near_limit - {3'd0, near_zeros};

  // result selection
  logic [31:0] result;

  always_comb begin
    if (mid_nan) begin
      result = 32'h7FC00000;
    end else if (mid_inf) begin
      result = {mid_special_sign, 8'hFF, 23'd0};
    end else if (mid_zero) begin
      result = {mid_special_sign, 31'd0};
    end else if (mid_near) begin
      if (near_zero) begin
        result = 32'd0;
      end else if (near_underflow) begin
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
