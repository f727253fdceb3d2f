// Gradient output stage. A dWeight beat is group A's word sum plus group B's,
// which one adder forms element by element at a fixed time after the word's
// first step. A dHidden beat is a lane group's read of its dHidden buffer, or
// zero for an inactive token. The beats wait in a ring buffer behind the
// stream's output register, and the sequencer holds one credit per place.

module fce_grad_out
  import fce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         region_clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         aborting,
  input  logic         group_b_active,
  input  logic         split,
  input  logic [1:0]   split_terms,

  input  op_t          op,
  input  logic [255:0] sum_word_a,
  input  logic [255:0] sum_word_b,
  input  logic         sum_valid_a,
  input  logic         sum_valid_b,
  input  logic [255:0] drain_word_a,
  input  logic [255:0] drain_word_b,

  output logic [255:0] grad_tdata,
  output logic         grad_tvalid,
  input  logic         grad_tready,
  output logic         grad_tlast,
  output logic         grad_tuser,
  output logic         beat_taken,
  output logic         in_flight,
  output logic         busy
);

  localparam int WORD_STEPS = 64 / LANES;

  // Counted in edges from a dWeight word's first step (edge 1), group A's
  // sums are taken at WORD_STEPS + 9 and group B's at WORD_STEPS + 10.
  // Element i is added at WORD_STEPS + 11 + i, the beat is staged at
  // WORD_STEPS + 20 and it enters the queue one edge later. A drain beat is
  // staged at edge 8.
  localparam int TAKE_A_STAGE = WORD_STEPS + 8;
  localparam int TAKE_B_STAGE = WORD_STEPS + 9;
  localparam int WORD_PUSH_STAGE = WORD_STEPS + 19;
  localparam int DRAIN_PUSH_STAGE = 7;

  // Beat markers
  logic [WORD_PUSH_STAGE-1:2]  word_marker;
  logic [WORD_PUSH_STAGE:2]    word_last;
  logic [DRAIN_PUSH_STAGE-1:2] drain_marker;
  logic [DRAIN_PUSH_STAGE-1:2] drain_zero;
  logic [DRAIN_PUSH_STAGE-1:2] drain_group_b;
  logic [DRAIN_PUSH_STAGE:2]   drain_last;

  always_ff @(posedge region_clk) begin
    if (reset) begin
      word_marker <= '0;
      drain_marker <= '0;
    end else begin
      word_marker <= {word_marker[WORD_PUSH_STAGE-2:2], op.beat && op.kind == OP_DWEIGHT};
      drain_marker <= {drain_marker[DRAIN_PUSH_STAGE-2:2], op.beat && op.kind == OP_DRAIN};
    end
  end

  always_ff @(posedge region_clk) begin
    word_last <= {word_last[WORD_PUSH_STAGE-1:2], op.last_word};
    drain_zero <= {drain_zero[DRAIN_PUSH_STAGE-2:2], !op.valid};
    drain_group_b <= {drain_group_b[DRAIN_PUSH_STAGE-2:2], op.group_b};
    drain_last <= {drain_last[DRAIN_PUSH_STAGE-1:2], op.last_word};
  end

  // Row value adder, clocked from group A's take to the last element's sum
  logic add_enable;
  logic add_clk;

  always_ff @(posedge core_clk) begin
    add_enable <= word_marker[TAKE_A_STAGE+9:TAKE_A_STAGE-1] != '0 || reset;
  end

  fce_clock_gate u_add_gate (
    .clk         (core_clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  // Group sums
  // A group's word waits in hold registers that are clocked once a word, and
  // an operand register takes one element a cycle for the adder. The word
  // marker that stands at an element's stage selects it, so the select needs
  // no counter. Group B's element 0 goes to its operand straight from the
  // lane group, at the edge that loads the rest. A group without an active
  // slot hands in nothing and gives +0.
  localparam int ELEMENT_A_STAGE = TAKE_A_STAGE + 1;

  logic [31:0] group_a [8];
  logic [31:0] group_b [1:7];
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  logic hold_a_enable;
  logic hold_a_clk;

  always_ff @(posedge core_clk) begin
    hold_a_enable <= word_marker[TAKE_A_STAGE-1] || reset;
  end

  fce_clock_gate u_hold_a_gate (
    .clk         (core_clk),
    .enable      (hold_a_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_a_clk)
  );

  // Group B's sums are all +0 in a tile without an active slot in the
  // group. Its hold registers then take +0 at the first word and stay
  // unclocked after it.
  logic group_b_enable;
  logic group_b_clk;
  logic group_b_zero;

  always_ff @(posedge core_clk) begin
    group_b_enable <= ((group_b_active || !group_b_zero) && word_marker[TAKE_B_STAGE-1]) || reset;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      group_b_zero <= 1'b0;
    end else if (group_b_enable && word_marker[TAKE_B_STAGE]) begin
      group_b_zero <= !sum_valid_b;
    end
  end

  fce_clock_gate u_group_b_gate (
    .clk         (core_clk),
    .enable      (group_b_enable),
    .test_enable (scan_en),
    .gated_clk   (group_b_clk)
  );

  // First sum of a split compacted tile
  // Lane group B forms group A's tokens' sum first and hands it over
  // split_terms x 16/LANES edges before its own (a term takes 16/LANES
  // edges), while the last word's group A elements are still being added.
  // It waits in a register of its own for the usual take.
  localparam int FIRST_LATEST = TAKE_B_STAGE - 2;
  localparam int TERM_EDGES = 16 / LANES;

  logic         first_enable;
  logic         first_clk;
  logic [255:0] first_sum;
  logic         first_soon;

  always_comb begin
    case (split_terms)
      2'd1: first_soon = word_marker[FIRST_LATEST + 1 - TERM_EDGES];
      2'd2: first_soon = word_marker[FIRST_LATEST + 1 - 2 * TERM_EDGES];
      default: first_soon = word_marker[FIRST_LATEST + 1 - 3 * TERM_EDGES];
    endcase
  end

  always_ff @(posedge core_clk) begin
    first_enable <= (split && first_soon) || reset;
  end

  fce_clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_sum <= sum_word_b;
  end

  // Hold registers
  always_ff @(posedge hold_a_clk) begin
    for (int element = 0; element < 8; element++) begin
      if (split) begin
        group_a[element] <= first_sum[32 * element +: 32];
      end else begin
        group_a[element] <= sum_valid_a ? sum_word_a[32 * element +: 32] : 32'd0;
      end
    end
  end

  always_ff @(posedge group_b_clk) begin
    for (int element = 1; element < 8; element++) begin
      group_b[element] <= sum_valid_b ? sum_word_b[32 * element +: 32] : 32'd0;
    end
  end

  // Operands
  always_ff @(posedge add_clk) begin
    operand_a <= 32'd0;
    operand_b <= 32'd0;
    for (int element = 0; element < 8; element++) begin
      if (word_marker[ELEMENT_A_STAGE + element]) begin
        operand_a <= group_a[element];
      end
    end
    if (word_marker[TAKE_B_STAGE]) begin
      operand_b <= sum_valid_b ? sum_word_b[31:0] : 32'd0;
    end
    for (int element = 1; element < 8; element++) begin
      if (word_marker[TAKE_B_STAGE + element]) begin
        operand_b <= group_b[element];
      end
    end
  end

  logic [31:0]  element_sum;
  logic [223:0] row_sum;

  fce_fp32_add u_add (
    .clk_mid (add_clk),
    .clk_out (add_clk),
    .a       (operand_a),
    .b       (operand_b),
    .sum     (element_sum)
  );

  always_ff @(posedge add_clk) begin
    row_sum <= {element_sum, row_sum[223:32]};
  end

  // Push
  // The beat is staged in a register before the queue, because its selects
  // fan out to every bit of the beat and get a cycle of their own.
  localparam int GROUPS = 4;

  logic         stage_soon;
  logic         staging;
  logic         stage_enable;
  logic         stage_clk;
  logic [257:0] staged_beat;
  logic         pushing;
  logic         push;

  assign stage_soon = word_marker[WORD_PUSH_STAGE-1] || drain_marker[DRAIN_PUSH_STAGE-1];

  // A register of its own carries the push to the control.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      staging <= 1'b0;
      pushing <= 1'b0;
    end else begin
      staging <= stage_soon;
      pushing <= staging;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_enable <= stage_soon || reset;
  end

  fce_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Each quarter of the beat has its own copy of the source selects, loaded
  // with the markers' next values. Between loads a copy takes its
  // neighbour's value (the same value) instead of holding its own, because
  // synthesis merges registers whose inputs are identical.
  logic [GROUPS-1:0] from_word;
  logic [GROUPS-1:0] from_zero;
  logic [GROUPS-1:0] from_group_b;

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (stage_soon) begin
        from_word[group] <= word_marker[WORD_PUSH_STAGE-1];
        from_zero[group] <= drain_zero[DRAIN_PUSH_STAGE-1];
        from_group_b[group] <= drain_group_b[DRAIN_PUSH_STAGE-1];
      end else begin
        from_word[group] <= from_word[(group + 1) % GROUPS];
        from_zero[group] <= from_zero[(group + 1) % GROUPS];
        from_group_b[group] <= from_group_b[(group + 1) % GROUPS];
      end
    end
  end

  logic [257:0] word_beat;
  logic [257:0] zero_beat;
  logic [257:0] drain_beat [2];

  assign word_beat = {1'b0, word_last[WORD_PUSH_STAGE], element_sum, row_sum};
  assign zero_beat = {1'b1, drain_last[DRAIN_PUSH_STAGE], 256'd0};
  assign drain_beat[0] = {1'b1, drain_last[DRAIN_PUSH_STAGE], drain_word_a};
  assign drain_beat[1] = {1'b1, drain_last[DRAIN_PUSH_STAGE], drain_word_b};

  for (genvar group = 0; group < GROUPS; group++) begin : g_stage
    localparam int LOW = 64 * group;
    localparam int WIDTH = group == GROUPS - 1 ? 258 - LOW : 64;

    logic [WIDTH-1:0] part;

    always_ff @(posedge stage_clk) begin
      if (from_word[group]) begin
        part <= word_beat[LOW +: WIDTH];
      end else if (from_zero[group]) begin
        part <= zero_beat[LOW +: WIDTH];
      end else begin
        part <= drain_beat[from_group_b[group]][LOW +: WIDTH];
      end
    end

    assign staged_beat[LOW +: WIDTH] = part;
  end

  assign push = pushing && !aborting;

  // Queue
  // The output register holds the beat on offer and the ring holds the
  // beats behind it. A push also writes the ring when it goes straight to
  // the output register, and both pointers then step past it. An abort keeps
  // only the beat on offer.
  localparam int RING = GRAD_QUEUE_DEPTH - 1;

  logic         pop;
  logic         take_next;
  logic         ring_empty;
  logic         ring_read;
  logic [1:0]   write_pointer;
  logic [1:0]   write_pointer_next;
  logic         tvalid_next;

  assign pop = grad_tvalid && grad_tready;
  assign take_next = !grad_tvalid || grad_tready;
  assign ring_read = take_next && (!ring_empty || push);

  always_comb begin
    if (aborting) begin
      write_pointer_next = 2'd0;
    end else if (push) begin
      write_pointer_next = write_pointer == 2'(RING - 1) ? 2'd0 : write_pointer + 2'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
    tvalid_next = (grad_tvalid && !grad_tready) || (!aborting && !ring_empty) || push;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      beat_taken <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      beat_taken <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || port_reset) begin
      grad_tvalid <= 1'b0;
    end else begin
      grad_tvalid <= tvalid_next;
    end
  end

  // Ring places, each clocked in the cycle of its push
  logic         push_soon;
  logic [257:0] entry [RING];

  assign push_soon = staging;

  for (genvar index = 0; index < RING; index++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [257:0] place;

    always_ff @(posedge core_clk) begin
      entry_enable <= (push_soon && write_pointer_next == 2'(index)) || reset;
    end

    fce_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      place <= staged_beat;
    end

    assign entry[index] = place;
  end

  // Output register
  // Unlike the other gates of the block, the output gates of the two streams
  // take their enable straight from the ready port, because the ready is not
  // known a cycle early. grad_tready then meets one enable pin per slice of
  // 16 or 18 output registers instead of 258 mux selects. The register is
  // gated in slices, each gate beside its own registers, so that a gate's
  // clock pin is not a tree's depth ahead of the registers that it serves:
  // that pin captures from the ready port and takes its budget.
  localparam int SLICE = 16;

  logic         output_pending;
  logic         output_enable;
  logic [257:0] output_beat;

  always_ff @(posedge core_clk) begin
    output_pending <= !ring_empty || push || push_soon || reset;
  end

  assign output_enable = output_pending && take_next;

  // Each quarter of the output register keeps its own copy of the read
  // pointer and the ring count, so that its selects stay beside it along the
  // output strip. The copies change alike, and group 0's count also serves
  // the control above.
  logic [GROUPS-1:0] group_empty;

  assign ring_empty = group_empty[0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = 64 * group;
    localparam int WIDTH = group == GROUPS - 1 ? 258 - LOW : 64;

    logic [1:0]       read_pointer;
    logic [1:0]       count;
    logic [WIDTH-1:0] part;

    always_ff @(posedge core_clk) begin
      if (reset || aborting) begin
        read_pointer <= 2'd0;
        count <= 2'd0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, ring_read};
        if (ring_read) begin
          read_pointer <= read_pointer == 2'(RING - 1) ? 2'd0 : read_pointer + 2'd1;
        end
      end
    end

    assign group_empty[group] = count == 2'd0;

    logic [WIDTH-1:0] part_next;

    assign part_next = group_empty[group] ? staged_beat[LOW +: WIDTH] : entry[read_pointer][LOW +: WIDTH];

    // Slices of 16 registers, the last taking the remainder (18 in group 3)
    for (genvar slice = 0; slice < WIDTH / SLICE; slice++) begin : g_slice
      localparam int SLICE_LOW = SLICE * slice;
      localparam int SLICE_WIDTH = slice == WIDTH / SLICE - 1 ? WIDTH - SLICE_LOW : SLICE;

      logic output_clk;

      fce_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      always_ff @(posedge output_clk) begin
        part[SLICE_LOW +: SLICE_WIDTH] <= part_next[SLICE_LOW +: SLICE_WIDTH];
      end
    end

    assign output_beat[LOW +: WIDTH] = part;
  end

  assign grad_tdata = output_beat[255:0];
  assign grad_tlast = output_beat[256];
  assign grad_tuser = output_beat[257];

  assign busy = grad_tvalid || !ring_empty || pushing || staging || word_marker != '0 || drain_marker != '0;

  // The region clock runs while a beat marker is at the issue register or in
  // the marker pipelines. The beat fields shift with the markers, so they
  // stay aligned with them.
  assign in_flight = op.beat || word_marker != '0 || drain_marker != '0;

endmodule
