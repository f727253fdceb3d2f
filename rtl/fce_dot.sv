// Dot-product array. Its operand registers capture the weight and hidden
// words, or a token's gradient, straight from the buffers' read data, and a
// zero operand keeps its magnitude and sets the multiplier's zero input. The
// 8 products go through a pipeline register to the lane groups, and for logit
// operations through the word tree into 4 round-robin partial sums and the
// logit. Each stage is clocked only while an operation, tracked by its valid
// bit, is in it.

module fce_dot
  import fce_pkg::*;
(
  input  logic         core_clk,
  input  logic         region_clk,
  input  logic         reset,
  input  logic         scan_en,

  input  op_t          op,
  input  logic [1:0]   weight_read,
  input  logic [3:0]   hidden_read,
  input  logic [127:0] weight_read_data [2],
  input  logic [127:0] hidden_read_data [4],
  input  logic [15:0]  grad [8],

  output logic [31:0]  lane_product [8],

  output logic         stats_valid_next,
  output logic         grad_valid_next,
  output logic         stats_valid,
  output logic         grad_valid,
  output logic [2:0]   logit_token,
  output logic         logit_first_row,
  output logic         logit_target_row,
  output logic [31:0]  logit,
  output logic         in_flight,
  output logic         busy
);

  // Operand sources of the operation in issue
  logic issue_load_a;
  logic issue_load_b;
  logic issue_multiply;

  assign issue_load_a = weight_read != 2'b00 || (op.valid && op.kind == OP_DWEIGHT);
  assign issue_load_b = op.valid && op.kind != OP_DRAIN;
  assign issue_multiply = op.valid && op.kind != OP_DRAIN;

  // Buffer selects, gradient operand and logit tags
  logic [1:0]  weight_select;
  logic [3:0]  hidden_select;
  logic        a_from_grad;
  logic        b_from_grad;
  logic        multiply_2;
  logic        multiply_3;
  logic [4:2]  lane_live;
  logic [15:0] grad_operand;
  logic        grad_operand_zero;
  logic [13:2] logit_live;
  logic [18:2] logit_last;
  logic [10:2] logit_first_words;

  always_ff @(posedge region_clk) begin
    if (reset) begin
      weight_select <= 2'b00;
      hidden_select <= 4'b0000;
      a_from_grad <= 1'b0;
      b_from_grad <= 1'b0;
      multiply_2 <= 1'b0;
      multiply_3 <= 1'b0;
      lane_live <= '0;
      logit_live <= '0;
      logit_last <= '0;
      logit_first_words <= '0;
    end else begin
      weight_select <= weight_read;
      hidden_select <= hidden_read;
      a_from_grad <= op.valid && op.kind == OP_DWEIGHT;
      b_from_grad <= op.valid && op.kind == OP_DHIDDEN;
      multiply_2 <= issue_multiply;
      multiply_3 <= multiply_2;
      lane_live <= {lane_live[3:2], op.valid && (op.kind == OP_DHIDDEN || op.kind == OP_DWEIGHT)};
      logit_live <= {logit_live[12:2], op.valid && op.kind == OP_LOGIT};
      logit_last <= {logit_last[17:2], op.valid && op.kind == OP_LOGIT && op.last_word};
      logit_first_words <= {logit_first_words[9:2], op.word < 7'd4};
    end
  end

  always_ff @(posedge region_clk) begin
    if (op.valid && (op.kind == OP_DHIDDEN || op.kind == OP_DWEIGHT)) begin
      grad_operand <= grad[op.token];
      grad_operand_zero <= grad[op.token][14:7] == 8'd0;
    end
  end

  // The logit's tags wait here for the final sum. Token slots are at least
  // 64 cycles apart, so one set is enough.
  logic logit_pass2;

  always_ff @(posedge region_clk) begin
    if (op.valid && op.kind == OP_LOGIT && op.last_word) begin
      logit_token <= op.token;
      logit_pass2 <= op.pass2;
      logit_first_row <= op.first_row;
      logit_target_row <= op.target_row;
    end
  end

  // Operand registers
  logic operand_a_enable;
  logic operand_b_enable;
  logic operand_a_clk;
  logic operand_b_clk;

  always_ff @(posedge core_clk) begin
    operand_a_enable <= issue_load_a || reset;
    operand_b_enable <= issue_load_b || reset;
  end

  fce_clock_gate u_operand_a_gate (
    .clk         (core_clk),
    .enable      (operand_a_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  fce_clock_gate u_operand_b_gate (
    .clk         (core_clk),
    .enable      (operand_b_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  logic [15:0] operand_a [8];
  logic [15:0] operand_b [8];
  logic [7:0]  zero_a;
  logic [7:0]  zero_b;

  // Each buffer's word is tested for zero beside the select, not behind it,
  // so the select reaches the operand enables through one gate.
  for (genvar lane = 0; lane < 8; lane++) begin : g_operand
    logic [15:0] source_a;
    logic [15:0] source_b;
    logic [1:0]  weight_nonzero;
    logic [3:0]  hidden_nonzero;
    logic        source_a_zero;
    logic        source_b_zero;

    assign source_a = ({16{weight_select[0]}} & weight_read_data[0][16 * lane +: 16])
                    | ({16{weight_select[1]}} & weight_read_data[1][16 * lane +: 16])
                    | ({16{a_from_grad}} & grad_operand);
    assign source_b = ({16{hidden_select[0]}} & hidden_read_data[0][16 * lane +: 16])
                    | ({16{hidden_select[1]}} & hidden_read_data[1][16 * lane +: 16])
                    | ({16{hidden_select[2]}} & hidden_read_data[2][16 * lane +: 16])
                    | ({16{hidden_select[3]}} & hidden_read_data[3][16 * lane +: 16])
                    | ({16{b_from_grad}} & grad_operand);

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_weight_zero
      assign weight_nonzero[buffer] = weight_read_data[buffer][16 * lane + 7 +: 8] != 8'd0;
    end

    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_hidden_zero
      assign hidden_nonzero[buffer] = hidden_read_data[buffer][16 * lane + 7 +: 8] != 8'd0;
    end

    assign source_a_zero = a_from_grad ? grad_operand_zero : (weight_select & weight_nonzero) == 2'b00;
    assign source_b_zero = b_from_grad ? grad_operand_zero : (hidden_select & hidden_nonzero) == 4'b0000;

    // A zero operand keeps the old magnitude, so its multiplier does not toggle.
    always_ff @(posedge operand_a_clk) begin
      operand_a[lane][15] <= source_a[15];
      zero_a[lane] <= source_a_zero;
      if (!source_a_zero) begin
        operand_a[lane][14:0] <= source_a[14:0];
      end
    end

    always_ff @(posedge operand_b_clk) begin
      operand_b[lane][15] <= source_b[15];
      zero_b[lane] <= source_b_zero;
      if (!source_b_zero) begin
        operand_b[lane][14:0] <= source_b[14:0];
      end
    end
  end

  // Multipliers
  logic multiply_mid_enable;
  logic multiply_out_enable;
  logic multiply_mid_clk;
  logic multiply_out_clk;

  always_ff @(posedge core_clk) begin
    multiply_mid_enable <= multiply_2 || reset;
    multiply_out_enable <= multiply_3 || reset;
  end

  fce_clock_gate u_multiply_mid_gate (
    .clk         (core_clk),
    .enable      (multiply_mid_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_mid_clk)
  );

  fce_clock_gate u_multiply_out_gate (
    .clk         (core_clk),
    .enable      (multiply_out_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_out_clk)
  );

  logic [31:0] product [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_multiply
    fce_bf16_mul u_multiply (
      .clk_mid (multiply_mid_clk),
      .clk_out (multiply_out_clk),
      .a       (operand_a[lane]),
      .b       (operand_b[lane]),
      .zero    (zero_a[lane] || zero_b[lane]),
      .product (product[lane])
    );
  end

  // Products for the lane groups, one edge later, so the product registers
  // see only the word tree and this stage, and the long wire east to lane
  // group B starts here.
  logic lane_product_enable;
  logic lane_product_clk;

  always_ff @(posedge core_clk) begin
    lane_product_enable <= lane_live[4] || reset;
  end

  fce_clock_gate u_lane_product_gate (
    .clk         (core_clk),
    .enable      (lane_product_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_product_clk)
  );

  always_ff @(posedge lane_product_clk) begin
    lane_product <= product;
  end

  // Word tree and partial sums, clocked at edges 6 to 15 of every logit operation
  logic tree_enable;
  logic tree_clk;

  always_ff @(posedge core_clk) begin
    tree_enable <= logit_live[13:4] != '0 || reset;
  end

  fce_clock_gate u_tree_gate (
    .clk         (core_clk),
    .enable      (tree_enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  logic [31:0] pair_sum [4];
  logic [31:0] quad_sum [2];
  logic [31:0] word_sum;

  for (genvar index = 0; index < 4; index++) begin : g_pair
    fce_fp32_add u_add (
      .clk_mid (tree_clk),
      .clk_out (tree_clk),
      .a       (product[2 * index]),
      .b       (product[2 * index + 1]),
      .sum     (pair_sum[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_quad
    fce_fp32_add u_add (
      .clk_mid (tree_clk),
      .clk_out (tree_clk),
      .a       (pair_sum[2 * index]),
      .b       (pair_sum[2 * index + 1]),
      .sum     (quad_sum[index])
    );
  end

  fce_fp32_add u_word_add (
    .clk_mid (tree_clk),
    .clk_out (tree_clk),
    .a       (quad_sum[0]),
    .b       (quad_sum[1]),
    .sum     (word_sum)
  );

  // Word g meets partial g mod 4 four edges after partial g - 4 left the
  // adder, so the adder and two registers form the ring of 4 partial sums.
  // The ring hands +0 to the first 4 words of a token.
  logic [31:0] partial_sum;
  logic [31:0] partial_delay [2];

  fce_fp32_add u_partial_add (
    .clk_mid (tree_clk),
    .clk_out (tree_clk),
    .a       (word_sum),
    .b       (partial_delay[1]),
    .sum     (partial_sum)
  );

  always_ff @(posedge tree_clk) begin
    partial_delay[0] <= partial_sum;
    partial_delay[1] <= logit_first_words[10] ? 32'd0 : partial_delay[0];
  end

  // Final sum (P0 + P1) + (P2 + P3) on one adder. After the last word the
  // partials leave the ring on consecutive edges 10 to 13 from its issue.
  // The operand registers take P0 and P1, then P2 and P3, then the two
  // sums back from the adder, so the adder inputs come straight from
  // registers. The logit stands at the adder output from edge 19 until the
  // next token's final sum.
  logic        final_enable;
  logic        final_clk;
  logic [31:0] final_a;
  logic [31:0] final_b;

  always_ff @(posedge core_clk) begin
    final_enable <= logit_last[17:9] != '0 || reset;
  end

  fce_clock_gate u_final_gate (
    .clk         (core_clk),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (logit_last[10] || logit_last[12]) begin
      final_a <= partial_sum;
    end else if (logit_last[14]) begin
      final_a <= logit;
    end
    if (logit_last[11] || logit_last[13]) begin
      final_b <= partial_sum;
    end else if (logit_last[16]) begin
      final_b <= logit;
    end
  end

  fce_fp32_add u_final_add (
    .clk_mid (final_clk),
    .clk_out (final_clk),
    .a       (final_a),
    .b       (final_b),
    .sum     (logit)
  );

  // The next valids also wake the statistics and gradient gates.
  assign stats_valid_next = logit_last[18] && !logit_pass2;
  assign grad_valid_next = logit_last[18] && logit_pass2;

  always_ff @(posedge region_clk) begin
    if (reset) begin
      stats_valid <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      stats_valid <= stats_valid_next;
      grad_valid <= grad_valid_next;
    end
  end

  assign busy = multiply_2 || multiply_3 || logit_live != '0 || logit_last != '0;

  // The region clock runs while an operation or a read is at the issue
  // registers or its tags are in the pipeline, so that every tag and valid
  // is back at zero when it stops. The word flags of empty slots are then
  // left as they were, which no result reads.
  assign in_flight = (op.valid && op.kind != OP_DRAIN) || weight_read != 2'b00 || hidden_read != 4'b0000
                  || weight_select != 2'b00 || hidden_select != 4'b0000 || a_from_grad || b_from_grad
                  || multiply_2 || multiply_3 || lane_live != '0 || logit_live != '0 || logit_last != '0
                  || stats_valid || grad_valid;

endmodule
