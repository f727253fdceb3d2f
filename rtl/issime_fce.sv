// Issime-FCE, the fused output projection and cross-entropy gradient of an 8-token tile

module issime_fce
  import fce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [127:0] weight_tdata,
  input  logic         weight_tvalid,
  output logic         weight_tready,
  input  logic         weight_tlast,

  input  logic [127:0] hidden_tdata,
  input  logic         hidden_tvalid,
  output logic         hidden_tready,
  input  logic         hidden_tlast,

  output logic [255:0] grad_tdata,
  output logic         grad_tvalid,
  input  logic         grad_tready,
  output logic         grad_tlast,
  output logic         grad_tuser,

  output logic [63:0]  loss_data,
  output logic         loss_valid,
  input  logic         loss_ready,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = 9'd0;

  // Resets
  logic core_port_reset;
  logic core_reset;
  logic fabric_port_reset;
  logic fabric_reset;

  fce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  fce_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .port_reset (fabric_port_reset),
    .reset      (fabric_reset)
  );

  // Register file and clock crossing
  logic        start;
  logic [10:6] hidden_size;
  logic [19:0] vocab_count;
  logic [7:0]  token_mask;
  logic [31:0] ignore_index;
  logic [31:0] loss_scale;
  logic        status_done;
  logic        status_aborted;
  logic        status_frame_error;

  fce_regs #(
    .LANES (LANES)
  ) u_regs (
    .fabric_clk    (fabric_clk),
    .port_reset    (fabric_port_reset),
    .reset         (fabric_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .start         (start),
    .hidden_size   (hidden_size),
    .vocab_count   (vocab_count),
    .token_mask    (token_mask),
    .ignore_index  (ignore_index),
    .loss_scale    (loss_scale),
    .done          (status_done),
    .aborted       (status_aborted),
    .frame_error   (status_frame_error)
  );

  logic        tile_start;
  logic        tile_abort;
  logic [10:0] cfg_hidden_size;
  logic [19:0] cfg_vocab_count;
  logic [7:0]  cfg_token_mask;
  logic [31:0] cfg_ignore_index;
  logic [31:0] cfg_loss_scale;
  logic        tile_done;
  logic        tile_frame_error;
  logic        core_quiet;

  fce_cdc u_cdc (
    .fabric_clk       (fabric_clk),
    .fabric_reset     (fabric_reset),
    .start            (start),
    .hidden_size      (hidden_size),
    .vocab_count      (vocab_count),
    .token_mask       (token_mask),
    .ignore_index     (ignore_index),
    .loss_scale       (loss_scale),
    .done             (status_done),
    .aborted          (status_aborted),
    .frame_error      (status_frame_error),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .tile_start       (tile_start),
    .tile_abort       (tile_abort),
    .cfg_hidden_size  (cfg_hidden_size),
    .cfg_vocab_count  (cfg_vocab_count),
    .cfg_token_mask   (cfg_token_mask),
    .cfg_ignore_index (cfg_ignore_index),
    .cfg_loss_scale   (cfg_loss_scale),
    .tile_done        (tile_done),
    .tile_frame_error (tile_frame_error),
    .core_quiet       (core_quiet)
  );

  // Region and unit clocks
  // The dot-product region, a lane group with its dHidden buffers and the
  // output stage are clocked only while they have operations, reads or
  // writes, and the statistics and gradient units only while a logit is on
  // its way to them or in their work, besides the sequencer's own phases.
  // Each weight and hidden buffer is clocked only for its own reads and
  // writes, so a stream beat wakes its buffer and not the region.
  logic       stats_active_next;
  logic       grad_active_next;
  logic       dot_issue;
  logic       dot_in_flight;
  logic [1:0] lane_issue;
  logic [1:0] lane_in_flight;
  logic       beat_issue;
  logic       output_in_flight;
  logic       stats_valid_next;
  logic       grad_valid_next;
  logic       stats_work_next;
  logic       grad_work_next;
  logic [3:0] region_enable;
  logic [3:0] region_clk;
  logic       stats_enable;
  logic       grad_enable;
  logic       stats_clk;
  logic       grad_clk;

  always_ff @(posedge core_clk) begin
    region_enable[0] <= dot_issue || dot_in_flight || core_reset;
    region_enable[1] <= lane_issue[0] || lane_in_flight[0] || core_reset;
    region_enable[2] <= lane_issue[1] || lane_in_flight[1] || core_reset;
    region_enable[3] <= beat_issue || output_in_flight || core_reset;
    stats_enable <= stats_active_next || stats_valid_next || stats_work_next || core_reset;
    grad_enable <= grad_active_next || grad_valid_next || grad_work_next || core_reset;
  end

  fce_clock_gate u_dot_gate (
    .clk         (core_clk),
    .enable      (region_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (region_clk[0])
  );

  fce_clock_gate u_lane_a_gate (
    .clk         (core_clk),
    .enable      (region_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (region_clk[1])
  );

  fce_clock_gate u_lane_b_gate (
    .clk         (core_clk),
    .enable      (region_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (region_clk[2])
  );

  fce_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (region_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (region_clk[3])
  );

  fce_clock_gate u_stats_gate (
    .clk         (core_clk),
    .enable      (stats_enable),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  fce_clock_gate u_grad_gate (
    .clk         (core_clk),
    .enable      (grad_enable),
    .test_enable (scan_en),
    .gated_clk   (grad_clk)
  );

  // Inputs
  logic         hidden_done;
  logic [7:0]   active;
  logic [7:0]   slot_active;
  logic [2:0]   token_slot [8];
  logic         compact;
  logic [31:0]  target [8];
  logic [3:0]   hidden_write;
  logic [3:0]   hidden_write_soon;
  logic [7:0]   hidden_write_addr;
  logic [127:0] hidden_write_data;
  logic         hidden_frame_error;
  logic         hidden_busy;

  fce_hidden_in u_hidden_in (
    .core_clk         (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .scan_en          (scan_en),
    .tile_start       (tile_start),
    .tile_abort       (tile_abort),
    .cfg_hidden_size  (cfg_hidden_size[10:3]),
    .cfg_token_mask   (cfg_token_mask),
    .cfg_ignore_index (cfg_ignore_index),
    .hidden_tdata     (hidden_tdata),
    .hidden_tvalid    (hidden_tvalid),
    .hidden_tready    (hidden_tready),
    .hidden_tlast     (hidden_tlast),
    .write            (hidden_write),
    .write_soon       (hidden_write_soon),
    .write_addr       (hidden_write_addr),
    .write_data       (hidden_write_data),
    .target           (target),
    .active           (active),
    .slot_active      (slot_active),
    .token_slot       (token_slot),
    .compact          (compact),
    .hidden_done      (hidden_done),
    .frame_error      (hidden_frame_error),
    .busy             (hidden_busy)
  );

  logic [1:0]   weight_full;
  logic [1:0]   weight_release;
  logic [1:0]   weight_write;
  logic [7:0]   weight_write_addr;
  logic [127:0] weight_write_data;
  logic         weight_frame_error;
  logic         weight_busy;

  fce_weight_in u_weight_in (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .port_reset      (core_port_reset),
    .scan_en         (scan_en),
    .tile_start      (tile_start),
    .tile_abort      (tile_abort),
    .cfg_hidden_size (cfg_hidden_size[10:3]),
    .cfg_vocab_count (cfg_vocab_count),
    .weight_tdata    (weight_tdata),
    .weight_tvalid   (weight_tvalid),
    .weight_tready   (weight_tready),
    .weight_tlast    (weight_tlast),
    .weight_release  (weight_release),
    .weight_full     (weight_full),
    .write           (weight_write),
    .write_addr      (weight_write_addr),
    .write_data      (weight_write_data),
    .frame_error     (weight_frame_error),
    .busy            (weight_busy)
  );

  assign tile_frame_error = weight_frame_error || hidden_frame_error;

  // Sequencer
  op_t        op;
  logic [1:0] weight_read;
  logic [1:0] weight_read_soon;
  logic [7:0] weight_read_addr;
  logic [3:0] hidden_read;
  logic [3:0] hidden_read_soon;
  logic [7:0] hidden_read_addr;
  logic       aborting;
  logic       stats_finish;
  logic       stats_finish_busy;
  logic       losses_complete;
  logic       loss_empty;
  logic       grad_row_start;
  logic [7:0] grad_ready;
  logic       grad_beat_taken;
  logic       units_busy;
  logic [7:0] tile_slot_active;
  logic [2:0] tile_token_slot [8];
  logic       tile_split;
  logic [1:0] tile_split_terms;

  fce_seq #(
    .LANES (LANES)
  ) u_seq (
    .core_clk          (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .tile_start        (tile_start),
    .tile_abort        (tile_abort),
    .cfg_hidden_size   (cfg_hidden_size[10:3]),
    .cfg_vocab_count   (cfg_vocab_count),
    .tile_done         (tile_done),
    .core_quiet        (core_quiet),
    .stats_active_next (stats_active_next),
    .grad_active_next  (grad_active_next),
    .lane_issue        (lane_issue),
    .beat_issue        (beat_issue),
    .dot_issue         (dot_issue),
    .aborting          (aborting),
    .hidden_done       (hidden_done),
    .active            (active),
    .slot_active       (slot_active),
    .token_slot        (token_slot),
    .compact           (compact),
    .target            (target),
    .tile_slot_active  (tile_slot_active),
    .tile_token_slot   (tile_token_slot),
    .tile_split        (tile_split),
    .tile_split_terms  (tile_split_terms),
    .weight_full       (weight_full),
    .weight_release    (weight_release),
    .stats_finish      (stats_finish),
    .stats_finish_busy (stats_finish_busy),
    .losses_complete   (losses_complete),
    .loss_empty        (loss_empty),
    .grad_row_start    (grad_row_start),
    .grad_ready        (grad_ready),
    .grad_beat_taken   (grad_beat_taken),
    .units_busy        (units_busy),
    .op                (op),
    .weight_read       (weight_read),
    .weight_read_soon  (weight_read_soon),
    .weight_read_addr  (weight_read_addr),
    .hidden_read       (hidden_read),
    .hidden_read_soon  (hidden_read_soon),
    .hidden_read_addr  (hidden_read_addr)
  );

  // Weight and hidden buffers
  // A weight beat is written at the edge after its handshake, and a hidden
  // word at the edge after its write select.
  logic [127:0] weight_read_data [2];
  logic [127:0] hidden_read_data [4];
  logic [1:0]   weight_buffer_enable;
  logic [3:0]   hidden_buffer_enable;

  always_ff @(posedge core_clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      weight_buffer_enable[buffer] <= weight_read_soon[buffer] || (weight_tvalid && weight_tready) || core_reset;
    end
    for (int buffer = 0; buffer < 4; buffer++) begin
      hidden_buffer_enable[buffer] <= hidden_read_soon[buffer] || hidden_write_soon[buffer] || core_reset;
    end
  end

  fce_sram_256x128 u_weight_buf0 (
    .clk          (core_clk),
    .clock_enable (weight_buffer_enable[0]),
    .scan_en      (scan_en),
    .read         (weight_read[0]),
    .read_addr    (weight_read_addr),
    .write        (weight_write[0]),
    .write_addr   (weight_write_addr),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data[0])
  );

  fce_sram_256x128 u_weight_buf1 (
    .clk          (core_clk),
    .clock_enable (weight_buffer_enable[1]),
    .scan_en      (scan_en),
    .read         (weight_read[1]),
    .read_addr    (weight_read_addr),
    .write        (weight_write[1]),
    .write_addr   (weight_write_addr),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data[1])
  );

  fce_sram_256x128 u_hidden_buf0 (
    .clk          (core_clk),
    .clock_enable (hidden_buffer_enable[0]),
    .scan_en      (scan_en),
    .read         (hidden_read[0]),
    .read_addr    (hidden_read_addr),
    .write        (hidden_write[0]),
    .write_addr   (hidden_write_addr),
    .write_data   (hidden_write_data),
    .read_data    (hidden_read_data[0])
  );

  fce_sram_256x128 u_hidden_buf1 (
    .clk          (core_clk),
    .clock_enable (hidden_buffer_enable[1]),
    .scan_en      (scan_en),
    .read         (hidden_read[1]),
    .read_addr    (hidden_read_addr),
    .write        (hidden_write[1]),
    .write_addr   (hidden_write_addr),
    .write_data   (hidden_write_data),
    .read_data    (hidden_read_data[1])
  );

  fce_sram_256x128 u_hidden_buf2 (
    .clk          (core_clk),
    .clock_enable (hidden_buffer_enable[2]),
    .scan_en      (scan_en),
    .read         (hidden_read[2]),
    .read_addr    (hidden_read_addr),
    .write        (hidden_write[2]),
    .write_addr   (hidden_write_addr),
    .write_data   (hidden_write_data),
    .read_data    (hidden_read_data[2])
  );

  fce_sram_256x128 u_hidden_buf3 (
    .clk          (core_clk),
    .clock_enable (hidden_buffer_enable[3]),
    .scan_en      (scan_en),
    .read         (hidden_read[3]),
    .read_addr    (hidden_read_addr),
    .write        (hidden_write[3]),
    .write_addr   (hidden_write_addr),
    .write_data   (hidden_write_data),
    .read_data    (hidden_read_data[3])
  );

  // Dot-product array
  logic [15:0] grad [8];
  logic [31:0] lane_product [8];
  logic        stats_valid;
  logic        grad_valid;
  logic [2:0]  logit_token;
  logic        logit_first_row;
  logic        logit_target_row;
  logic [31:0] logit;
  logic        dot_busy;

  fce_dot u_dot (
    .core_clk         (core_clk),
    .region_clk       (region_clk[0]),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .op               (op),
    .weight_read      (weight_read),
    .hidden_read      (hidden_read),
    .weight_read_data (weight_read_data),
    .hidden_read_data (hidden_read_data),
    .grad             (grad),
    .lane_product     (lane_product),
    .stats_valid_next (stats_valid_next),
    .grad_valid_next  (grad_valid_next),
    .stats_valid      (stats_valid),
    .grad_valid       (grad_valid),
    .logit_token      (logit_token),
    .logit_first_row  (logit_first_row),
    .logit_target_row (logit_target_row),
    .logit            (logit),
    .in_flight        (dot_in_flight),
    .busy             (dot_busy)
  );

  // Statistics and gradient
  logic        stats_loss_valid;
  logic [63:0] stats_loss_word;
  logic [31:0] lse [8];

  // The statistics unit reads the active tokens only in the finishing step,
  // long after the targets, so it takes its own copy a cycle later, beside it.
  logic [7:0] stats_active;

  always_ff @(posedge core_clk) begin
    stats_active <= active;
  end

  fce_stats u_stats (
    .clk           (stats_clk),
    .rst           (core_reset),
    .in_valid      (stats_valid),
    .in_token      (logit_token),
    .in_logit      (logit),
    .in_first_row  (logit_first_row),
    .in_target_row (logit_target_row),
    .finish        (stats_finish),
    .active        (stats_active),
    .token_slot    (tile_token_slot),
    .finish_busy   (stats_finish_busy),
    .work_next     (stats_work_next),
    .loss_valid    (stats_loss_valid),
    .loss_word     (stats_loss_word),
    .lse           (lse)
  );

  fce_grad u_grad (
    .clk           (grad_clk),
    .rst           (core_reset),
    .in_valid      (grad_valid),
    .in_token      (logit_token),
    .in_logit      (logit),
    .in_target_row (logit_target_row),
    .lse           (lse),
    .loss_scale    (cfg_loss_scale),
    .grad          (grad),
    .grad_ready    (grad_ready),
    .row_start     (grad_row_start),
    .work_next     (grad_work_next)
  );

  // Lane groups and their dHidden buffers
  logic [1:0]   dhidden_read [2];
  logic [7:0]   dhidden_read_addr [2];
  logic [1:0]   dhidden_write [2];
  logic [7:0]   dhidden_write_addr [2];
  logic [255:0] dhidden_write_data [2];
  logic [255:0] dhidden_read_data [2][2];
  logic [255:0] sum_word [2];
  logic [1:0]   sum_valid;
  logic [255:0] drain_word [2];
  logic [1:0]   lane_busy;

  fce_lane_group #(
    .LANES   (LANES),
    .GROUP_B (1'b0)
  ) u_lane_group_a (
    .core_clk           (core_clk),
    .region_clk         (region_clk[1]),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .op                 (op),
    .product            (lane_product),
    .dhidden_read       (dhidden_read[0]),
    .dhidden_read_addr  (dhidden_read_addr[0]),
    .dhidden_write      (dhidden_write[0]),
    .dhidden_write_addr (dhidden_write_addr[0]),
    .dhidden_write_data (dhidden_write_data[0]),
    .dhidden_read_data  (dhidden_read_data[0]),
    .sum_word           (sum_word[0]),
    .sum_valid          (sum_valid[0]),
    .drain_word         (drain_word[0]),
    .in_flight          (lane_in_flight[0]),
    .busy               (lane_busy[0])
  );

  fce_lane_group #(
    .LANES   (LANES),
    .GROUP_B (1'b1)
  ) u_lane_group_b (
    .core_clk           (core_clk),
    .region_clk         (region_clk[2]),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .op                 (op),
    .product            (lane_product),
    .dhidden_read       (dhidden_read[1]),
    .dhidden_read_addr  (dhidden_read_addr[1]),
    .dhidden_write      (dhidden_write[1]),
    .dhidden_write_addr (dhidden_write_addr[1]),
    .dhidden_write_data (dhidden_write_data[1]),
    .dhidden_read_data  (dhidden_read_data[1]),
    .sum_word           (sum_word[1]),
    .sum_valid          (sum_valid[1]),
    .drain_word         (drain_word[1]),
    .in_flight          (lane_in_flight[1]),
    .busy               (lane_busy[1])
  );

  fce_sram_256x256 u_dhidden_buf0 (
    .clk          (core_clk),
    .clock_enable (region_enable[1]),
    .scan_en      (scan_en),
    .read         (dhidden_read[0][0]),
    .read_addr    (dhidden_read_addr[0]),
    .write        (dhidden_write[0][0]),
    .write_addr   (dhidden_write_addr[0]),
    .write_data   (dhidden_write_data[0]),
    .read_data    (dhidden_read_data[0][0])
  );

  fce_sram_256x256 u_dhidden_buf1 (
    .clk          (core_clk),
    .clock_enable (region_enable[1]),
    .scan_en      (scan_en),
    .read         (dhidden_read[0][1]),
    .read_addr    (dhidden_read_addr[0]),
    .write        (dhidden_write[0][1]),
    .write_addr   (dhidden_write_addr[0]),
    .write_data   (dhidden_write_data[0]),
    .read_data    (dhidden_read_data[0][1])
  );

  fce_sram_256x256 u_dhidden_buf2 (
    .clk          (core_clk),
    .clock_enable (region_enable[2]),
    .scan_en      (scan_en),
    .read         (dhidden_read[1][0]),
    .read_addr    (dhidden_read_addr[1]),
    .write        (dhidden_write[1][0]),
    .write_addr   (dhidden_write_addr[1]),
    .write_data   (dhidden_write_data[1]),
    .read_data    (dhidden_read_data[1][0])
  );

  fce_sram_256x256 u_dhidden_buf3 (
    .clk          (core_clk),
    .clock_enable (region_enable[2]),
    .scan_en      (scan_en),
    .read         (dhidden_read[1][1]),
    .read_addr    (dhidden_read_addr[1]),
    .write        (dhidden_write[1][1]),
    .write_addr   (dhidden_write_addr[1]),
    .write_data   (dhidden_write_data[1]),
    .read_data    (dhidden_read_data[1][1])
  );

  // Outputs
  // The output stage reads lane group B's activity only in dWeight beats,
  // long after the slots are known.
  logic grad_out_busy;
  logic loss_busy;
  logic group_b_active;

  always_ff @(posedge core_clk) begin
    group_b_active <= tile_slot_active[7:4] != 4'd0;
  end

  fce_grad_out #(
    .LANES (LANES)
  ) u_grad_out (
    .core_clk       (core_clk),
    .region_clk     (region_clk[3]),
    .reset          (core_reset),
    .port_reset     (core_port_reset),
    .scan_en        (scan_en),
    .aborting       (aborting),
    .group_b_active (group_b_active),
    .split          (tile_split),
    .split_terms    (tile_split_terms),
    .op             (op),
    .sum_word_a     (sum_word[0]),
    .sum_word_b     (sum_word[1]),
    .sum_valid_a    (sum_valid[0]),
    .sum_valid_b    (sum_valid[1]),
    .drain_word_a   (drain_word[0]),
    .drain_word_b   (drain_word[1]),
    .grad_tdata     (grad_tdata),
    .grad_tvalid    (grad_tvalid),
    .grad_tready    (grad_tready),
    .grad_tlast     (grad_tlast),
    .grad_tuser     (grad_tuser),
    .beat_taken     (grad_beat_taken),
    .in_flight      (output_in_flight),
    .busy           (grad_out_busy)
  );

  fce_loss_out u_loss_out (
    .core_clk         (core_clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .scan_en          (scan_en),
    .tile_start       (tile_start),
    .aborting         (aborting),
    .stats_finish     (stats_finish),
    .stats_loss_valid (stats_loss_valid),
    .stats_loss_word  (stats_loss_word),
    .loss_data        (loss_data),
    .loss_valid       (loss_valid),
    .loss_ready       (loss_ready),
    .losses_complete  (losses_complete),
    .loss_empty       (loss_empty),
    .busy             (loss_busy)
  );

  // The busy flags come from every corner of the block, so their sum is
  // registered before the sequencer sees it. It looks at the sum only after
  // its last issue, behind a credit or a settling count.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      units_busy <= 1'b0;
    end else begin
      units_busy <= dot_busy || lane_busy != 2'b00 || grad_out_busy || loss_busy || weight_busy || hidden_busy;
    end
  end

endmodule
