// Token compaction testbench of issime_fce

// LANES must equal the design's own, which INFO confirms. The sign-off
// command's mutant netlists carry no parameters, so the design is not
// overridden from here.
module issime_fce_compact_tb #(
  parameter int LANES = 8
);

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

  localparam int MAX_WORDS = 128;
  localparam int MAX_HIDDEN_BEATS = 2 + 8 * MAX_WORDS;
  localparam int MAX_WEIGHT_BEATS = 1024;
  localparam int MAX_GRAD_BEATS = MAX_WEIGHT_BEATS + 8 * MAX_WORDS;
  localparam int MAX_ROWS = 2 * MAX_WEIGHT_BEATS / 8;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 1_500_000;
  localparam logic [31:0] FILL = 32'hBAD0_5EED;

  // A task's nonblocking assignment runs as a blocking one in Verilator, so
  // the bus is driven this long after the edge that sampled it.
  localparam realtime DRIVE_DELAY = 0.1;

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real core_period = 1.0;
  real fabric_period = 2.5;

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
  logic [8:0] scan_out;

  // AHB-Lite interconnect with one slave
  // The block's response registers have no reset, so only the bus reset at
  // time zero clears the data-phase select.
  logic bus_reset_n = 0;
  logic data_phase_select = 0;

  always @(posedge fabric_clk) begin
    if (!bus_reset_n)
      data_phase_select <= 0;
    else if (ahb_hready)
      data_phase_select <= ahb_hsel;
  end

  assign ahb_hready = data_phase_select ? ahb_hreadyout : 1'b1;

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
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out
  );

  // protocol checkers
  bit checks_on = 0;
  int grad_protocol_errors;
  int loss_protocol_errors;
  int ahb_protocol_errors;

  fce_stream_checker #(
    .NAME("gradient stream"),
    .WIDTH(258)
  ) grad_checker (
    .clk(core_clk),
    .enable(checks_on),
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
    .enable(checks_on),
    .reset_n(core_rst_n),
    .valid(loss_valid),
    .ready(loss_ready),
    .payload(loss_data),
    .errors(loss_protocol_errors)
  );

  fce_ahb_checker ahb_checker (
    .clk(fabric_clk),
    .enable(checks_on),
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

  // $finish ends the run only after the current time step, so the caller
  // waits here.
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
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d core_clk cycles", test_name, core_cycle));
      end_run();
    end
  end

  // core reset window
  // The ports close at the third or fourth edge that samples core_rst_n low
  // and open three edges after it is sampled high.
  int reset_low_edges = 0;
  int reset_high_edges = 0;

  always @(posedge core_clk) begin
    bit closed;
    if (!core_rst_n) begin
      reset_low_edges = reset_high_edges > 0 ? 1 : reset_low_edges + 1;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
    end
    closed = core_rst_n ? reset_low_edges >= 4 && reset_high_edges <= 3 : reset_low_edges >= 5;
    if (checks_on && closed && (weight_tready || hidden_tready || grad_tvalid || loss_valid))
      fail($sformatf("core reset: weight_tready %b, hidden_tready %b, grad_tvalid %b, loss_valid %b in reset",
                     weight_tready, hidden_tready, grad_tvalid, loss_valid));
    if (checks_on && $isunknown({weight_tready, hidden_tready}))
      fail("unknown value on weight_tready or hidden_tready");
  end

  // case data
  logic [31:0] case_config [18];
  logic [127:0] hidden_beats [MAX_HIDDEN_BEATS + 1];
  logic [127:0] weight_beats [MAX_WEIGHT_BEATS + 1];
  logic [63:0] loss_words [8];
  logic [255:0] grad_beats [MAX_GRAD_BEATS + 1];
  string case_name = "";
  int hidden_size = 64;
  int vocab_count = 1;
  int words = 8;
  logic [31:0] token_mask = '0;
  logic [31:0] ignore_index = '0;
  logic [31:0] loss_scale = '0;
  logic [7:0] active = '0;
  bit start_issued = 0;

  // weight source
  // A row can wait for an anchor at its first beat: 1 is the last loss word
  // taken, 2 the first dWeight beat of the row before it in pass 2. It is
  // then sent weight_anchor_delay cycles after the anchor.
  int weight_total = 0;
  int weight_taken = 0;
  int weight_hold = 0;
  int weight_drawn = -1;
  bit weight_enable = 0;
  bit weight_rearm = 0;
  bit weight_steady = 0;
  int weight_gap_permille = 0;
  int weight_gap_max = 1;
  int weight_row_gap [MAX_ROWS];
  int weight_anchor [MAX_ROWS];
  int weight_anchor_delay [MAX_ROWS];
  longint weight_row_cycle [MAX_ROWS];

  function automatic int weight_gap(input int beat);
    int row;
    int gap;
    row = beat / words;
    gap = 0;
    if (beat % words == 0 && weight_anchor[row] != 0)
      return 0;
    if (beat % words == 0 && weight_row_gap[row] >= 0)
      return weight_row_gap[row];
    if ($urandom_range(999) < weight_gap_permille)
      gap = $urandom_range(weight_gap_max, 1);
    return gap;
  endfunction

  function automatic bit weight_may_send(input int beat);
    int row;
    int previous;
    if (beat % words != 0)
      return 1;
    row = beat / words;
    if (weight_anchor[row] == 1)
      return loss_taken == 8 && core_cycle >= loss_done_cycle + weight_anchor_delay[row];
    if (weight_anchor[row] == 2) begin
      previous = row - vocab_count - 1;
      return previous >= 0 && grad_taken > previous * words
             && core_cycle >= grad_row_cycle[previous] + weight_anchor_delay[row];
    end
    return 1;
  endfunction

  always @(posedge core_clk) begin
    bit offer;
    offer = weight_tvalid;
    if (checks_on && core_rst_n && !weight_rearm) begin
      if (weight_tready && !(start_issued && weight_taken < weight_total))
        fail($sformatf("weight_tready high between tiles (%0d of %0d beats taken)", weight_taken, weight_total));
      if (weight_steady && !weight_tready && weight_taken % words != 0 && weight_taken < weight_total)
        fail($sformatf("weight_tready fell in row %0d after %0d of its %0d beats", weight_taken / words,
                       weight_taken % words, words));
    end

    if (checks_on && weight_tvalid && weight_tready) begin
      if (weight_taken % words == 0)
        weight_row_cycle[weight_taken / words] = core_cycle;
      weight_taken++;
      offer = 0;
    end

    if (weight_rearm) begin
      weight_rearm = 0;
      weight_taken = 0;
      weight_drawn = -1;
      offer = 0;
    end

    if (!offer && weight_enable && weight_taken < weight_total && weight_may_send(weight_taken)) begin
      if (weight_drawn != weight_taken) begin
        weight_drawn = weight_taken;
        weight_hold = weight_gap(weight_taken);
      end
      if (weight_hold > 0) begin
        weight_hold--;
      end else begin
        weight_tdata <= weight_beats[weight_taken % (vocab_count * words)];
        weight_tlast <= weight_taken % words == words - 1;
        offer = 1;
      end
    end
    weight_tvalid <= offer;
  end

  // hidden source
  localparam int NEAR_BEATS = 6;

  int hidden_total = 0;
  int hidden_taken = 0;
  int hidden_hold = 0;
  int hidden_drawn = -1;
  bit hidden_enable = 0;
  bit hidden_rearm = 0;
  bit hidden_steady = 0;
  bit hidden_ready_seen = 0;
  int hidden_gap_permille = 0;
  int hidden_gap_max = 1;
  int hidden_near_permille = 0;
  int hidden_near_max = 1;
  int hidden_fixed_gap [NEAR_BEATS];

  function automatic int hidden_gap(input int beat);
    int gap;
    gap = 0;
    if (beat < NEAR_BEATS && hidden_fixed_gap[beat] >= 0)
      return hidden_fixed_gap[beat];
    if (beat < NEAR_BEATS && $urandom_range(999) < hidden_near_permille)
      gap += $urandom_range(hidden_near_max, 1);
    if ($urandom_range(999) < hidden_gap_permille)
      gap += $urandom_range(hidden_gap_max, 1);
    return gap;
  endfunction

  always @(posedge core_clk) begin
    bit offer;
    offer = hidden_tvalid;
    if (checks_on && core_rst_n && !hidden_rearm) begin
      if (hidden_tready && !(start_issued && hidden_taken < hidden_total))
        fail($sformatf("hidden_tready high between tiles (%0d of %0d beats taken)", hidden_taken, hidden_total));
      if (hidden_steady && hidden_ready_seen && !hidden_tready && hidden_taken < hidden_total)
        fail($sformatf("hidden_tready fell after %0d of %0d beats", hidden_taken, hidden_total));
      if (hidden_tready)
        hidden_ready_seen = 1;
    end

    if (checks_on && hidden_tvalid && hidden_tready) begin
      hidden_taken++;
      offer = 0;
    end

    if (hidden_rearm) begin
      hidden_rearm = 0;
      hidden_taken = 0;
      hidden_drawn = -1;
      hidden_ready_seen = 0;
      offer = 0;
    end

    if (!offer && hidden_enable && hidden_taken < hidden_total) begin
      if (hidden_drawn != hidden_taken) begin
        hidden_drawn = hidden_taken;
        hidden_hold = hidden_gap(hidden_taken);
      end
      if (hidden_hold > 0) begin
        hidden_hold--;
      end else begin
        hidden_tdata <= hidden_beats[hidden_taken];
        hidden_tlast <= hidden_taken == hidden_total - 1;
        offer = 1;
      end
    end
    hidden_tvalid <= offer;
  end

  // gradient sink
  int grad_total = 0;
  int grad_taken = 0;
  bit grad_enable = 0;
  bit grad_rearm = 0;
  bit grad_hold = 0;
  int grad_low_permille = 0;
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
    index = grad_taken;
    if (!grad_enable || index >= grad_total) begin
      fail($sformatf("gradient beat not expected (%0d of %0d taken): %h", index, grad_total, grad_tdata));
      return;
    end
    dhidden = index >= vocab_count * words;
    if (grad_tdata !== grad_beats[index])
      fail($sformatf("tile %s, gradient beat %0d (%s): expected %h, got %h", case_name, index, grad_place(index),
                     grad_beats[index], grad_tdata));
    if (dhidden && !active[(index - vocab_count * words) / words] && grad_tdata !== '0)
      fail($sformatf("tile %s, gradient beat %0d (%s) of an inactive token is not zero", case_name, index,
                     grad_place(index)));
    if (grad_tuser !== dhidden || grad_tlast !== (index % words == words - 1))
      fail($sformatf("tile %s, gradient beat %0d (%s): tuser %b and tlast %b", case_name, index, grad_place(index),
                     grad_tuser, grad_tlast));
    if (!dhidden && index % words == 0)
      grad_row_cycle[index / words] = core_cycle;
    grad_taken++;
  endfunction

  always @(posedge core_clk) begin
    if (grad_rearm) begin
      grad_rearm = 0;
      grad_taken = 0;
    end
    if (checks_on && grad_tvalid && grad_tready)
      take_grad();
    grad_tready <= $urandom_range(999) >= grad_low_permille && !grad_hold;
  end

  // loss sink
  int loss_total = 0;
  int loss_taken = 0;
  bit loss_enable = 0;
  bit loss_rearm = 0;
  int loss_low_permille = 0;
  bit loss_hold = 0;
  longint loss_done_cycle = 0;

  function automatic void take_loss();
    int index;
    index = loss_taken;
    if (!loss_enable || index >= loss_total) begin
      fail($sformatf("loss word not expected (%0d of %0d taken): %h", index, loss_total, loss_data));
      return;
    end
    if (loss_data !== loss_words[index])
      fail($sformatf("tile %s, loss word %0d: expected %h, got %h", case_name, index, loss_words[index], loss_data));
    loss_taken++;
    if (loss_taken == 8)
      loss_done_cycle = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    if (loss_rearm) begin
      loss_rearm = 0;
      loss_taken = 0;
    end
    if (checks_on && loss_valid && loss_ready)
      take_loss();
    loss_ready <= $urandom_range(999) >= loss_low_permille && !loss_hold;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(posedge fabric_clk);
    while (!ahb_hready)
      @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    waits = 0;
    @(posedge fabric_clk);
    while (!ahb_hready) begin
      waits++;
      if (waits > 20) begin
        fail($sformatf("AHB %s 0x%02h: no response after 20 cycles", write ? "write" : "read", addr));
        end_run();
      end
      @(posedge fabric_clk);
    end
    if (ahb_hresp || waits != 1)
      fail($sformatf("AHB %s 0x%02h: hresp %b after %0d wait states, expected OKAY after one",
                     write ? "write" : "read", addr, ahb_hresp, waits));
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1, addr, data, ignored);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, '0, data);
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("AHB read 0x%02h: expected 0x%08h, got 0x%08h", addr, expected, data));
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

  task automatic initial_reset();
    fabric_cycles(2);
    #(DRIVE_DELAY);
    bus_reset_n = 1;
    fabric_cycles(8);
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 1;
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 1;
    fabric_cycles(10);
    checks_on = 1;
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

  // operands.txt names the case folder that holds hidden.hex and weight.hex
  task automatic operand_folder(input string folder, output string source);
    int fd;
    string shared;
    source = folder;
    fd = $fopen({folder, "operands.txt"}, "r");
    if (fd == 0)
      return;
    shared = "";
    if ($fscanf(fd, "%s", shared) != 1 || shared == "") begin
      fail($sformatf("case %s: operands.txt names no case folder", case_name));
      end_run();
    end
    $fclose(fd);
    source = {"tests/cases/", shared, "/"};
  endtask

  task automatic load_case(input string name);
    string folder;
    string source;
    int weight_part;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_config[i])
      case_config[i] = FILL;
    foreach (hidden_beats[i])
      hidden_beats[i] = {4{FILL}};
    foreach (weight_beats[i])
      weight_beats[i] = {4{FILL}};
    foreach (loss_words[i])
      loss_words[i] = {2{FILL}};
    foreach (grad_beats[i])
      grad_beats[i] = {8{FILL}};

    if (!file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s: config.hex not found", name));
      end_run();
    end
    operand_folder(folder, source);
    if (!file_exists({source, "hidden.hex"}) || !file_exists({source, "weight.hex"})
        || !file_exists({folder, "loss.hex"}) || !file_exists({folder, "grad.hex"})) begin
      fail($sformatf("case %s: a stream or result file is missing", name));
      end_run();
    end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({source, "hidden.hex"}, hidden_beats);
    $readmemh({source, "weight.hex"}, weight_beats);
    $readmemh({folder, "loss.hex"}, loss_words);
    $readmemh({folder, "grad.hex"}, grad_beats);

    hidden_size = case_config[0];
    vocab_count = case_config[1];
    token_mask = case_config[2];
    ignore_index = case_config[3];
    loss_scale = case_config[4];
    words = hidden_size / 8;
    weight_part = vocab_count * words;

    // Pass 2 rows and further target sets are not used here.
    if ($isunknown(case_config[15]) || case_config[16] !== FILL || hidden_size < 64 || hidden_size > 1024
        || hidden_size % 64 != 0 || vocab_count < 1 || weight_part > MAX_WEIGHT_BEATS || token_mask > 255
        || case_config[13] != 2 + 8 * words || case_config[14] != weight_part
        || case_config[15] != weight_part + 8 * words) begin
      fail($sformatf("case %s: config.hex is inconsistent or holds lines this testbench does not take", name));
      end_run();
    end
    if (hidden_beats[2 + 8 * words - 1] === {4{FILL}} || hidden_beats[2 + 8 * words] !== {4{FILL}}
        || weight_beats[weight_part - 1] === {4{FILL}} || weight_beats[weight_part] !== {4{FILL}}
        || loss_words[7] === {2{FILL}}
        || grad_beats[weight_part + 8 * words - 1] === {8{FILL}} || grad_beats[weight_part + 8 * words] !== {8{FILL}})
    begin
      fail($sformatf("case %s: a file does not hold the beats that config.hex gives", name));
      end_run();
    end

    for (int token = 0; token < 8; token++)
      active[token] = token_mask[token] && case_config[5 + token] != ignore_index;
    $display("%0.3f ns: case %s: H %0d, V %0d, mask 0x%02h, ignore index 0x%08h, active tokens 0x%02h", $realtime,
             name, hidden_size, vocab_count, token_mask, ignore_index, active);
  endtask

  // stream profiles
  task automatic clean_streams();
    weight_gap_permille = 0;
    foreach (weight_row_gap[i])
      weight_row_gap[i] = -1;
    foreach (weight_anchor[i])
      weight_anchor[i] = 0;
    foreach (weight_anchor_delay[i])
      weight_anchor_delay[i] = 0;
    hidden_gap_permille = 0;
    hidden_near_permille = 0;
    foreach (hidden_fixed_gap[i])
      hidden_fixed_gap[i] = -1;
    grad_low_permille = 0;
    loss_low_permille = 0;
    grad_hold = 0;
    loss_hold = 0;
  endtask

  // tiles
  task automatic arm_tile();
    foreach (weight_row_cycle[i])
      weight_row_cycle[i] = -1;
    foreach (grad_row_cycle[i])
      grad_row_cycle[i] = -1;
    weight_total = 2 * vocab_count * words;
    hidden_total = 2 + 8 * words;
    grad_total = vocab_count * words + 8 * words;
    loss_total = 8;
    start_issued = 0;
    weight_enable = 1;
    hidden_enable = 1;
    weight_steady = 1;
    hidden_steady = 1;
    grad_enable = 1;
    loss_enable = 1;
    weight_rearm = 1;
    hidden_rearm = 1;
    grad_rearm = 1;
    loss_rearm = 1;
    core_cycles(2);
  endtask

  // the sources are flushed and no output beat is expected
  task automatic drop_tile();
    start_issued = 0;
    weight_steady = 0;
    hidden_steady = 0;
    weight_enable = 0;
    hidden_enable = 0;
    weight_rearm = 1;
    hidden_rearm = 1;
    grad_enable = 0;
    loss_enable = 0;
    grad_hold = 0;
    loss_hold = 0;
  endtask

  task automatic configure();
    ahb_write(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_write(ADDR_VOCAB_COUNT, vocab_count);
    ahb_write(ADDR_TOKEN_MASK, token_mask);
    ahb_write(ADDR_IGNORE_INDEX, ignore_index);
    ahb_write(ADDR_LOSS_SCALE, loss_scale);
    expect_configuration();
  endtask

  task automatic expect_configuration();
    ahb_expect(ADDR_HIDDEN_SIZE, hidden_size);
    ahb_expect(ADDR_VOCAB_COUNT, vocab_count);
    ahb_expect(ADDR_TOKEN_MASK, token_mask);
    ahb_expect(ADDR_IGNORE_INDEX, ignore_index);
    ahb_expect(ADDR_LOSS_SCALE, loss_scale);
  endtask

  task automatic start_tile();
    start_issued = 1;
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_STATUS, STATUS_BUSY);
  endtask

  function automatic longint tile_budget();
    longint slot;
    slot = words > 64 ? words : 64;
    return 4 * (2 + 16 * words + vocab_count * (16 * slot + 128 * words / LANES) + 3000);
  endfunction

  task automatic finish_tile();
    longint limit;
    logic [31:0] status;
    int reads;
    limit = core_cycle + tile_budget();
    while (grad_taken < grad_total || loss_taken < loss_total) begin
      if (core_cycle > limit) begin
        fail($sformatf("tile %s not complete after %0d cycles: weight %0d/%0d, hidden %0d/%0d, gradient %0d/%0d, loss %0d/%0d",
                       case_name, tile_budget(), weight_taken, weight_total, hidden_taken, hidden_total, grad_taken,
                       grad_total, loss_taken, loss_total));
        end_run();
      end
      @(posedge core_clk);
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
    if (status !== STATUS_DONE)
      fail($sformatf("tile %s: STATUS 0x%0h after the last beat, expected DONE alone", case_name, status));
    start_issued = 0;
    $display("%0.3f ns: tile %s complete", $realtime, case_name);
  endtask

  task automatic run_tile(input string name);
    load_case(name);
    configure();
    arm_tile();
    start_tile();
    finish_tile();
  endtask

  // row time at the ports
  // Delivered rows 2, 3 and 4 each wait for a buffer that frees at the end
  // of a pass 1 row, and dWeight rows start one pass 2 row apart. The full
  // load tile of the same H gives the reference.
  int reference_size = 0;
  longint reference_pass1 = 0;
  longint reference_pass2 = 0;

  task automatic check_row_time(input bit reference);
    longint pass1 [2];
    longint pass2 [2];
    longint slot;
    longint formula;
    if (vocab_count < 3 || weight_row_cycle[4] < 0 || grad_row_cycle[2] < 0) begin
      fail($sformatf("tile %s: no row time, it needs V of 3 or more", case_name));
      return;
    end
    pass1[0] = weight_row_cycle[3] - weight_row_cycle[2];
    pass1[1] = weight_row_cycle[4] - weight_row_cycle[3];
    pass2[0] = grad_row_cycle[1] - grad_row_cycle[0];
    pass2[1] = grad_row_cycle[2] - grad_row_cycle[1];
    $display("%0.3f ns: tile %s: pass 1 rows %0d and %0d cycles apart, pass 2 rows %0d and %0d", $realtime,
             case_name, pass1[0], pass1[1], pass2[0], pass2[1]);
    if (pass1[0] != pass1[1] || pass2[0] != pass2[1])
      fail($sformatf("tile %s: row time not steady", case_name));

    slot = words > 64 ? words : 64;
    formula = 16 * slot + 128 * words / LANES;
    if (reference) begin
      reference_size = hidden_size;
      reference_pass1 = pass1[0];
      reference_pass2 = pass2[0];
      // Below H = 512 the dHidden phase may wait for a gradient, so only the
      // wider tiles must meet the formula exactly.
      if (hidden_size >= 512 && pass1[0] + pass2[0] != formula)
        fail($sformatf("tile %s: row time %0d cycles, expected %0d", case_name, pass1[0] + pass2[0], formula));
    end else if (reference_size != hidden_size) begin
      fail($sformatf("tile %s: no full load row time at H %0d to compare with", case_name, hidden_size));
    end else if (pass1[0] != reference_pass1 || pass2[0] != reference_pass2) begin
      fail($sformatf("tile %s: rows %0d and %0d cycles apart in pass 1 and 2, full load %0d and %0d", case_name,
                     pass1[0], pass2[0], reference_pass1, reference_pass2));
    end
  endtask

  task automatic run_timed(input string name, input bit reference = 0);
    clean_streams();
    run_tile(name);
    check_row_time(reference);
  endtask

  // tests
  task automatic test_rows();
    int masks [6] = '{'h1E, 'h33, 'h87, 'hE1, 'h0F, 'hF0};
    run_timed("compact_small", 1);
    foreach (masks[i])
      run_timed($sformatf("compact_small_%02x", masks[i]));
  endtask

  task automatic test_rows_wide();
    int masks [3] = '{'h0F, 'hE1, 'h33};
    run_timed("compact_wide", 1);
    foreach (masks[i])
      run_timed($sformatf("compact_wide_%02x", masks[i]));
  endtask

  task automatic test_sparse();
    int masks [13] = '{'h01, 'h10, 'h80, 'h81, 'h18, 'h07, 'h70, 'h0B, 'h1F, 'hF8, 'h7F, 'hFE, 'h00};
    run_timed("compact_small", 1);
    foreach (masks[i])
      run_timed($sformatf("compact_small_%02x", masks[i]));
  endtask

  task automatic test_ignored();
    string names [7] = '{"compact_ignore_2_2", "compact_ignore_4_0", "compact_ignore_1_3", "compact_ignore_row",
                         "compact_ignore_five", "compact_ignore_near", "compact_ignore_5_active"};
    run_timed("compact_small", 1);
    foreach (names[i])
      run_timed(names[i]);
  endtask

  // Each tile is configured and started as soon as the one before is done,
  // with its hidden beats already on offer.
  task automatic test_sequence();
    string names [13] = '{"compact_small", "compact_other_1e", "compact_small_0f", "compact_other_e1",
                          "compact_small_7f", "compact_other_f0", "compact_small_81", "compact_other",
                          "compact_small_33", "compact_small_0f", "compact_other_00", "compact_small_e1",
                          "compact_small_1e"};
    for (int round = 0; round < 2; round++) begin
      foreach (names[i]) begin
        clean_streams();
        if (round == 1) begin
          grad_low_permille = 300;
          loss_low_permille = 500;
        end
        load_case(names[i]);
        arm_tile();
        ahb_write(ADDR_HIDDEN_SIZE, hidden_size);
        ahb_write(ADDR_VOCAB_COUNT, vocab_count);
        ahb_write(ADDR_TOKEN_MASK, token_mask);
        ahb_write(ADDR_IGNORE_INDEX, ignore_index);
        ahb_write(ADDR_LOSS_SCALE, loss_scale);
        start_tile();
        finish_tile();
      end
    end
  endtask

  // Every compacted tile with active tokens in both token groups, first by
  // mask and then by ignored targets
  task automatic test_both_groups();
    string names [5] = '{"compact_split_ignore_1_1", "compact_split_ignore_3_1", "compact_split_ignore_2_2",
                         "compact_split_ignore_1_2", "compact_split_ignore_row"};
    logic [7:0] mask;
    int tiles;
    clean_streams();
    run_tile("compact_split");
    tiles = 0;
    for (int value = 1; value < 256; value++) begin
      mask = 8'(value);
      if ($countones(mask) >= 2 && $countones(mask) <= 4 && mask[3:0] != 0 && mask[7:4] != 0) begin
        run_tile($sformatf("compact_split_%02x", mask));
        tiles++;
      end
    end
    foreach (names[i])
      run_tile(names[i]);
    $display("%0.3f ns: %0d masks and %0d ignore index tiles", $realtime, tiles, $size(names));
  endtask

  task automatic expect_aborted(input realtime fall_time);
    logic [31:0] status;
    while ($realtime < fall_time + 8 * fabric_period)
      @(posedge fabric_clk);
    ahb_read(ADDR_STATUS, status);
    if (status !== STATUS_ABORTED)
      fail($sformatf("STATUS 0x%0h after a core reset, expected ABORTED alone", status));
    expect_configuration();
  endtask

  // core_rst_n is sampled low at the given number of edges, and the sources
  // are flushed once the ports have closed.
  task automatic core_reset_abort(input int edges);
    realtime fall_time;
    weight_steady = 0;
    hidden_steady = 0;
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 0;
    fall_time = $realtime;
    fork
      begin
        core_cycles(edges - 1);
        @(posedge core_clk);
        #(phase(core_period));
        core_rst_n = 1;
      end
      begin
        core_cycles(5);
        drop_tile();
      end
    join
    expect_aborted(fall_time);
  endtask

  task automatic wait_for(input string what, input longint limit, ref int count, input int target);
    longint deadline;
    deadline = core_cycle + limit;
    while (count < target) begin
      if (core_cycle > deadline) begin
        fail($sformatf("tile %s: timeout waiting for %s", case_name, what));
        end_run();
      end
      @(posedge core_clk);
    end
  endtask

  // freeze: the gradient stream held not ready until the block stops
  task automatic freeze(input int delay);
    longint deadline;
    grad_hold = 1;
    deadline = core_cycle + 5000;
    while (!grad_tvalid) begin
      if (core_cycle > deadline) begin
        fail($sformatf("tile %s: no gradient beat on offer", case_name));
        end_run();
      end
      @(posedge core_clk);
    end
    core_cycles(delay);
  endtask

  task automatic test_core_reset();
    clean_streams();

    // frozen in pass 2 with weights on offer
    load_case("compact_small_1e");
    configure();
    arm_tile();
    start_tile();
    wait_for("dWeight row 0", tile_budget(), grad_taken, 2);
    freeze(40 + $urandom_range(200));
    core_reset_abort($urandom_range(10, 5));
    run_tile("compact_small");
    run_tile("compact_small_e1");

    // frozen in the dHidden drain
    clean_streams();
    load_case("compact_small_0f");
    configure();
    arm_tile();
    start_tile();
    wait_for("the drain", tile_budget(), grad_taken, vocab_count * words + 1 + $urandom_range(words));
    freeze(20 + $urandom_range(100));
    core_reset_abort($urandom_range(10, 5));
    run_tile("compact_other_1e");
    run_tile("compact_small");

    // just after the target beats, while the slot map forms
    clean_streams();
    load_case("compact_small_87");
    configure();
    arm_tile();
    start_tile();
    wait_for("the target beats", tile_budget(), hidden_taken, 2);
    core_cycles($urandom_range(3));
    core_reset_abort($urandom_range(10, 5));
    run_tile("compact_small_f0");
    run_tile("compact_small_87");

    // frozen at the end of pass 2 row 1 with a single token
    clean_streams();
    load_case("compact_small_80");
    configure();
    arm_tile();
    start_tile();
    wait_for("dWeight row 1", tile_budget(), grad_taken, 2 * words - 1);
    freeze($urandom_range(300));
    core_reset_abort($urandom_range(10, 5));
    run_tile("compact_small_0f");
  endtask

  // Hidden gaps around the targets, and pass 2 rows that arrive while the
  // row before is in its dHidden or dWeight phase.
  task automatic gap_streams(input int tile);
    int slot;
    int phases;
    clean_streams();
    hidden_fixed_gap[0] = $urandom_range(3);
    hidden_fixed_gap[1] = $urandom_range(4);
    hidden_fixed_gap[2] = tile % 5;
    hidden_fixed_gap[3] = $urandom_range(4);
    hidden_near_permille = 600;
    hidden_near_max = 4;
    hidden_gap_permille = 50;
    hidden_gap_max = 3;
    weight_gap_permille = 100;
    weight_gap_max = 3;

    slot = words > 64 ? words : 64;
    phases = 128 * words / LANES;
    weight_anchor[vocab_count + 1] = 1;
    if (tile % 2 == 0) begin
      weight_anchor_delay[vocab_count + 1] = 8 * slot + $urandom_range(phases + 8);
      if (vocab_count >= 3) begin
        weight_anchor[vocab_count + 2] = 2;
        weight_anchor_delay[vocab_count + 2] = $urandom_range(phases / 2);
      end
    end else begin
      // row 1 starved, so that row 2 can be timed from its last beat
      weight_anchor_delay[vocab_count + 1] = 8 * slot + phases + 16 + $urandom_range(50);
      if (vocab_count >= 3)
        weight_row_gap[vocab_count + 2] = 8 * slot + $urandom_range(phases + 8);
    end
    $display("%0.3f ns: hidden gaps %0d %0d %0d %0d before beats 0 to 3, pass 2 row 1 %0d cycles after the losses",
             $realtime, hidden_fixed_gap[0], hidden_fixed_gap[1], hidden_fixed_gap[2], hidden_fixed_gap[3],
             weight_anchor_delay[vocab_count + 1]);
  endtask

  task automatic test_gaps();
    string names [12] = '{"compact_small_1e", "compact_small_0f", "compact_ignore_2_2", "compact_small_e1",
                          "compact_other_e1", "compact_small_87", "compact_small_10", "compact_small_33",
                          "compact_ignore_five", "compact_small_f0", "compact_small", "compact_other_1e"};
    foreach (names[i]) begin
      load_case(names[i]);
      gap_streams(i);
      configure();
      arm_tile();
      start_tile();
      finish_tile();
      $display("%0.3f ns: tile %s: pass 2 row 1 began %0d cycles after dWeight row 0", $realtime, case_name,
               weight_row_cycle[vocab_count + 1] - grad_row_cycle[0]);
    end
  endtask

  // The loss queue across an abort. With the loss sink held low, pass 2
  // starts only once all 8 loss words are in the loss queue, so at the first
  // gradient beat the queue is full. A fabric reset then keeps only the word
  // on offer, and the next tile's words, queued behind the held sink again,
  // must leave in token order.

  // fabric reset with no transfer on the bus, after which the bench expects
  // only the output beats that were on offer once the abort has reached the
  // core
  task automatic fabric_reset_abort();
    longint fall_cycle;
    logic [31:0] status;
    weight_steady = 0;
    hidden_steady = 0;
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 0;
    fall_cycle = core_cycle;
    fabric_cycles($urandom_range(8, 5));
    @(posedge fabric_clk);
    #(phase(fabric_period));
    fabric_rst_n = 1;
    while (core_cycle < fall_cycle + 30)
      @(posedge core_clk);
    @(negedge core_clk);
    start_issued = 0;
    grad_total = grad_taken + int'(grad_tvalid);
    loss_total = loss_taken + int'(loss_valid);
    ahb_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_DONE)) != 0)
      fail($sformatf("tile %s: STATUS 0x%0h after a fabric reset, expected BUSY and DONE clear", case_name, status));
  endtask

  task automatic queue_losses();
    loss_hold = 1;
    start_tile();
    wait_for("pass 2 with the loss queue full", tile_budget(), grad_taken, 1);
  endtask

  // The sink takes the given number of words from the full queue before the
  // reset, so that the abort finds the queue's pointers there.
  task automatic abort_queued(input string name, input int taken);
    clean_streams();
    load_case(name);
    configure();
    arm_tile();
    queue_losses();
    if (taken > 0) begin
      loss_hold = 0;
      wait_for("loss words from the full queue", 100, loss_taken, taken);
      loss_hold = 1;
    end
    fabric_reset_abort();
    if (loss_total != loss_taken + 1)
      fail($sformatf("tile %s: fabric reset with %0d loss words taken and the rest queued: no loss word on offer after it",
                     case_name, loss_taken));
    loss_hold = 0;
    core_cycles(100);
    if (grad_taken != grad_total || loss_taken != loss_total)
      fail($sformatf("tile %s: an output beat on offer at the fabric reset was not delivered", case_name));
    $display("%0.3f ns: tile %s aborted with the loss queue full and %0d words taken", $realtime, case_name, taken);
  endtask

  task automatic run_queued(input string name);
    clean_streams();
    load_case(name);
    configure();
    arm_tile();
    queue_losses();
    loss_hold = 0;
    finish_tile();
  endtask

  task automatic test_loss_abort();
    abort_queued("compact_small", 0);
    run_queued("compact_small_1e");
    abort_queued("compact_small_e1", $urandom_range(6, 1));
    run_queued("compact_small");
    run_queued("compact_small_0f");
  endtask

  initial begin
    real fabric_phase;
    logic [31:0] info;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    void'($urandom(seed));
    fabric_period = 2.5 * core_period;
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
    ahb_read(ADDR_INFO, info);
    if (info !== LANES)
      fail($sformatf("INFO gives %0d lanes, the row times here assume %0d", info, LANES));
    case (test_name)
      "rows": test_rows();
      "rows_wide": test_rows_wide();
      "sparse": test_sparse();
      "ignored": test_ignored();
      "sequence": test_sequence();
      "core_reset": test_core_reset();
      "gaps": test_gaps();
      "both_groups": test_both_groups();
      "loss_abort": test_loss_abort();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    end_run();
  end

endmodule
