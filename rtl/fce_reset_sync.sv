// Reset synchronizer and reset register of one clock domain

module fce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic reset
);

  logic meta;
  logic stable;
  logic reset_register;

  // Assertion is taken in at a clock edge as well as release, because the
  // scan flip-flops have no asynchronous reset and ports may change only on
  // edges of their own clock.
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    stable <= meta;
    reset_register <= stable;
  end

  // Scan bypass
  assign port_reset = scan_mode ? !rst_n : stable;
  assign reset = scan_mode ? !rst_n : reset_register;

endmodule
