// Four-state behaviour of the generated flip-flop and clock-gate models

`timescale 1ns/1ps

module cell_models_tb;

  localparam int PLAIN = 0;
  localparam int SCAN = 1;
  localparam int CHAIN = 2;

  int failures = 0;
  logic [2:0] clocks = '0;

  task automatic expect_value(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("fail %s: %b, expected %b", what, actual, expected);
      failures++;
    end else begin
      $display("pass %s: %b", what, actual);
    end
  endtask

  // Plain flop
  logic plain_d = 0;
  logic plain_qn;

  DFFHQNx1_ASAP7_75t_L u_plain (
    .QN  (plain_qn),
    .D   (plain_d),
    .CLK (clocks[PLAIN])
  );

  // Scan flop
  logic scan_d = 0;
  logic scan_se = 0;
  logic scan_si = 0;
  logic scan_qn;

  SDFHx1_ASAP7_75t_SL u_scan (
    .QN  (scan_qn),
    .D   (scan_d),
    .SE  (scan_se),
    .SI  (scan_si),
    .CLK (clocks[SCAN])
  );

  // Two-stage chain, the second stage clocked three buffers later
  logic chain_si = 0;
  logic first_qn;
  logic second_qn;
  logic [3:0] late_clk;

  assign late_clk[0] = clocks[CHAIN];

  for (genvar stage = 0; stage < 3; stage++) begin : g_clock_buffer
    BUFx2_ASAP7_75t_R u_buffer (
      .Y (late_clk[stage + 1]),
      .A (late_clk[stage])
    );
  end

  SDFHx1_ASAP7_75t_R u_first (
    .QN  (first_qn),
    .D   (1'b0),
    .SE  (1'b1),
    .SI  (chain_si),
    .CLK (clocks[CHAIN])
  );

  SDFHx1_ASAP7_75t_R u_second (
    .QN  (second_qn),
    .D   (1'b0),
    .SE  (1'b1),
    .SI  (first_qn),
    .CLK (late_clk[3])
  );

  // Clock gate
  logic gate_clk = 0;
  logic gate_enable = 1'bx;
  logic gate_test = 0;
  logic gated_clk;

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (gate_test),
    .CLK  (gate_clk)
  );

  task automatic pulse(input int flop);
    #1 clocks[flop] = 1;
    #1 clocks[flop] = 0;
    #1;
  endtask

  initial begin
    // Plain flop
    #1 expect_value("DFFHQN starts unknown", plain_qn, 1'bx);
    plain_d = 1;
    pulse(PLAIN);
    expect_value("DFFHQN takes D = 1", plain_qn, 1'b0);
    plain_d = 1'bx;
    pulse(PLAIN);
    expect_value("DFFHQN takes D = X", plain_qn, 1'bx);
    plain_d = 0;
    pulse(PLAIN);
    expect_value("DFFHQN leaves X on D = 0", plain_qn, 1'b1);
    plain_d = 1;
    clocks[PLAIN] = 1'bx;
    #1 expect_value("DFFHQN on a clock edge to X with D changing", plain_qn, 1'bx);
    clocks[PLAIN] = 0;
    #1;

    // Scan flop
    scan_d = 1'bx;
    scan_se = 1;
    scan_si = 0;
    pulse(SCAN);
    expect_value("SDFH shifts SI = 0 past D = X", scan_qn, 1'b1);
    scan_se = 0;
    pulse(SCAN);
    expect_value("SDFH takes D = X when SE = 0", scan_qn, 1'bx);
    scan_se = 1'bx;
    scan_d = 1;
    scan_si = 1;
    pulse(SCAN);
    expect_value("SDFH with SE = X and D = SI = 1", scan_qn, 1'b0);
    scan_d = 0;
    pulse(SCAN);
    expect_value("SDFH with SE = X and D != SI", scan_qn, 1'bx);

    // Chain
    chain_si = 1;
    pulse(CHAIN);
    chain_si = 0;
    pulse(CHAIN);
    expect_value("first stage after shifting 1, 0", first_qn, 1'b1);
    expect_value("late-clocked second stage holds the earlier bit", second_qn, 1'b1);

    // Clock gate
    #1 gate_clk = 1;
    #0.5 expect_value("ICG with ENA = X passes X", gated_clk, 1'bx);
    #0.5 gate_clk = 0;
    gate_test = 1;
    #1 gate_clk = 1;
    #0.5 expect_value("ICG with ENA = X and SE = 1 passes the clock", gated_clk, 1'b1);
    #0.5 gate_clk = 0;
    gate_test = 0;
    gate_enable = 0;
    #1 gate_clk = 1;
    #0.5 expect_value("ICG with ENA = 0 holds the clock low", gated_clk, 1'b0);
    #0.5 gate_clk = 0;

    if (failures)
      $fatal(1, "FAIL: %0d cell model cases", failures);
    $display("PASS: every cell model case");
    $finish;
  end

endmodule
