// Scan shift of the issime_fce netlist, one bit per chain and cycle

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CORE_CYCLES = 1;
  parameter int FABRIC_CYCLES = 1;

  // The two shift clocks have different periods, so that a flop clocked from
  // the other domain drops or repeats bits of its chain.
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime FABRIC_PERIOD = 13.0;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic [7:0] core_pattern [CORE_CYCLES];
  logic fabric_pattern [FABRIC_CYCLES];
  string core_pattern_file;
  string fabric_pattern_file;
  string core_trace_file;
  string fabric_trace_file;
  int core_trace;
  int fabric_trace;
  logic core_done = 0;
  logic fabric_done = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  issime_fce dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .weight_tdata  (128'd0),
    .weight_tvalid (1'b0),
    .weight_tready (),
    .weight_tlast  (1'b0),
    .hidden_tdata  (128'd0),
    .hidden_tvalid (1'b0),
    .hidden_tready (),
    .hidden_tlast  (1'b0),
    .grad_tdata    (),
    .grad_tvalid   (),
    .grad_tready   (1'b1),
    .grad_tlast    (),
    .grad_tuser    (),
    .loss_data     (),
    .loss_valid    (),
    .loss_ready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("core_pattern=%s", core_pattern_file)
        || !$value$plusargs("fabric_pattern=%s", fabric_pattern_file)
        || !$value$plusargs("core_trace=%s", core_trace_file)
        || !$value$plusargs("fabric_trace=%s", fabric_trace_file)) begin
      $display("error: +core_pattern, +fabric_pattern, +core_trace and +fabric_trace are required");
      $finish;
    end
    $readmemb(core_pattern_file, core_pattern);
    $readmemb(fabric_pattern_file, fabric_pattern);
    core_trace = $fopen(core_trace_file, "w");
    fabric_trace = $fopen(fabric_trace_file, "w");
  end

  // Each line holds scan_out after a rising edge, before the next bit is applied.
  initial begin
    #1;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      $fdisplay(core_trace, "%b", scan_out[7:0]);
      scan_in[7:0] = core_pattern[cycle];
    end
    core_done = 1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < FABRIC_CYCLES; cycle++) begin
      @(negedge fabric_clk);
      $fdisplay(fabric_trace, "%b", scan_out[8]);
      scan_in[8] = fabric_pattern[cycle];
    end
    fabric_done = 1;
  end

  initial begin
    wait (core_done && fabric_done);
    $fclose(core_trace);
    $fclose(fabric_trace);
    $display("END core %0d cycles, fabric %0d cycles", CORE_CYCLES, FABRIC_CYCLES);
    $finish;
  end

endmodule
