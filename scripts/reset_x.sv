// Four-state reset of the issime_fce netlist from power-up, inputs idle

`timescale 1ns/1ps

module reset_x;

  parameter int RESET_CYCLES = 4;
  parameter int CORE_CYCLES_AFTER = 300;
  parameter int FABRIC_CYCLES_AFTER = 120;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FABRIC_PERIOD = 2.5;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  logic weight_tready;
  logic hidden_tready;
  logic [255:0] grad_tdata;
  logic grad_tvalid;
  logic grad_tlast;
  logic grad_tuser;
  logic [63:0] loss_data;
  logic loss_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [8:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  issime_fce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .weight_tdata  (128'd0),
    .weight_tvalid (1'b0),
    .weight_tready (weight_tready),
    .weight_tlast  (1'b0),
    .hidden_tdata  (128'd0),
    .hidden_tvalid (1'b0),
    .hidden_tready (hidden_tready),
    .hidden_tlast  (1'b0),
    .grad_tdata    (grad_tdata),
    .grad_tvalid   (grad_tvalid),
    .grad_tready   (1'b1),
    .grad_tlast    (grad_tlast),
    .grad_tuser    (grad_tuser),
    .loss_data     (loss_data),
    .loss_valid    (loss_valid),
    .loss_ready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  string trace_file;
  int trace;
  logic core_done = 0;
  logic fabric_done = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("error: +trace is required");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, "core edge weight_tready hidden_tready grad_tvalid grad_tlast grad_tuser loss_valid grad_tdata loss_data scan_out");
    $fdisplay(trace, "fabric edge ahb_hreadyout ahb_hresp ahb_hrdata");
  end

  // Each line holds the outputs of one domain after a rising edge. The edge
  // number counts from the first edge that sees the reset released, and is
  // negative while the reset is asserted.
  initial begin
    #0.1;
    for (int edge_number = -RESET_CYCLES + 1; edge_number <= CORE_CYCLES_AFTER; edge_number++) begin
      @(negedge core_clk);
      $fdisplay(trace, "core %0d %b %b %b %b %b %b %b %b %b", edge_number, weight_tready, hidden_tready,
                grad_tvalid, grad_tlast, grad_tuser, loss_valid, grad_tdata, loss_data, scan_out);
      if (edge_number == 0)
        core_rst_n = 1;
    end
    core_done = 1;
  end

  initial begin
    #0.1;
    for (int edge_number = -RESET_CYCLES + 1; edge_number <= FABRIC_CYCLES_AFTER; edge_number++) begin
      @(negedge fabric_clk);
      $fdisplay(trace, "fabric %0d %b %b %b", edge_number, ahb_hreadyout, ahb_hresp, ahb_hrdata);
      if (edge_number == 0)
        fabric_rst_n = 1;
    end
    fabric_done = 1;
  end

  initial begin
    wait (core_done && fabric_done);
    $fclose(trace);
    $display("END reset %0d cycles, then %0d core and %0d fabric cycles", RESET_CYCLES, CORE_CYCLES_AFTER,
             FABRIC_CYCLES_AFTER);
    $finish;
  end

endmodule
