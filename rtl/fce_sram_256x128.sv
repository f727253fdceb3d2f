// Single-port 256x128 memory

module fce_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic [7:0]   read_addr,
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (write ? write_addr : read_addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // Port conflict
  always @(posedge clk) begin
    assert (!(read && write));
  end

endmodule
