// Self-checking top-level testbench of issime_fce

`define WAIT_CORE(CONDITION, LIMIT, WHAT) \
  begin \
    longint wait_start; \
    wait_start = core_cycle; \
    while (!(CONDITION)) begin \
      if (core_cycle - wait_start > longint'(LIMIT)) begin \
        fail({"timeout waiting for ", WHAT}); \
        end_run(); \
      end \
      @(posedge core_clk); \
    end \
  end

module issime_fce_tb;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_HIDDEN_SIZE = 8'h08;
  localparam logic [7:0] ADDR_VOCAB_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_TOKEN_MASK = 8'h10;
  localparam logic [7:0] ADDR_IGNORE_INDEX = 8'h14;
  localparam logic [7:0] ADDR_LOSS_SCALE = 8'h18;
  localparam logic [7:0] ADDR_INFO = 8'h1C;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h8;

  localparam int LANES = 8;
  localparam int MAX_WORDS = 128;
  localparam int MAX_HIDDEN_BEATS = 2 + 8 * MAX_WORDS;
  localparam int MAX_WEIGHT_BEATS = 4096;
  localparam int MAX_GRAD_BEATS = MAX_WEIGHT_BEATS + 8 * MAX_WORDS;
  localparam int MAX_ROWS = 2 * MAX_WEIGHT_BEATS / 8;
  localparam int MAX_RETARGETS = 16;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] FILL = 32'hBAD0_5EED;

  // A task's nonblocking assignment runs as a blocking one in Verilator, so
  // the bus is driven this long after the edge at which it was sampled.
  localparam realtime DRIVE_DELAY = 0.1;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real fabric_period;
  longint watchdog_cycles = 1_000_000;

  // clocks and resets
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // design ports
  logic [127:0] weight_tdata = '0;
  logic weight_tvalid = 0;
  logic weight_tlast = 0;
  logic weight_tready;
  logic [127:0] hidden_tdata = '0;
  logic hidden_tvalid = 0;
  logic hidden_tlast = 0;
  logic hidden_tready;
  logic [255:0] grad_tdata;
  logic grad_tvalid;
  logic grad_tlast;
  logic grad_tuser;
  logic grad_tready = 0;
  logic [63:0] loss_data;
  logic loss_valid;
  logic loss_ready = 0;
  logic ahb_hsel = 0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_mode = 0;
  logic [8:0] scan_out;

  // AHB-Lite interconnect
  // The data-phase select remembers whether the last address phase taken was
  // to this block, and hready then comes from its hreadyout, else from the
  // other slave on the bus. Only the bus reset at time zero clears the
  // select, because the block's response registers have no reset of their
  // own and must not look like a held transfer before one was addressed.
  logic bus_reset_n = 0;
  logic data_phase_select;
  logic other_hready = 1;

  always @(posedge fabric_clk) begin
    if (!bus_reset_n)
      data_phase_select <= 0;
    else if (ahb_hready)
      data_phase_select <= ahb_hsel;
  end

  assign ahb_hready = data_phase_select ? ahb_hreadyout : other_hready;

  issime_fce dut (
    .core_clk,
    .core_rst_n,
    .fabric_clk,
    .fabric_rst_n,
    .weight_tdata,
    .weight_tvalid,
    .weight_tlast,
    .weight_tready,
    .hidden_tdata,
    .hidden_tvalid,
    .hidden_tlast,
    .hidden_tready,
    .grad_tdata,
    .grad_tvalid,
    .grad_tlast,
    .grad_tuser,
    .grad_tready,
    .loss_data,
    .loss_valid,
    .loss_ready,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_hrdata,
    .scan_mode,
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out
  );

  // protocol checkers
  bit core_checks_on = 0;
  bit fabric_checks_on = 0;
  int grad_protocol_errors;
  int loss_protocol_errors;
  int ahb_protocol_errors;

  fce_stream_checker #(
    .NAME("gradient stream"),
    .WIDTH(258)
  ) grad_checker (
    .clk(core_clk),
    .enable(core_checks_on),
    .reset_n(core_rst_n),
    .valid(grad_tvalid),
    .ready(grad_tready),
    .payload({grad_tuser, grad_tlast, grad_tdata}),
    .errors(grad_protocol_errors)
  );

  fce_stream_checker #(
    .NAME("loss stream"),
    .WIDTH(64)
  ) loss_checker (
    .clk(core_clk),
    .enable(core_checks_on),
    .reset_n(core_rst_n),
    .valid(loss_valid),
    .ready(loss_ready),
    .payload(loss_data),
    .errors(loss_protocol_errors)
  );

  fce_ahb_checker ahb_checker (
    .clk(fabric_clk),
    .enable(fabric_checks_on),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .errors(ahb_protocol_errors)
  );

  // errors and the verdict
  int errors = 0;

  function automatic int error_count();
    return errors + grad_protocol_errors + loss_protocol_errors + ahb_protocol_errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // The caller stops here, since $finish ends the run only after the
  // current time step.
  task automatic end_run();
    if (error_count() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count());
    $finish;
    forever
      #1;
  endtask

  always @(posedge core_clk) begin
    if (error_count() >= ERROR_LIMIT)
      end_run();
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core_clk cycles", test_name, core_cycle));
      end_run();
    end
  end

  // core reset window
  // The ports close at the third or fourth edge after core_rst_n falls, so
  // they must be low from the fifth edge until the reset register has
  // released, three edges after core_rst_n rises.
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge core_clk) begin
    bit quiet;
    if (!core_rst_n) begin
      core_low_edges = core_high_edges > 0 ? 1 : core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end

    quiet = core_rst_n ? core_low_edges >= 4 && core_high_edges <= 3 : core_low_edges >= 5;
    if (core_checks_on && quiet && (weight_tready || hidden_tready || grad_tvalid || loss_valid))
      fail($sformatf("core reset: weight_tready %b, hidden_tready %b, grad_tvalid %b, loss_valid %b while the core is in reset",
                     weight_tready, hidden_tready, grad_tvalid, loss_valid));
    if (core_checks_on && $isunknown({weight_tready, hidden_tready}))
      fail("unknown value on weight_tready or hidden_tready");

    if (!core_rst_n && core_low_edges >= 5)
      core_checks_on <= 1;
  end

  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges = fabric_high_edges > 0 ? 1 : fabric_low_edges + 1;
      fabric_high_edges = 0;
    end else begin
      fabric_high_edges++;
    end

    if (!fabric_rst_n && fabric_low_edges >= 5)
      fabric_checks_on <= 1;
  end

  // case data
  logic [31:0] case_config [18];
  logic [127:0] hidden_beats [MAX_HIDDEN_BEATS + 1];
  logic [127:0] weight_beats [MAX_WEIGHT_BEATS];
  logic [127:0] weight2_beats [MAX_WEIGHT_BEATS];
  logic [287:0] retarget_sets [MAX_RETARGETS + 1];
  bit pass2_rows = 0;
  int retarget_count = 0;
  logic [63:0] loss_words [8];
  logic [255:0] grad_beats [MAX_GRAD_BEATS + 1];
  string case_name = "";
  string case_folder = "";
  int hidden_size = 64;
  int vocab_count = 1;
  int words = 8;
  logic [31:0] token_mask;
  logic [31:0] ignore_index;
  logic [31:0] loss_scale;
  logic [31:0] targets [8];
  logic [7:0] active;

  // stream timing
  int timeout_factor = 3;
  longint extra_cycles = 0;
  bit start_issued = 0;

  // weight source
  int weight_total = 0;
  int weight_taken = 0;
  int weight_hold = 0;
  int weight_drawn = -1;
  bit weight_enable = 0;
  bit weight_rearm = 0;
  int weight_gap_permille = 0;
  int weight_gap_max = 1;
  int weight_row_gap_permille = 0;
  int weight_row_gap_max = 1;
  int weight_row_gap [MAX_ROWS];
  bit weight_wait_outputs = 0;
  int weight_bad_last = -1;
  bit weight_steady = 0;
  longint weight_row_cycle [MAX_ROWS];

  // A row with a fixed gap has no other gap, so rows with fixed gaps of zero
  // are sent back to back.
  function automatic int weight_gap(input int beat);
    int row;
    int gap;
    row = beat / words;
    gap = 0;
    if (weight_row_gap[row] >= 0)
      return beat % words == 0 ? weight_row_gap[row] : 0;
    if (beat % words == 0 && $urandom_range(999) < weight_row_gap_permille)
      gap += $urandom_range(weight_row_gap_max, 1);
    if ($urandom_range(999) < weight_gap_permille)
      gap += $urandom_range(weight_gap_max, 1);
    return gap;
  endfunction

  // pass 2 rows wait for the losses and for the previous dWeight row
  function automatic bit weight_may_send(input int beat);
    int row;
    if (!weight_wait_outputs || beat < vocab_count * words || beat % words != 0)
      return 1;
    row = beat / words - vocab_count;
    if (row == 0)
      return loss_taken == 8;
    return grad_taken >= row * words;
  endfunction

  always @(posedge core_clk) begin
    bit offer;
    offer = weight_tvalid;
    if (core_checks_on && core_rst_n && !weight_rearm && weight_tready
        && !(start_issued && weight_taken < weight_total))
      fail($sformatf("weight_tready high between tiles (%0d of %0d beats taken, tile started %b)",
                     weight_taken, weight_total, start_issued));
    if (core_checks_on && core_rst_n && !weight_rearm && weight_steady && !weight_tready
        && weight_taken % words != 0 && weight_taken < weight_total)
      fail($sformatf("weight_tready fell in the middle of row %0d, after %0d of its %0d beats",
                     weight_taken / words, weight_taken % words, words));

    if (core_checks_on && weight_tvalid && weight_tready) begin
      if (weight_taken % words == 0)
        weight_row_cycle[weight_taken / words] = core_cycle;
      weight_taken++;
      offer = 0;
    end

    if (weight_rearm) begin
      weight_rearm = 0;
      weight_taken = 0;
      weight_drawn = -1;
      weight_steady = 1;
      offer = 0;
    end

    if (!offer && weight_enable && weight_taken < weight_total) begin
      if (weight_drawn != weight_taken) begin
        weight_drawn = weight_taken;
        weight_hold = weight_gap(weight_taken);
      end
      if (weight_hold > 0) begin
        weight_hold--;
      end else if (weight_may_send(weight_taken)) begin
        if (pass2_rows && weight_taken >= vocab_count * words)
          weight_tdata <= weight2_beats[weight_taken - vocab_count * words];
        else
          weight_tdata <= weight_beats[weight_taken % (vocab_count * words)];
        weight_tlast <= (weight_taken % words == words - 1) != (weight_taken == weight_bad_last);
        offer = 1;
      end
    end
    weight_tvalid <= offer;
  end

  // hidden source
  int hidden_total = 0;
  int hidden_taken = 0;
  int hidden_hold = 0;
  int hidden_drawn = -1;
  bit hidden_enable = 0;
  bit hidden_rearm = 0;
  int hidden_gap_permille = 0;
  int hidden_gap_max = 1;
  int hidden_bad_last = -1;
  bit hidden_steady = 0;
  bit hidden_ready_seen = 0;

  always @(posedge core_clk) begin
    bit offer;
    offer = hidden_tvalid;
    if (core_checks_on && core_rst_n && !hidden_rearm) begin
      if (hidden_tready && !(start_issued && hidden_taken < hidden_total))
        fail($sformatf("hidden_tready high between tiles (%0d of %0d beats taken, tile started %b)",
                       hidden_taken, hidden_total, start_issued));
      if (hidden_steady && hidden_ready_seen && !hidden_tready && hidden_taken < hidden_total)
        fail($sformatf("hidden_tready fell after %0d of %0d beats", hidden_taken, hidden_total));
      if (hidden_tready)
        hidden_ready_seen = 1;
    end

    if (core_checks_on && hidden_tvalid && hidden_tready) begin
      hidden_taken++;
      offer = 0;
    end

    if (hidden_rearm) begin
      hidden_rearm = 0;
      hidden_taken = 0;
      hidden_drawn = -1;
      hidden_ready_seen = 0;
      hidden_steady = 1;
      offer = 0;
    end

    if (!offer && hidden_enable && hidden_taken < hidden_total) begin
      if (hidden_drawn != hidden_taken) begin
        hidden_drawn = hidden_taken;
        hidden_hold = $urandom_range(999) < hidden_gap_permille ? $urandom_range(hidden_gap_max, 1) : 0;
      end
      if (hidden_hold > 0) begin
        hidden_hold--;
      end else begin
        hidden_tdata <= hidden_beats[hidden_taken];
        hidden_tlast <= (hidden_taken == hidden_total - 1) != (hidden_taken == hidden_bad_last);
        offer = 1;
      end
    end
    hidden_tvalid <= offer;
  end

  // gradient sink
  // Ready modes: 0 always high, 1 low in random cycles, 2 low in random
  // stretches. grad_hold forces it low.
  int grad_total = 0;
  int grad_taken = 0;
  bit grad_enable = 0;
  bit grad_rearm = 0;
  int grad_ready_mode = 0;
  int grad_low_permille = 0;
  int grad_low_min = 1;
  int grad_low_max = 1;
  int grad_high_min = 1;
  int grad_high_max = 1;
  bit grad_hold = 0;
  bit grad_low = 0;
  int grad_run = 0;
  longint grad_row_cycle [MAX_ROWS];

  function automatic string grad_place(input int index);
    int weight_part;
    weight_part = vocab_count * words;
    if (index < weight_part)
      return $sformatf("dWeight row %0d word %0d", index / words, index % words);
    return $sformatf("dHidden token %0d word %0d", (index - weight_part) / words, (index - weight_part) % words);
  endfunction

  function automatic void take_grad();
    int index;
    bit dhidden;
    logic [255:0] expected;
    index = grad_taken;
    if (!grad_enable || index >= grad_total) begin
      fail($sformatf("gradient beat not expected (%0d of %0d taken): tdata %h, tlast %b, tuser %b",
                     index, grad_total, grad_tdata, grad_tlast, grad_tuser));
      return;
    end

    dhidden = index >= vocab_count * words;
    expected = grad_beats[index];
    if (grad_tdata !== expected)
      fail($sformatf("gradient beat %0d (%s): expected %h, got %h", index, grad_place(index), expected, grad_tdata));
    if (dhidden && !active[(index - vocab_count * words) / words] && grad_tdata !== '0)
      fail($sformatf("gradient beat %0d (%s) of an inactive token is not zero: %h", index, grad_place(index), grad_tdata));
    if (grad_tuser !== dhidden)
      fail($sformatf("gradient beat %0d (%s): expected tuser %b, got %b", index, grad_place(index), dhidden, grad_tuser));
    if (grad_tlast !== (index % words == words - 1))
      fail($sformatf("gradient beat %0d (%s): expected tlast %b, got %b", index, grad_place(index),
                     index % words == words - 1, grad_tlast));

    if (!dhidden && index % words == 0)
      grad_row_cycle[index / words] = core_cycle;
    grad_taken++;
  endfunction

  always @(posedge core_clk) begin
    bit ready;
    if (grad_rearm) begin
      grad_rearm = 0;
      grad_taken = 0;
    end

    if (core_checks_on && grad_tvalid && grad_tready)
      take_grad();

    if (grad_ready_mode == 0) begin
      ready = 1;
    end else if (grad_ready_mode == 1) begin
      ready = $urandom_range(999) >= grad_low_permille;
    end else begin
      if (grad_run == 0) begin
        grad_low = !grad_low;
        grad_run = grad_low ? $urandom_range(grad_low_max, grad_low_min) : $urandom_range(grad_high_max, grad_high_min);
      end
      grad_run--;
      ready = !grad_low;
    end
    grad_tready <= ready && !grad_hold;
  end

  // loss sink
  int loss_total = 0;
  int loss_taken = 0;
  bit loss_enable = 0;
  bit loss_rearm = 0;
  int loss_ready_mode = 0;
  int loss_low_permille = 0;
  int loss_low_min = 1;
  int loss_low_max = 1;
  int loss_high_min = 1;
  int loss_high_max = 1;
  bit loss_hold = 0;
  bit loss_low = 0;
  int loss_run = 0;

  function automatic void take_loss();
    int index;
    index = loss_taken;
    if (!loss_enable || index >= loss_total) begin
      fail($sformatf("loss word not expected (%0d of %0d taken): %h", index, loss_total, loss_data));
      return;
    end
    if (loss_data !== loss_words[index])
      fail($sformatf("loss word %0d: expected %h, got %h", index, loss_words[index], loss_data));
    if (!active[index] && loss_data !== '0)
      fail($sformatf("loss word %0d of an inactive token is not zero: %h", index, loss_data));
    loss_taken++;
  endfunction

  always @(posedge core_clk) begin
    bit ready;
    if (loss_rearm) begin
      loss_rearm = 0;
      loss_taken = 0;
    end

    if (core_checks_on && loss_valid && loss_ready)
      take_loss();

    if (loss_ready_mode == 0) begin
      ready = 1;
    end else if (loss_ready_mode == 1) begin
      ready = $urandom_range(999) >= loss_low_permille;
    end else begin
      if (loss_run == 0) begin
        loss_low = !loss_low;
        loss_run = loss_low ? $urandom_range(loss_low_max, loss_low_min) : $urandom_range(loss_high_max, loss_high_min);
      end
      loss_run--;
      ready = !loss_low;
    end
    loss_ready <= ready && !loss_hold;
  end

  // AHB-Lite master
  // Transfers of a list are pipelined, each address phase on the bus during
  // the data phase of the one before.
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    bit error;
    bit compare;
    logic [31:0] expected;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [32];
  logic [31:0] ahb_rdata [32];
  int ahb_count = 0;

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add(input bit select, input logic [1:0] trans, input bit write, input logic [7:0] addr,
                                  input logic [2:0] size, input logic [31:0] wdata, input bit error,
                                  input bit compare, input logic [31:0] expected);
    ahb_list[ahb_count] = '{select, trans, write, addr, size, wdata, error, compare, expected};
    ahb_count++;
  endfunction

  function automatic void ahb_add_write(input logic [7:0] addr, input logic [31:0] data, input bit error = 0);
    ahb_add(1, 2'b10, 1, addr, 3'd2, data, error, 0, '0);
  endfunction

  function automatic void ahb_add_read(input logic [7:0] addr, input logic [31:0] expected, input bit compare = 1,
                                       input bit error = 0);
    ahb_add(1, 2'b10, 0, addr, 3'd2, '0, error, compare, expected);
  endfunction

  // Every transfer has one wait state. An ERROR is the two cycles that the
  // protocol requires, after the wait state or in its place.
  function automatic void ahb_finish(input int slot, input int waits, input int error_cycles, input bit last_resp,
                                     input logic [31:0] rdata);
    ahb_transfer_t transfer;
    string what;
    string got;
    transfer = ahb_list[slot];
    what = $sformatf("AHB %s 0x%02h (hsel %b, htrans %b, hsize %0d)", transfer.write ? "write" : "read",
                     transfer.addr, transfer.select, transfer.trans, transfer.size);
    got = $sformatf("got %0d wait states, %0d first ERROR cycles and hresp %b in the last cycle", waits, error_cycles,
                    last_resp);
    ahb_rdata[slot] = rdata;
    if (!(transfer.select && transfer.trans[1])) begin
      if (waits != 0 || error_cycles != 0 || last_resp)
        fail($sformatf("%s: expected OKAY with no wait state, %s", what, got));
    end else if (transfer.error) begin
      if (waits > 1 || error_cycles != 1 || !last_resp)
        fail($sformatf("%s: expected a two-cycle ERROR, %s", what, got));
    end else begin
      if (waits != 1 || error_cycles != 0 || last_resp)
        fail($sformatf("%s: expected OKAY after one wait state, %s", what, got));
      else if (!transfer.write && transfer.compare && rdata !== transfer.expected)
        fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, transfer.expected, rdata));
    end
  endfunction

  // With immediate set, the first address phase goes on the bus at once,
  // in mid-cycle, rather than after the next edge.
  task automatic ahb_run(input bit immediate = 0);
    int next;
    int address_slot;
    int data_slot;
    int waits;
    int error_cycles;
    bit ready;
    next = 0;
    address_slot = -1;
    data_slot = -1;
    waits = 0;
    error_cycles = 0;
    if (!immediate) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end

    while (next < ahb_count || address_slot >= 0 || data_slot >= 0) begin
      if (next == 0) begin
        ready = 1;
      end else begin
        @(posedge fabric_clk);
        ready = ahb_hready;
        if (data_slot >= 0) begin
          if (ready) begin
            ahb_finish(data_slot, waits, error_cycles, ahb_hresp, ahb_hrdata);
            data_slot = -1;
          end else if (ahb_hresp) begin
            error_cycles++;
          end else begin
            waits++;
          end
          if (waits + error_cycles > 20) begin
            fail($sformatf("AHB transfer to 0x%02h: no response after 20 cycles", ahb_list[data_slot].addr));
            end_run();
          end
        end
        #(DRIVE_DELAY);
      end

      if (ready) begin
        data_slot = address_slot;
        waits = 0;
        error_cycles = 0;
        if (data_slot >= 0)
          ahb_hwdata = ahb_list[data_slot].wdata;
        if (next < ahb_count) begin
          ahb_hsel = ahb_list[next].select;
          ahb_htrans = ahb_list[next].trans;
          ahb_hwrite = ahb_list[next].write;
          ahb_haddr = ahb_list[next].addr;
          ahb_hsize = ahb_list[next].size;
          address_slot = next;
          next++;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 0;
          ahb_haddr = '0;
          ahb_hsize = 3'd2;
          address_slot = -1;
        end
      end
    end
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, input bit error = 0);
    ahb_clear();
    ahb_add_write(addr, data, error);
    ahb_run();
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    ahb_clear();
    ahb_add_read(addr, '0, 0);
    ahb_run();
    data = ahb_rdata[0];
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] expected);
    ahb_clear();
    ahb_add_read(addr, expected);
    ahb_run();
  endtask

  // clocks and resets
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  function automatic real phase(input real period);
    return period * $urandom_range(90, 10) / 100.0;
  endfunction

  task automatic core_reset_fall();
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 0;
  endtask

  task automatic core_reset_rise();
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 1;
  endtask

  task automatic fabric_reset_fall();
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 0;
  endtask

  task automatic fabric_reset_rise();
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 1;
  endtask

  task automatic initial_reset();
    fabric_cycles(2);
    #(DRIVE_DELAY);
    bus_reset_n = 1;
    fabric_cycles(8);
    fabric_reset_rise();
    core_reset_rise();
    fabric_cycles(10);
  endtask

  // cases
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // A case folder with operands.txt takes hidden.hex and weight.hex from the
  // case folder named on its first line.
  task automatic find_operands(input string name, input string folder, output string shared);
    int fd;
    int count;
    bit broken;
    string files [2];
    files = '{"hidden.hex", "weight.hex"};
    broken = 0;
    shared = "";
    fd = $fopen({folder, "operands.txt"}, "r");
    if (fd == 0)
      return;
    count = $fscanf(fd, "%s", shared);
    $fclose(fd);
    if (count != 1 || shared == "") begin
      fail($sformatf("case %s: %soperands.txt names no case folder", name, folder));
      end_run();
    end

    foreach (files[index]) begin
      if (file_exists({folder, files[index]})) begin
        fail($sformatf("case %s: %s holds %s as well as operands.txt", name, folder, files[index]));
        broken = 1;
      end
      if (!file_exists({"tests/cases/", shared, "/", files[index]})) begin
        fail($sformatf("case %s: %soperands.txt names %s, which holds no %s", name, folder, shared, files[index]));
        broken = 1;
      end
    end
    if (broken)
      end_run();
  endtask

  task automatic load_case(input string name);
    string folder;
    string operand_folder;
    string shared;
    string extras;
    int weight_part;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    case_folder = name;
    foreach (case_config[i])
      case_config[i] = FILL;
    foreach (hidden_beats[i])
      hidden_beats[i] = {4{FILL}};
    foreach (weight_beats[i])
      weight_beats[i] = {4{FILL}};
    foreach (weight2_beats[i])
      weight2_beats[i] = {4{FILL}};
    foreach (retarget_sets[i])
      retarget_sets[i] = {9{FILL}};
    foreach (loss_words[i])
      loss_words[i] = {2{FILL}};
    foreach (grad_beats[i])
      grad_beats[i] = {8{FILL}};

    if (!file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s: %sconfig.hex not found", name, folder));
      end_run();
    end
    find_operands(name, folder, shared);
    operand_folder = folder;
    if (shared != "")
      operand_folder = {"tests/cases/", shared, "/"};

    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({operand_folder, "hidden.hex"}, hidden_beats);
    $readmemh({operand_folder, "weight.hex"}, weight_beats);
    $readmemh({folder, "loss.hex"}, loss_words);
    $readmemh({folder, "grad.hex"}, grad_beats);

    hidden_size = case_config[0];
    vocab_count = case_config[1];
    token_mask = case_config[2];
    ignore_index = case_config[3];
    loss_scale = case_config[4];
    words = hidden_size / 8;
    weight_part = vocab_count * words;

    // The two optional lines come together: pass 2 beats and further target
    // sets. Older cases have neither.
    if (case_config[16] === FILL && case_config[17] === FILL) begin
      case_config[16] = 0;
      case_config[17] = 0;
    end
    pass2_rows = case_config[16] != 0;
    retarget_count = case_config[17];
    if (hidden_size < 64 || hidden_size > 1024 || hidden_size % 64 != 0 || vocab_count < 1
        || vocab_count > MAX_WEIGHT_BEATS || weight_part > MAX_WEIGHT_BEATS || token_mask > 255
        || case_config[13] != 2 + 8 * words || case_config[14] != weight_part
        || case_config[15] != weight_part + 8 * words || (pass2_rows && case_config[16] != weight_part)
        || $isunknown(case_config[17]) || case_config[17] > MAX_RETARGETS) begin
      fail($sformatf("case %s: %sconfig.hex is missing or inconsistent", name, folder));
      end_run();
    end

    if (pass2_rows)
      $readmemh({folder, "weight2.hex"}, weight2_beats);
    if (retarget_count > 0)
      $readmemh({folder, "targets.hex"}, retarget_sets);

    // every file must hold exactly its beats
    if (hidden_beats[2 + 8 * words - 1] === {4{FILL}} || hidden_beats[2 + 8 * words] !== {4{FILL}})
      fail($sformatf("case %s: hidden.hex does not hold %0d beats", name, 2 + 8 * words));
    if (weight_beats[weight_part - 1] === {4{FILL}}
        || (weight_part < MAX_WEIGHT_BEATS && weight_beats[weight_part] !== {4{FILL}}))
      fail($sformatf("case %s: weight.hex does not hold %0d beats", name, weight_part));
    if (pass2_rows && (weight2_beats[weight_part - 1] === {4{FILL}}
                       || (weight_part < MAX_WEIGHT_BEATS && weight2_beats[weight_part] !== {4{FILL}})))
      fail($sformatf("case %s: weight2.hex does not hold %0d beats", name, weight_part));
    if (retarget_count > 0 && (retarget_sets[retarget_count - 1] === {9{FILL}}
                               || retarget_sets[retarget_count] !== {9{FILL}}))
      fail($sformatf("case %s: targets.hex does not hold %0d target sets", name, retarget_count));
    if (loss_words[7] === {2{FILL}})
      fail($sformatf("case %s: loss.hex does not hold 8 words", name));
    if (grad_beats[weight_part + 8 * words - 1] === {8{FILL}} || grad_beats[weight_part + 8 * words] !== {8{FILL}})
      fail($sformatf("case %s: grad.hex does not hold %0d beats", name, weight_part + 8 * words));
    if (errors > 0)
      end_run();

    for (int token = 0; token < 8; token++) begin
      targets[token] = case_config[5 + token];
      active[token] = token_mask[token] && targets[token] != ignore_index;
    end
    extras = "";
    if (shared != "")
      extras = {", hidden and weight beats of ", shared};
    if (pass2_rows)
      extras = {extras, ", own pass 2 rows"};
    if (retarget_count > 0)
      extras = {extras, $sformatf(", %0d further target sets", retarget_count)};
    $display("%0.3f ns: case %s: H %0d, V %0d, mask 0x%02h, active tokens 0x%02h%s", $realtime, name, hidden_size,
             vocab_count, token_mask, active, extras);
  endtask

  // A line of targets.hex replaces the ignore index, the targets and the two
  // target beats. The generator checks that the results stay the same.
  task automatic retarget(input int set);
    logic [287:0] line;
    line = retarget_sets[set];
    ignore_index = line[287:256];
    for (int token = 0; token < 8; token++) begin
      targets[token] = line[32 * token +: 32];
      active[token] = token_mask[token] && targets[token] != ignore_index;
    end
    hidden_beats[0] = line[127:0];
    hidden_beats[1] = line[255:128];
    case_name = $sformatf("%s with target set %0d", case_folder, set + 1);
  endtask

  function automatic longint tile_budget();
    longint slot;
    longint row;
    slot = words > 64 ? words : 64;
    row = 16 * slot + 128 * words / LANES;
    return (2 + 16 * words + vocab_count * row + 2000) * timeout_factor + extra_cycles;
  endfunction

  // stream timing profiles
  task automatic clean_streams();
    weight_gap_permille = 0;
    weight_row_gap_permille = 0;
    foreach (weight_row_gap[i])
      weight_row_gap[i] = -1;
    weight_wait_outputs = 0;
    weight_bad_last = -1;
    hidden_gap_permille = 0;
    hidden_bad_last = -1;
    grad_ready_mode = 0;
    grad_hold = 0;
    loss_ready_mode = 0;
    loss_hold = 0;
    timeout_factor = 3;
    extra_cycles = 0;
  endtask

  task automatic random_streams();
    clean_streams();
    weight_gap_permille = $urandom_range(300);
    weight_gap_max = $urandom_range(12, 1);
    weight_row_gap_permille = $urandom_range(500);
    weight_row_gap_max = $urandom_range(400, 1);
    hidden_gap_permille = $urandom_range(400);
    hidden_gap_max = $urandom_range(12, 1);
    grad_ready_mode = $urandom_range(2, 1);
    grad_low_permille = $urandom_range(700);
    grad_low_min = 1;
    grad_low_max = $urandom_range(200, 1);
    grad_high_min = 1;
    grad_high_max = $urandom_range(100, 1);
    loss_ready_mode = $urandom_range(2, 1);
    loss_low_permille = $urandom_range(800);
    loss_low_min = 1;
    loss_low_max = $urandom_range(300, 1);
    loss_high_min = 1;
    loss_high_max = $urandom_range(20, 1);
    timeout_factor = 12;
    extra_cycles = longint'(weight_row_gap_max) * 2 * vocab_count;
    $display("%0.3f ns: streams: weight gaps %0d/1000 up to %0d, row gaps %0d/1000 up to %0d, hidden gaps %0d/1000 up to %0d, gradient ready mode %0d, loss ready mode %0d",
             $realtime, weight_gap_permille, weight_gap_max, weight_row_gap_permille, weight_row_gap_max,
             hidden_gap_permille, hidden_gap_max, grad_ready_mode, loss_ready_mode);
  endtask

  // tiles
  task automatic arm_sources();
    weight_total = 2 * vocab_count * words;
    hidden_total = 2 + 8 * words;
    weight_enable = 1;
    hidden_enable = 1;
    weight_rearm = 1;
    hidden_rearm = 1;
    core_cycles(2);
  endtask

  task automatic arm_sinks();
    grad_total = vocab_count * words + 8 * words;
    loss_total = 8;
    grad_enable = 1;
    loss_enable = 1;
    grad_hold = 0;
    loss_hold = 0;
    grad_rearm = 1;
    loss_rearm = 1;
    core_cycles(2);
  endtask

  task automatic arm_tile();
    start_issued = 0;
    arm_sources();
    arm_sinks();
  endtask

  // the bench forgets the tile: no output beat is expected until re-armed
  task automatic drop_tile();
    start_issued = 0;
    hidden_steady = 0;
    weight_steady = 0;
    grad_enable = 0;
    loss_enable = 0;
  endtask

  task automatic configure();
    ahb_clear();
    ahb_add_write(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_add_write(ADDR_VOCAB_COUNT, vocab_count);
    ahb_add_write(ADDR_TOKEN_MASK, token_mask);
    ahb_add_write(ADDR_IGNORE_INDEX, ignore_index);
    ahb_add_write(ADDR_LOSS_SCALE, loss_scale);
    ahb_add_read(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_add_read(ADDR_VOCAB_COUNT, vocab_count);
    ahb_add_read(ADDR_TOKEN_MASK, token_mask);
    ahb_add_read(ADDR_IGNORE_INDEX, ignore_index);
    ahb_add_read(ADDR_LOSS_SCALE, loss_scale);
    ahb_run();
  endtask

  task automatic expect_configuration();
    ahb_clear();
    ahb_add_read(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_add_read(ADDR_VOCAB_COUNT, vocab_count);
    ahb_add_read(ADDR_TOKEN_MASK, token_mask);
    ahb_add_read(ADDR_IGNORE_INDEX, ignore_index);
    ahb_add_read(ADDR_LOSS_SCALE, loss_scale);
    ahb_run();
  endtask

  task automatic expect_reset_registers();
    logic [31:0] status;
    ahb_clear();
    ahb_add_read(ADDR_CTRL, 32'h0);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd1024);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd1);
    ahb_add_read(ADDR_TOKEN_MASK, 32'hFF);
    ahb_add_read(ADDR_IGNORE_INDEX, 32'hFFFF_FFFF);
    ahb_add_read(ADDR_LOSS_SCALE, 32'h3F80_0000);
    ahb_add_read(ADDR_INFO, LANES);
    ahb_add_read(ADDR_STATUS, '0, 0);
    ahb_run();
    status = ahb_rdata[7];
    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_FRAME_ERROR)) != 0)
      fail($sformatf("STATUS 0x%0h after a fabric reset, expected BUSY, DONE and FRAME_ERROR clear", status));
  endtask

  // START, then STATUS in the very next transfer
  task automatic start_tile(input bit immediate = 0);
    start_issued = 1;
    ahb_clear();
    ahb_add_write(ADDR_CTRL, 32'h1);
    ahb_add_read(ADDR_STATUS, STATUS_BUSY);
    ahb_run(immediate);
  endtask

  // configuration and START in one burst of back-to-back transfers
  task automatic configure_and_start();
    start_issued = 1;
    ahb_clear();
    ahb_add_write(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_add_write(ADDR_VOCAB_COUNT, vocab_count);
    ahb_add_write(ADDR_TOKEN_MASK, token_mask);
    ahb_add_write(ADDR_IGNORE_INDEX, ignore_index);
    ahb_add_write(ADDR_LOSS_SCALE, loss_scale);
    ahb_add_write(ADDR_CTRL, 32'h1);
    ahb_add_read(ADDR_STATUS, STATUS_BUSY);
    ahb_run();
  endtask

  // With poll set, STATUS is read every poll fabric cycles and must not
  // show DONE before the last beat has been taken.
  task automatic finish_tile(input bit frame_error = 0, input int poll = 0);
    longint limit;
    logic [31:0] status;
    logic [31:0] expected;
    int reads;
    limit = core_cycle + tile_budget();
    while (grad_taken < grad_total || loss_taken < loss_total) begin
      if (core_cycle > limit) begin
        fail($sformatf("tile %s not complete after %0d cycles: weight %0d/%0d, hidden %0d/%0d, gradient %0d/%0d, loss %0d/%0d",
                       case_name, tile_budget(), weight_taken, weight_total, hidden_taken, hidden_total, grad_taken,
                       grad_total, loss_taken, loss_total));
        end_run();
      end
      if (poll > 0) begin
        ahb_read(ADDR_STATUS, status);
        if (status !== STATUS_BUSY && (grad_taken < grad_total || loss_taken < loss_total))
          fail($sformatf("tile %s: STATUS 0x%0h with %0d of %0d gradient beats and %0d of %0d loss words taken, expected BUSY alone",
                         case_name, status, grad_taken, grad_total, loss_taken, loss_total));
        fabric_cycles(poll);
      end else begin
        @(posedge core_clk);
      end
    end
    if (weight_taken != weight_total || hidden_taken != hidden_total)
      fail($sformatf("tile %s complete with %0d of %0d weight beats and %0d of %0d hidden beats taken", case_name,
                     weight_taken, weight_total, hidden_taken, hidden_total));

    // DONE follows the last beat through the clock crossing
    reads = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      reads++;
    end while ((status & STATUS_BUSY) != 0 && reads < 20);
    expected = STATUS_DONE | (frame_error ? STATUS_FRAME_ERROR : 32'h0);
    if (status !== expected)
      fail($sformatf("tile %s: STATUS 0x%0h after the last beat, expected 0x%0h", case_name, status, expected));
    start_issued = 0;
    $display("%0.3f ns: tile %s complete", $realtime, case_name);
  endtask

  task automatic run_case(input string name, input bit random_timing = 0, input int poll = 0);
    load_case(name);
    if (random_timing)
      random_streams();
    else
      clean_streams();
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, poll);
  endtask

  // row time at the ports
  // Pass 1: rows 0 and 1 fill both buffers, and each later row is taken
  // when a buffer frees, so delivered rows 2, 3 and 4 start one pass 1 row
  // apart. Pass 2: dWeight rows start one pass 2 row apart.
  task automatic report_row_time(input bit figure);
    longint pass1;
    longint pass1_next;
    longint pass2_first;
    longint pass2;
    pass1 = weight_row_cycle[3] - weight_row_cycle[2];
    pass1_next = weight_row_cycle[4] - weight_row_cycle[3];
    pass2_first = grad_row_cycle[1] - grad_row_cycle[0];
    pass2 = grad_row_cycle[2] - grad_row_cycle[1];
    $display("%0.3f ns: tile %s: pass 1 row intervals %0d and %0d cycles, pass 2 row intervals %0d and %0d cycles",
             $realtime, case_name, pass1, pass1_next, pass2_first, pass2);
    if (pass1 != pass1_next)
      fail($sformatf("tile %s: pass 1 row interval not steady: %0d then %0d cycles", case_name, pass1, pass1_next));
    if (pass2 != pass2_first)
      fail($sformatf("tile %s: pass 2 row interval not steady: %0d then %0d cycles", case_name, pass2_first, pass2));
    if (figure)
      $display("FIGURE row_cycles %0d", pass1 + pass2);
  endtask

  // half_ and two lowercase hex digits, which give the case's token mask
  function automatic int half_load_mask(input string name);
    int mask;
    int digit;
    if (name.len() != 7 || name.substr(0, 4) != "half_")
      return -1;
    mask = 0;
    for (int index = 5; index < 7; index++) begin
      digit = int'(name[index]);
      if (digit >= "0" && digit <= "9")
        mask = 16 * mask + digit - "0";
      else if (digit >= "a" && digit <= "f")
        mask = 16 * mask + digit - "a" + 10;
      else
        return -1;
    end
    return mask;
  endfunction

  // workload and the half-load tiles: one clean full-speed tile
  task automatic test_full_speed(input string name, input bit figure, input int half_mask = -1);
    load_case(name);
    if (half_mask >= 0 && token_mask != half_mask) begin
      fail($sformatf("case %s: mask 0x%02h in config.hex, but the test name gives 0x%02h", name, token_mask[7:0],
                     half_mask[7:0]));
      end_run();
    end
    if (half_mask >= 0 && $countones(token_mask) != 4) begin
      fail($sformatf("case %s: mask 0x%02h has %0d bits set, not 4", name, token_mask[7:0], $countones(token_mask)));
      end_run();
    end
    if (hidden_size != 1024 || vocab_count < 3) begin
      fail($sformatf("case %s: H %0d and V %0d, the row time needs H 1024 and V of 3 or more", name, hidden_size,
                     vocab_count));
      end_run();
    end
    clean_streams();
    configure();
    arm_tile();
    start_tile();
    finish_tile();
    report_row_time(figure);
  endtask

  // odd V, framing errors, buffer rewrite, special values, pass 2 rows of
  // their own, and products and sums at the range boundaries
  task automatic test_small();
    run_case("small_odd");

    load_case("small_odd");
    clean_streams();
    weight_bad_last = 2 * words + 3;
    configure();
    arm_tile();
    start_tile();
    finish_tile(1);

    clean_streams();
    weight_bad_last = (vocab_count + 1) * words + words - 1;
    arm_tile();
    start_tile();
    finish_tile(1);

    clean_streams();
    hidden_bad_last = 2 + 8 * words - 1;
    arm_tile();
    start_tile();
    finish_tile(1);

    run_case("rewrite");
    run_case("rewrite");
    run_case("special");
    run_case("twopass");
    run_case("twopass_zero");
    run_case("boundary");
  endtask

  task automatic test_random();
    for (int index = 0; index < 6; index++)
      run_case($sformatf("random%0d", index), 1, 50);
  endtask

  // Every target is replaced by the ignore index, so every token is
  // inactive and every loss word and gradient beat must be zero.
  task automatic load_all_ignored(input string name, input logic [31:0] pattern);
    load_case(name);
    case_name = $sformatf("%s with every target 0x%08h ignored", name, pattern);
    ignore_index = pattern;
    hidden_beats[0] = {4{pattern}};
    hidden_beats[1] = {4{pattern}};
    for (int token = 0; token < 8; token++) begin
      targets[token] = pattern;
      active[token] = 0;
      loss_words[token] = '0;
    end
    for (int index = 0; index < vocab_count * words + 8 * words; index++)
      grad_beats[index] = '0;
  endtask

  task automatic test_masks();
    string names [5];
    logic [31:0] patterns [2];
    names = '{"mask_ff", "mask_0f", "mask_f0", "mask_fe", "mask_00"};
    patterns = '{32'h5A3C_0F96, 32'hA5C3_F069};
    clean_streams();
    foreach (names[index]) begin
      load_case(names[index]);
      arm_tile();
      configure_and_start();
      expect_configuration();
      finish_tile();
    end

    foreach (patterns[index]) begin
      load_all_ignored("mask_ff", patterns[index]);
      arm_tile();
      configure_and_start();
      finish_tile();
    end

    // targets one bit away from the ignore index or from a row
    load_case("ignore_bits");
    for (int set = -1; set < retarget_count; set++) begin
      if (set >= 0)
        retarget(set);
      arm_tile();
      configure_and_start();
      finish_tile();
    end
  endtask

  task automatic test_starve();
    // starved at row starts and mid-row
    load_case("rewrite");
    clean_streams();
    weight_row_gap_permille = 600;
    weight_row_gap_max = 400;
    weight_gap_permille = 150;
    weight_gap_max = 40;
    hidden_gap_permille = 100;
    hidden_gap_max = 5;
    weight_row_gap[1] = 700;
    weight_row_gap[2] = 0;
    weight_row_gap[vocab_count + 1] = 1500;
    weight_row_gap[vocab_count + 2] = 0;
    extra_cycles = 2 * vocab_count * (400 + words * 40) + 2200;
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, 50);

    // pass 2 rows wait for the losses and for the dWeight row before
    foreach (weight_row_gap[i])
      weight_row_gap[i] = -1;
    load_case("small_odd");
    weight_row_gap_permille = 300;
    weight_row_gap_max = 100;
    weight_gap_permille = 50;
    weight_gap_max = 10;
    weight_wait_outputs = 1;
    extra_cycles = 2 * vocab_count * (100 + words * 10) + 5000;
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, 50);

    load_case("random0");
    clean_streams();
    weight_wait_outputs = 1;
    grad_ready_mode = 1;
    grad_low_permille = 200;
    loss_ready_mode = 1;
    loss_low_permille = 500;
    timeout_factor = 6;
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, 50);
  endtask

  task automatic test_backpressure();
    int pass2_row;
    load_case("rewrite");
    clean_streams();
    grad_ready_mode = 2;
    grad_low_min = 100;
    grad_low_max = 600;
    grad_high_min = 20;
    grad_high_max = 300;
    loss_ready_mode = 2;
    loss_low_min = 100;
    loss_low_max = 500;
    loss_high_min = 1;
    loss_high_max = 40;
    timeout_factor = 12;
    configure();
    arm_tile();

    // losses held until long after the first is offered
    loss_hold = 1;
    start_tile();
    `WAIT_CORE(loss_valid, tile_budget(), "the first loss word")
    core_cycles(800);
    loss_hold = 0;

    // gradient held over the whole of pass 2 row 1
    pass2_row = 8 * 64 + 16 * words;
    `WAIT_CORE(grad_taken >= words, tile_budget(), "dWeight row 0")
    grad_hold = 1;
    core_cycles(3 * pass2_row);
    grad_hold = 0;
    finish_tile(0, 50);

    load_case("random0");
    clean_streams();
    grad_ready_mode = 2;
    grad_low_min = 50;
    grad_low_max = 400;
    grad_high_min = 10;
    grad_high_max = 200;
    loss_ready_mode = 2;
    loss_low_min = 100;
    loss_low_max = 300;
    loss_high_min = 1;
    loss_high_max = 10;
    timeout_factor = 12;
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, 50);
  endtask

  // ABORTED within 10 fabric cycles of the reset's assertion, BUSY clear,
  // configuration kept
  task automatic expect_aborted(input realtime fall_time);
    logic [31:0] status;
    while ($realtime < fall_time + 8 * fabric_period)
      @(posedge fabric_clk);
    ahb_read(ADDR_STATUS, status);
    if (status !== STATUS_ABORTED)
      fail($sformatf("STATUS 0x%0h 10 fabric cycles after a core reset, expected ABORTED alone (0x%0h)", status,
                     STATUS_ABORTED));
    expect_configuration();
  endtask

  // The reset is sampled low at the given number of edges. The sources offer
  // the next tile's first beats from the fifth edge, once the ports have
  // closed.
  task automatic core_reset_abort(input int edges, output realtime fall_time);
    hidden_steady = 0;
    weight_steady = 0;
    core_reset_fall();
    fall_time = $realtime;
    fork
      begin
        core_cycles(edges - 1);
        core_reset_rise();
      end
      begin
        core_cycles(5);
        drop_tile();
        arm_sources();
      end
    join
  endtask

  task automatic test_core_reset();
    realtime fall_time;
    load_case("rewrite");
    clean_streams();
    configure();

    // in pass 2 with the outputs backed up and weights on offer
    arm_tile();
    start_tile();
    `WAIT_CORE(grad_taken >= 2, tile_budget(), "dWeight row 0")
    grad_hold = 1;
    `WAIT_CORE(weight_tvalid && grad_tvalid, 5000, "backed-up outputs with weights on offer")
    core_cycles(40);
    core_reset_abort($urandom_range(10, 5), fall_time);
    expect_aborted(fall_time);
    arm_sinks();
    start_tile();
    finish_tile();

    // START while the core is still in reset
    arm_tile();
    start_tile();
    `WAIT_CORE(weight_taken >= 2 * words + 5, tile_budget(), "pass 1 row 2")
    hidden_steady = 0;
    weight_steady = 0;
    core_reset_fall();
    fall_time = $realtime;
    core_cycles(5);
    drop_tile();
    arm_sources();
    expect_aborted(fall_time);
    arm_sinks();
    start_tile();
    if (core_rst_n)
      fail("core reset ended before START was written");
    core_cycles(20);
    core_reset_rise();
    finish_tile(0, 40);

    // START in the first fabric cycle after the reset, during the hidden stream
    arm_tile();
    start_tile();
    `WAIT_CORE(hidden_taken >= 20, tile_budget(), "hidden beat 20")
    hidden_steady = 0;
    weight_steady = 0;
    core_reset_fall();
    fall_time = $realtime;
    core_cycles(5);
    drop_tile();
    arm_tile();
    expect_aborted(fall_time);
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 1;
    start_tile(1);
    finish_tile(0, 40);

    // scan mode bypasses the reset synchronizer
    arm_tile();
    start_tile();
    `WAIT_CORE(hidden_taken >= 20, tile_budget(), "hidden beat 20")
    @(negedge core_clk);
    scan_mode = 1;
    core_reset_abort(5, fall_time);
    expect_aborted(fall_time);
    @(negedge core_clk);
    scan_mode = 0;
    arm_sinks();
    start_tile();
    finish_tile();
  endtask

  // fabric reset with hreadyout held high throughout
  task automatic fabric_reset_pulse(output longint fall_cycle);
    int edges;
    edges = $urandom_range(8, 5);
    hidden_steady = 0;
    weight_steady = 0;
    fabric_reset_fall();
    fall_cycle = core_cycle;
    repeat (edges) begin
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("fabric reset with no transfer: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end
    fabric_reset_rise();
  endtask

  // After the abort has reached the core, the inputs take nothing and the
  // outputs give only a beat that was already on offer.
  task automatic settle_fabric_abort(input longint fall_cycle);
    `WAIT_CORE(core_cycle >= fall_cycle + 30, 100, "the abort")
    @(negedge core_clk);
    start_issued = 0;
    grad_total = grad_taken + int'(grad_tvalid);
    loss_total = loss_taken + int'(loss_valid);
  endtask

  task automatic test_fabric_reset();
    longint fall_cycle;
    load_case("rewrite");
    clean_streams();

    // in pass 1 with both input streams running
    configure();
    arm_tile();
    start_tile();
    `WAIT_CORE(hidden_taken == hidden_total && weight_taken >= words + 3, tile_budget(), "pass 1 row 1")
    fabric_reset_pulse(fall_cycle);
    settle_fabric_abort(fall_cycle);
    expect_reset_registers();
    core_cycles(100);
    if (grad_taken != grad_total || loss_taken != loss_total)
      fail("an output beat on offer at the fabric reset was not delivered");

    // a new tile, aborted in pass 2 with a gradient beat on offer
    configure();
    arm_tile();
    start_tile();
    `WAIT_CORE(grad_taken >= words + 2, tile_budget(), "dWeight row 1")
    grad_hold = 1;
    `WAIT_CORE(grad_tvalid, 5000, "a gradient beat on offer")
    core_cycles(40);
    fabric_reset_pulse(fall_cycle);
    settle_fabric_abort(fall_cycle);
    if (grad_total != grad_taken + 1)
      fail("the gradient beat on offer was withdrawn by the fabric reset");
    expect_reset_registers();
    core_cycles(100);

    // a new START while the old beat is still on offer; the old tile must
    // not end the new one
    configure();
    arm_sources();
    start_tile();
    core_cycles(200);
    grad_hold = 0;
    `WAIT_CORE(grad_taken == grad_total, 1000, "the gradient beat on offer")
    arm_sinks();
    finish_tile(0, 20);

    // a fabric reset right after START
    for (int delay = 0; delay < 4; delay++) begin
      configure();
      arm_tile();
      start_issued = 1;
      ahb_write(ADDR_CTRL, 32'h1);
      fabric_cycles(delay);
      #(phase(fabric_period));
      fabric_rst_n = 0;
      hidden_steady = 0;
      weight_steady = 0;
      fall_cycle = core_cycle;
      fabric_cycles($urandom_range(8, 5));
      fabric_reset_rise();
      settle_fabric_abort(fall_cycle);
      expect_reset_registers();
      core_cycles(200);
    end
    configure();
    arm_tile();
    start_tile();
    finish_tile(0, 20);

    ahb_in_fabric_reset();

    // scan mode bypasses the reset synchronizer
    @(negedge fabric_clk);
    scan_mode = 1;
    ahb_write(ADDR_TOKEN_MASK, 32'h33);
    fabric_reset_fall();
    fabric_cycles(4);
    fabric_reset_rise();
    fabric_cycles(4);
    ahb_expect(ADDR_TOKEN_MASK, 32'hFF);
    @(negedge fabric_clk);
    scan_mode = 0;
  endtask

  // An address phase taken in reset, at the end of another slave's data
  // phase, is held and then performed, and so is one in the first cycle after
  // fabric_rst_n rises.
  task automatic ahb_in_fabric_reset();
    int cycles;
    fabric_reset_fall();
    repeat (5) begin
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("fabric reset with no transfer: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end
    #(DRIVE_DELAY);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = ADDR_HIDDEN_SIZE;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd256;
    repeat (4) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB write taken in fabric reset: hreadyout %b, hresp %b, expected the data phase held",
                       ahb_hreadyout, ahb_hresp));
    end
    fabric_reset_rise();
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
      if (ahb_hresp)
        fail("AHB write taken in fabric reset: ERROR response, expected the write performed");
    end while (!ahb_hreadyout && cycles < 12);
    if (!ahb_hreadyout)
      fail("AHB write taken in fabric reset: data phase still held 12 cycles after the reset");
    ahb_expect(ADDR_HIDDEN_SIZE, 32'd256);

    fabric_reset_fall();
    repeat ($urandom_range(8, 5)) begin
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("fabric reset with no transfer: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = ADDR_TOKEN_MASK;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    if (!ahb_hready)
      fail("AHB write in the first cycle after fabric reset: address phase not taken");
    #(DRIVE_DELAY);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h5A;
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
      if (ahb_hresp)
        fail("AHB write in the first cycle after fabric reset: ERROR response");
    end while (!ahb_hreadyout && cycles < 12);
    if (!ahb_hreadyout)
      fail("AHB write in the first cycle after fabric reset: no response after 12 cycles");
    ahb_expect(ADDR_TOKEN_MASK, 32'h5A);
    ahb_expect(ADDR_HIDDEN_SIZE, 32'd1024);
  endtask

  task automatic test_ahb();
    logic [7:0] config_addr [5];
    logic [31:0] other_value [5];
    logic [31:0] configured [5];

    // reset values
    ahb_clear();
    ahb_add_read(ADDR_CTRL, 32'h0);
    ahb_add_read(ADDR_STATUS, 32'h0);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd1024);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd1);
    ahb_add_read(ADDR_TOKEN_MASK, 32'hFF);
    ahb_add_read(ADDR_IGNORE_INDEX, 32'hFFFF_FFFF);
    ahb_add_read(ADDR_LOSS_SCALE, 32'h3F80_0000);
    ahb_add_read(ADDR_INFO, LANES);
    ahb_run();

    // writes, each read back in the very next transfer
    ahb_clear();
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd64);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd64);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd576);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd576);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'd1_048_575);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd1_048_575);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'd7);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd7);
    ahb_add_write(ADDR_TOKEN_MASK, 32'hFFFF_FF5A);
    ahb_add_read(ADDR_TOKEN_MASK, 32'h5A);
    ahb_add_write(ADDR_IGNORE_INDEX, 32'h1234_5678);
    ahb_add_read(ADDR_IGNORE_INDEX, 32'h1234_5678);
    ahb_add_write(ADDR_LOSS_SCALE, 32'hC049_0FDB);
    ahb_add_read(ADDR_LOSS_SCALE, 32'hC049_0FDB);
    ahb_add_write(ADDR_CTRL, 32'h0);
    ahb_add_read(ADDR_STATUS, 32'h0);
    ahb_add_write(ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_add_read(ADDR_STATUS, 32'h0);
    ahb_add(1, 2'b11, 1, ADDR_HIDDEN_SIZE, 3'd2, 32'd128, 0, 0, '0);
    ahb_add(1, 2'b11, 0, ADDR_HIDDEN_SIZE, 3'd2, '0, 0, 1, 32'd128);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd576);
    ahb_run();

    // ERROR responses change nothing
    ahb_clear();
    ahb_add_read(8'h20, '0, 0, 1);
    ahb_add_write(8'h20, 32'h1, 1);
    ahb_add_read(8'hFC, '0, 0, 1);
    ahb_add_write(8'h80, 32'h1, 1);
    ahb_add(1, 2'b10, 1, ADDR_HIDDEN_SIZE, 3'd0, 32'd128, 1, 0, '0);
    ahb_add(1, 2'b10, 1, ADDR_HIDDEN_SIZE, 3'd1, 32'd128, 1, 0, '0);
    ahb_add(1, 2'b10, 1, ADDR_HIDDEN_SIZE, 3'd3, 32'd128, 1, 0, '0);
    ahb_add(1, 2'b10, 0, ADDR_HIDDEN_SIZE, 3'd0, '0, 1, 0, '0);
    ahb_add(1, 2'b10, 0, ADDR_STATUS, 3'd1, '0, 1, 0, '0);
    ahb_add_write(8'h09, 32'd128, 1);
    ahb_add_write(8'h0A, 32'd128, 1);
    ahb_add_write(8'h0B, 32'd128, 1);
    ahb_add_read(8'h0D, '0, 0, 1);
    ahb_add_read(8'h02, '0, 0, 1);
    ahb_add_write(ADDR_STATUS, 32'hF, 1);
    ahb_add_write(ADDR_INFO, 32'h0, 1);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd576);
    ahb_add_read(ADDR_STATUS, 32'h0);
    ahb_add_read(ADDR_INFO, LANES);
    ahb_run();

    ahb_clear();
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd0, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd32, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd100, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd1025, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd1088, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd2048, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'h8000_0040, 1);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'h0001_0400, 1);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd576);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'd0, 1);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'd1_048_576, 1);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'hFFFF_FFFF, 1);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'h8000_0001, 1);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd7);
    ahb_add_write(ADDR_HIDDEN_SIZE, 32'd1024);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd1024);
    ahb_add_write(ADDR_VOCAB_COUNT, 32'd1);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd1);
    ahb_run();

    // IDLE and BUSY transfers, and hsel low, do nothing
    ahb_clear();
    ahb_add(1, 2'b00, 1, ADDR_HIDDEN_SIZE, 3'd2, 32'd128, 0, 0, '0);
    ahb_add(1, 2'b01, 1, ADDR_HIDDEN_SIZE, 3'd2, 32'd128, 0, 0, '0);
    ahb_add(0, 2'b10, 1, ADDR_HIDDEN_SIZE, 3'd2, 32'd128, 0, 0, '0);
    ahb_add(0, 2'b11, 1, ADDR_VOCAB_COUNT, 3'd2, 32'd9, 0, 0, '0);
    ahb_add(1, 2'b00, 1, ADDR_CTRL, 3'd2, 32'h1, 0, 0, '0);
    ahb_add(1, 2'b01, 1, ADDR_CTRL, 3'd2, 32'h1, 0, 0, '0);
    ahb_add(0, 2'b10, 1, ADDR_CTRL, 3'd2, 32'h1, 0, 0, '0);
    ahb_add(1, 2'b00, 0, 8'h20, 3'd0, '0, 0, 0, '0);
    ahb_add(0, 2'b10, 1, 8'h21, 3'd0, 32'h1, 0, 0, '0);
    ahb_add(1, 2'b01, 1, ADDR_STATUS, 3'd2, 32'h1, 0, 0, '0);
    ahb_add_read(ADDR_HIDDEN_SIZE, 32'd1024);
    ahb_add_read(ADDR_VOCAB_COUNT, 32'd1);
    ahb_add_read(ADDR_STATUS, 32'h0);
    ahb_run();

    // address phases wait while another slave holds hready low
    fork
      begin
        ahb_clear();
        ahb_add_write(ADDR_TOKEN_MASK, 32'h3C);
        ahb_add_read(ADDR_TOKEN_MASK, 32'h3C);
        ahb_run();
      end
      begin
        other_hready = 0;
        repeat (6) begin
          @(posedge fabric_clk);
          if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("AHB write taken while hready was low: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
        end
        #(DRIVE_DELAY);
        other_hready = 1;
      end
    join
    core_cycles(50);

    // configuration writes during a tile: in the transfer after START, and
    // later; a second START is ignored
    load_case("small_odd");
    clean_streams();
    config_addr = '{ADDR_HIDDEN_SIZE, ADDR_VOCAB_COUNT, ADDR_TOKEN_MASK, ADDR_IGNORE_INDEX, ADDR_LOSS_SCALE};
    other_value = '{32'd128, 32'd5, 32'h0F, 32'h0, 32'h4000_0000};
    configured = '{hidden_size, vocab_count, token_mask, ignore_index, loss_scale};
    configure();
    foreach (config_addr[index]) begin
      arm_tile();
      start_issued = 1;
      ahb_clear();
      ahb_add_write(ADDR_CTRL, 32'h1);
      ahb_add_write(config_addr[index], other_value[index], 1);
      ahb_add_read(config_addr[index], configured[index]);
      ahb_add_read(ADDR_STATUS, STATUS_BUSY);
      ahb_run();
      if (index == 0) begin
        `WAIT_CORE(hidden_taken == hidden_total, tile_budget(), "the hidden stream")
        ahb_clear();
        foreach (config_addr[other])
          ahb_add_write(config_addr[other], other_value[other], 1);
        foreach (config_addr[other])
          ahb_add_read(config_addr[other], configured[other]);
        ahb_add_write(ADDR_CTRL, 32'h1);
        ahb_add_read(ADDR_CTRL, 32'h0);
        ahb_add_read(ADDR_STATUS, STATUS_BUSY);
        ahb_run();
      end
      finish_tile(0, 40);
    end

    // the ignored START left no second tile
    core_cycles(300);
    ahb_expect(ADDR_STATUS, STATUS_DONE);
  endtask

  task automatic test_idle();
    load_case("workload");
    clean_streams();
    configure();
    arm_tile();
    ahb_expect(ADDR_STATUS, 32'h0);
    core_cycles(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (weight_taken != 0 || hidden_taken != 0 || grad_taken != 0 || loss_taken != 0)
      fail("stream beat moved with no tile started");
    ahb_expect(ADDR_STATUS, 32'h0);
  endtask

  initial begin
    real fabric_phase;
    int drift;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    void'($urandom(seed));

    // the random runs also drift the fabric clock against the core clock
    fabric_period = 2.5 * core_period;
    drift = $urandom_range(8);
    if (test_name == "random")
      fabric_period = fabric_period * (1.0 + (drift - 4) / 1000.0);
    fabric_phase = fabric_period * $urandom_range(99) / 100.0;
    $display("test %s, seed %0d, core_clk %0.4f ns, fabric_clk %0.4f ns", test_name, seed, core_period,
             fabric_period);

    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(fabric_phase);
        forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_full_speed("workload", 1);
      "half": test_full_speed("half", 0, 'h0F);
      "small": test_small();
      "random": test_random();
      "masks": test_masks();
      "starve": test_starve();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "idle": test_idle();
      default:
        if (half_load_mask(test_name) >= 0)
          test_full_speed(test_name, 0, half_load_mask(test_name));
        else
          fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
