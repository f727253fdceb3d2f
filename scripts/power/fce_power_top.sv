// Bench run with an activity dump for the power check

module fce_power_top;

  issime_fce_tb bench ();

  // traced netlist
  // The bench's dut is a stand-in that passes on the outputs of this
  // instance, the netlist under another module name. Its clocks are copied
  // in processes of their own, because tracing logic clocked straight from
  // the bench's clock processes stops the Verilator build with an internal
  // error (V3Localize). The copies switch in the same time step as the
  // bench's clocks and before any nonblocking update, so the netlist samples
  // its inputs as the bench's dut would.
  logic core_clk = 0;
  logic fabric_clk = 0;

  always @(bench.core_clk)
    core_clk = bench.core_clk;

  always @(bench.fabric_clk)
    fabric_clk = bench.fabric_clk;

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

  fce_power_netlist dut (
    .core_clk,
    .core_rst_n(bench.core_rst_n),
    .fabric_clk,
    .fabric_rst_n(bench.fabric_rst_n),
    .weight_tdata(bench.weight_tdata),
    .weight_tvalid(bench.weight_tvalid),
    .weight_tlast(bench.weight_tlast),
    .weight_tready,
    .hidden_tdata(bench.hidden_tdata),
    .hidden_tvalid(bench.hidden_tvalid),
    .hidden_tlast(bench.hidden_tlast),
    .hidden_tready,
    .grad_tdata,
    .grad_tvalid,
    .grad_tlast,
    .grad_tuser,
    .grad_tready(bench.grad_tready),
    .loss_data,
    .loss_valid,
    .loss_ready(bench.loss_ready),
    .ahb_hsel(bench.ahb_hsel),
    .ahb_haddr(bench.ahb_haddr),
    .ahb_htrans(bench.ahb_htrans),
    .ahb_hwrite(bench.ahb_hwrite),
    .ahb_hsize(bench.ahb_hsize),
    .ahb_hwdata(bench.ahb_hwdata),
    .ahb_hready(bench.ahb_hready),
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_hrdata,
    .scan_mode(bench.scan_mode),
    .scan_en(bench.dut.scan_en),
    .scan_in(bench.dut.scan_in),
    .scan_out
  );

  // windows
  // Each run dumps one window at most and stops a period after it, so the
  // dump starts with every value and needs no cutting at its start. A window
  // runs from the core_clk edge that opens it to the edge that closes it,
  // both rising, and since the dump writes its first values half a period
  // after the opening edge, the window is taken from there to half a period
  // after the closing edge. Without +power_window the run goes on to the
  // bench's verdict and prints the row starts that the windows follow.
  //   pass1  delivered weight rows 3 to 4: one pass 1 row (row 2's logits)
  //   pass2  dWeight rows 1 to 2: one pass 2 row (row 1's dWeight, row 2's
  //          recompute and dHidden)
  //   quiet  3,072 cycles from the 800th after the last AHB transfer, inside
  //          the idle run's stretch of 4,000 cycles
  localparam int IDLE_SETTLE_CYCLES = 800;
  localparam int IDLE_WINDOW_CYCLES = 3072;

  string window_name = "";
  string dump_file;
  bit closing = 0;

  initial begin
    if ($value$plusargs("power_window=%s", window_name)) begin
      if (!$value$plusargs("power_vcd=%s", dump_file)
          || !(window_name inside {"pass1", "pass2", "quiet"})) begin
        $display("POWER ERROR +power_window=pass1|pass2|quiet needs +power_vcd=FILE");
        $finish;
      end
    end
  end

  task automatic open_window();
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("POWER window %s opens at the edge at %0d ps", window_name, longint'($realtime * 1000.0));
  endtask

  task automatic close_window();
    closing = 1;
    $display("POWER window %s closes at the edge at %0d ps", window_name, longint'($realtime * 1000.0));
  endtask

  // row starts at the ports
  // A handshake is sampled at the edge, as the block samples it, so a row
  // starts at the edge that takes its first beat.
  int weight_rows = 0;
  int dweight_rows = 0;
  bit weight_in_row = 0;
  bit dweight_in_row = 0;
  int quiet_cycles = 0;

  always @(posedge bench.core_clk) begin
    if (closing)
      $finish;

    if (bench.weight_tvalid && bench.weight_tready) begin
      if (!weight_in_row) begin
        $display("POWER weight_row %0d %0d", weight_rows, longint'($realtime * 1000.0));
        if (window_name == "pass1" && weight_rows == 3)
          open_window();
        if (window_name == "pass1" && weight_rows == 4)
          close_window();
        weight_rows++;
      end
      weight_in_row = !bench.weight_tlast;
    end

    if (bench.grad_tvalid && bench.grad_tready && !bench.grad_tuser) begin
      if (!dweight_in_row) begin
        $display("POWER dweight_row %0d %0d", dweight_rows, longint'($realtime * 1000.0));
        if (window_name == "pass2" && dweight_rows == 1)
          open_window();
        if (window_name == "pass2" && dweight_rows == 2)
          close_window();
        dweight_rows++;
      end
      dweight_in_row = !bench.grad_tlast;
    end

    quiet_cycles = bench.ahb_htrans != 2'b00 ? 0 : quiet_cycles + 1;
    if (window_name == "quiet" && quiet_cycles == IDLE_SETTLE_CYCLES)
      open_window();
    if (window_name == "quiet" && quiet_cycles == IDLE_SETTLE_CYCLES + IDLE_WINDOW_CYCLES)
      close_window();
  end

  final
    $display("POWER end_ps %0d", longint'($realtime * 1000.0));

endmodule
