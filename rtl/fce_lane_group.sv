// Lane group with LANES/2 FP32 adder lanes, group A for tokens 0 to 3 and
// group B for tokens 4 to 7, and the read-modify-write of its two dHidden
// buffers. Each operation brings 8 products, which the lanes take LANES/2 a
// cycle. In the dHidden phase they are added to the token's dHidden word,
// which is read 5 edges after issue and written 3 + 16/LANES edges later, an
// odd distance that keeps the reads and writes of 16/LANES-cycle word periods
// apart. In the dWeight phase each lane's sums circulate through its adder
// and the capture registers, one active token of the group after another.

module fce_lane_group
  import fce_pkg::*;
#(
  parameter int LANES = 8,
  parameter bit GROUP_B = 1'b0
) (
  input  logic         core_clk,
  input  logic         region_clk,
  input  logic         reset,
  input  logic         scan_en,

  input  op_t          op,
  input  logic [31:0]  product [8],

  output logic [1:0]   dhidden_read,
  output logic [7:0]   dhidden_read_addr,
  output logic [1:0]   dhidden_write,
  output logic [7:0]   dhidden_write_addr,
  output logic [255:0] dhidden_write_data,
  input  logic [255:0] dhidden_read_data [2],

  output logic [255:0] sum_word,
  output logic         sum_valid,
  output logic [255:0] drain_word,
  output logic         in_flight,
  output logic         busy
);

  localparam int HALF = LANES / 2;
  localparam int STEPS = 16 / LANES;
  localparam int CHUNK = 32 * HALF;
  localparam int LAST_STAGE = 7 + STEPS;

  typedef struct packed {
    logic       valid;
    op_kind_e   kind;
    logic       buffer;
    logic [7:0] address;
    logic       first_row;
    logic       first_term;
    logic       last_term;
  } lane_tag_t;

  // Operation tags, stage k after the k-th edge from issue
  lane_tag_t issue_tag;
  lane_tag_t tag [2:LAST_STAGE];

  always_comb begin
    issue_tag.valid = op.valid && op.kind != OP_LOGIT && op.group_b == GROUP_B;
    issue_tag.kind = op.kind;
    issue_tag.buffer = op.token[1];
    issue_tag.address = {op.token[0], op.word};
    issue_tag.first_row = op.first_row;
    issue_tag.first_term = op.first_term;
    issue_tag.last_term = op.last_term;
  end

  always_ff @(posedge region_clk) begin
    if (reset) begin
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        tag[stage].valid <= 1'b0;
      end
    end else begin
      tag[2].valid <= issue_tag.valid;
      for (int stage = 3; stage <= LAST_STAGE; stage++) begin
        tag[stage].valid <= tag[stage - 1].valid;
      end
    end
  end

  always_ff @(posedge region_clk) begin
    tag[2].kind <= issue_tag.kind;
    tag[2].buffer <= issue_tag.buffer;
    tag[2].address <= issue_tag.address;
    tag[2].first_row <= issue_tag.first_row;
    tag[2].first_term <= issue_tag.first_term;
    tag[2].last_term <= issue_tag.last_term;
    for (int stage = 3; stage <= LAST_STAGE; stage++) begin
      tag[stage].kind <= tag[stage - 1].kind;
      tag[stage].buffer <= tag[stage - 1].buffer;
      tag[stage].address <= tag[stage - 1].address;
      tag[stage].first_row <= tag[stage - 1].first_row;
      tag[stage].first_term <= tag[stage - 1].first_term;
      tag[stage].last_term <= tag[stage - 1].last_term;
    end
  end

  // dHidden read at edge 6, for the dHidden phase after the first row and the drain
  logic read_needed;
  logic read_buffer;

  assign read_needed = tag[4].valid && (tag[4].kind == OP_DRAIN || (tag[4].kind == OP_DHIDDEN && !tag[4].first_row));

  always_ff @(posedge region_clk) begin
    if (reset) begin
      dhidden_read <= 2'b00;
    end else begin
      dhidden_read[0] <= read_needed && !tag[4].buffer;
      dhidden_read[1] <= read_needed && tag[4].buffer;
    end
  end

  always_ff @(posedge region_clk) begin
    dhidden_read_addr <= tag[4].address;
    read_buffer <= tag[5].buffer;
  end

  // Lane clock, on at edges 7 to 8 + 16/LANES of each operation, only at edge 7 for the drain
  logic lane_enable_next;
  logic lane_enable;
  logic lane_clk;

  always_comb begin
    lane_enable_next = tag[5].valid;
    for (int stage = 6; stage <= LAST_STAGE - 1; stage++) begin
      lane_enable_next = lane_enable_next || (tag[stage].valid && tag[stage].kind != OP_DRAIN);
    end
  end

  always_ff @(posedge core_clk) begin
    lane_enable <= lane_enable_next || reset;
  end

  fce_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Products and the old dHidden word
  // A product added to -0 comes out unchanged, whatever its sign, so we load
  // -0 instead of a read at the first pass-2 row and for a group's first
  // dWeight term.
  logic [255:0] carry;
  logic [255:0] old_word;
  logic         take_products;
  logic         take_read;
  logic         take_minus_zero;

  assign take_products = tag[6].valid && tag[6].kind != OP_DRAIN;
  assign take_read = tag[6].valid && (tag[6].kind == OP_DRAIN || (tag[6].kind == OP_DHIDDEN && !tag[6].first_row));
  assign take_minus_zero = tag[6].valid && ((tag[6].kind == OP_DHIDDEN && tag[6].first_row)
                                         || (tag[6].kind == OP_DWEIGHT && tag[6].first_term));

  always_ff @(posedge lane_clk) begin
    if (take_products) begin
      for (int element = 0; element < 8; element++) begin
        carry[32 * element +: 32] <= product[element];
      end
    end else begin
      carry <= carry >> CHUNK;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take_read) begin
      old_word <= dhidden_read_data[read_buffer];
    end else if (take_minus_zero) begin
      old_word <= {8{FP32_MINUS_ZERO}};
    end else begin
      old_word <= old_word >> CHUNK;
    end
  end

  // Feedback select, one register per byte of each lane, so each drives only
  // 8 operand selects. Between loads a replica takes its neighbour's value
  // (the same value) instead of holding its own, because synthesis merges
  // registers whose inputs are identical.
  localparam int SELECTS = 4 * HALF;

  logic               feedback_next;
  logic [SELECTS-1:0] use_feedback;

  assign feedback_next = tag[6].kind == OP_DWEIGHT && !tag[6].first_term;

  always_ff @(posedge region_clk) begin
    for (int index = 0; index < SELECTS; index++) begin
      use_feedback[index] <= take_products ? feedback_next : use_feedback[(index + 1) % SELECTS];
    end
  end

  // Lanes
  logic [CHUNK-1:0] lane_sum;
  logic [CHUNK-1:0] feedback;
  logic [CHUNK-1:0] capture [STEPS-1];

  for (genvar lane = 0; lane < HALF; lane++) begin : g_lane
    logic [31:0] addend;

    for (genvar part = 0; part < 4; part++) begin : g_byte
      assign addend[8 * part +: 8] = use_feedback[4 * lane + part] ? feedback[32 * lane + 8 * part +: 8]
                                                                    : old_word[32 * lane + 8 * part +: 8];
    end

    fce_fp32_add u_add (
      .clk_mid (lane_clk),
      .clk_out (lane_clk),
      .a       (carry[32 * lane +: 32]),
      .b       (addend),
      .sum     (lane_sum[32 * lane +: 32])
    );
  end

  always_ff @(posedge lane_clk) begin
    capture[STEPS - 2] <= lane_sum;
    for (int index = 0; index < STEPS - 2; index++) begin
      capture[index] <= capture[index + 1];
    end
  end

  // A lane's sum returns to it 16/LANES edges after its operands were taken.
  if (STEPS == 2) begin : g_ring_direct
    assign feedback = lane_sum;
  end else begin : g_ring_delayed
    assign feedback = capture[STEPS - 3];
  end

  // The whole word stands in the capture registers and the adders after edge 8 + 16/LANES.
  always_comb begin
    for (int index = 0; index < STEPS - 1; index++) begin
      sum_word[CHUNK * index +: CHUNK] = capture[index];
    end
    sum_word[CHUNK * (STEPS - 1) +: CHUNK] = lane_sum;
  end

  assign dhidden_write_data = sum_word;
  assign drain_word = old_word;

  // Write-back and dWeight sums
  always_ff @(posedge region_clk) begin
    if (reset) begin
      dhidden_write <= 2'b00;
      sum_valid <= 1'b0;
    end else begin
      dhidden_write[0] <= tag[LAST_STAGE].valid && tag[LAST_STAGE].kind == OP_DHIDDEN && !tag[LAST_STAGE].buffer;
      dhidden_write[1] <= tag[LAST_STAGE].valid && tag[LAST_STAGE].kind == OP_DHIDDEN && tag[LAST_STAGE].buffer;
      sum_valid <= tag[LAST_STAGE].valid && tag[LAST_STAGE].kind == OP_DWEIGHT && tag[LAST_STAGE].last_term;
    end
  end

  always_ff @(posedge region_clk) begin
    dhidden_write_addr <= tag[LAST_STAGE].address;
  end

  always_comb begin
    busy = dhidden_write != 2'b00 || sum_valid;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      busy = busy || tag[stage].valid;
    end
  end

  // The region clock runs while an operation is at the issue register or in
  // the tags. The last tag's demand also covers the edge after it, at which
  // the buffer takes the write and the write and sum valids fall.
  always_comb begin
    in_flight = issue_tag.valid;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      in_flight = in_flight || tag[stage].valid;
    end
  end

endmodule
