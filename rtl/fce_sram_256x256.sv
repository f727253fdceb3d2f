// Single-port 256x256 memory

module fce_sram_256x256 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Own clock gate
  // Each macro has its own copy of its region's gate, fed by the region's
  // enable, so that the layout can put the gate beside the macro's clock pin
  // and both netlists carry it.
  logic macro_clk;

  fce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (write ? write_addr : read_addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (read | write)
  );

  // Port conflict
  always @(posedge macro_clk) begin
    assert (!(read && write));
  end

  // Every access finds its clock on
  always @(posedge clk) begin
    assert (!(read || write) || clock_enable || scan_en);
  end

endmodule
