`timescale 1ns/1ps

// Top-level testbench of thaw_lin, checked against the model's vectors and the specification.
module thaw_lin_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_BLOCK_COUNT   = 16'h0008;
  localparam logic [15:0] ADDR_MON_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_CONVERGED     = 16'h0010;
  localparam logic [15:0] ADDR_ACTIVE_CTRL   = 16'h0014;
  localparam logic [15:0] ADDR_MON_RESULT    = 16'h0040;
  localparam logic [15:0] ADDR_WIN_LO        = 16'h0080;
  localparam logic [15:0] ADDR_WIN_HI        = 16'h0084;
  localparam logic [15:0] ADDR_WIN_CMD       = 16'h0088;

  localparam logic [31:0] CTRL_RESET  = 32'h1106_0400;
  localparam logic [31:0] ALL_BITS    = 32'hFFFF_FFFF;
  localparam logic [31:0] INIT_DONE   = 32'h0000_0001;
  localparam logic [31:0] ADAPTING    = 32'h0000_0002;
  localparam logic [31:0] CTRL_REJECT = 32'h0000_0004;
  localparam logic [31:0] WIN_REJECT  = 32'h0000_0008;

  // EVENT TIMING IN CLK EDGES FROM R
  localparam int FIRST_VALID = 137;    // dout_valid rises after edge R+137
  localparam int SERVE_EDGE  = 136;    // a waiting register request is served at n_first+9
  localparam int LATENCY     = 10;     // capture edge to the edge that loads dout
  localparam int ACK_REACH   = 50;     // clk edges for an acknowledge to cross back, with margin

  // BENCH LIMITS
  localparam int MAX_LINES   = 65536;
  localparam int MAX_OPS     = 4096;
  localparam int MAX_ERRORS  = 10;
  localparam int CSR_TIMEOUT = 400;    // reg_clk cycles per handshake phase
  localparam int REG_HIGH_PS = 5003;
  localparam int REG_LOW_PS  = 5004;
  localparam int RANDOM_LEVELS = 96;   // levels above are kept for window tests

  // DUT
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [191:0] adc_a_code = '0;
  logic [191:0] adc_b_code = '0;
  wire  [223:0] dout_sample;
  wire          dout_valid;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;

  thaw_lin dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_a_code  (adc_a_code),
    .adc_b_code  (adc_b_code),
    .dout_sample (dout_sample),
    .dout_valid  (dout_valid),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int    seed = 1;
  real   clk_period = 1.0;
  int    acc_width = 32;
  int    k_max = 13;
  int    mu_o_max = 15;
  int    mu_s_max = 26;

  // BENCH STATE
  int  cycle = 0;                      // clk edges so far
  int  errors = 0;
  int  watchdog_edges = 200000;
  int  reset_edge = 1;                 // X, first edge that samples rst_n low
  int  release_edge = 1 << 30;         // R, first edge that samples rst_n high
  int  mode = 0;                       // 0 idle, 1 vectors, 2 directed
  bit  port_monitor_on = 1'b0;

  // VECTORS
  logic [383:0] stim_mem   [0:MAX_LINES-1];
  logic [451:0] expect_mem [0:MAX_LINES-1];
  logic [119:0] ops_mem    [0:MAX_OPS-1];
  logic [31:0]  length_mem [0:0];
  int  stim_lines = 0;
  int  expect_lines = 0;
  int  run_length = 0;
  bit  ops_done = 1'b0;
  bit  new_seen [0:15];                // channel left the old pair inside an old-or-new span
  bit  in_either_span = 1'b0;
  longint valid_samples = 0;
  longint sustained_edges = 0;

  // DIRECTED STIMULUS AND TABLE MODEL
  bit          equal_halves = 1'b0;
  bit          special_on    [0:15];
  int          special_level [0:15];
  bit          fixed_on = 1'b0;
  logic [11:0] fixed_code = 12'h400;
  int          step_edge = -1;
  logic [11:0] step_code = 12'h800;
  logic [223:0] expect_ring [0:31];
  int          table_offset [0:15][0:1][0:127];
  int          table_slope  [0:15][0:1][0:127];

  // REGISTER PORT MASTER STATE
  logic [31:0] last_rdata = '0;
  int          last_ack_edge = 0;
  int          raise_edge = 0;
  bit          req_at_edge = 1'b0;
  bit          ack_before = 1'b0;
  int          reg_low_edges = 0;
  int          reg_high_edges = 100;

  // REPORTING
  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR test %s, clk edge %0d (R+%0d), %0t ps: %s", test_name, cycle, cycle - release_edge, $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("ERROR test %s, clk edge %0d, %0t ps: %s", test_name, cycle, $time, message);
    finish_run();
  endfunction

  // ARITHMETIC OF THE SPECIFICATION
  function automatic logic [31:0] sext_w(input logic [31:0] value);
    logic [31:0] keep;
    keep = (acc_width == 32) ? ALL_BITS : ((32'h1 << acc_width) - 32'h1);
    value = value & keep;
    if (acc_width < 32 && value[acc_width-1])
      value = value | ~keep;
    return value;
  endfunction

  function automatic int round_offset(input logic [31:0] acc);
    longint v;
    v = longint'($signed(sext_w(acc)));
    v = (v + (64'sd1 <<< (acc_width - 21))) >>> (acc_width - 20);
    if (v > 524287)
      v = 524287;
    return int'(v);
  endfunction

  function automatic int round_slope(input logic [31:0] acc);
    longint v;
    v = longint'($signed(sext_w(acc)));
    v = (v + (64'sd1 <<< (acc_width - 18))) >>> (acc_width - 17);
    if (v > 65535)
      v = 65535;
    return int'(v);
  endfunction

  function automatic logic [31:0] identity_offset(input int level);
    return 32'(level) << (acc_width - 9);
  endfunction

  function automatic logic [31:0] identity_slope();
    return 32'h1 << (acc_width - 5);
  endfunction

  function automatic logic [31:0] ctrl_word(input bit enable, input int k, input int mu_o, input int mu_s);
    return {3'b0, 5'(mu_s), 3'b0, 5'(mu_o), 3'b0, 5'(k), 7'b0, enable};
  endfunction

  function automatic logic [31:0] win_cmd(input bit write, input int channel, input bit half, input int level);
    return {15'b0, write, 3'b0, half, 4'(channel), 1'b0, 7'(level)};
  endfunction

  function automatic void table_identity();
    for (int channel = 0; channel < 16; channel++)
      for (int half = 0; half < 2; half++)
        for (int level = 0; level < 128; level++) begin
          table_offset[channel][half][level] = 2048 * level;
          table_slope[channel][half][level] = 4096;
        end
  endfunction

  function automatic logic [13:0] expect_channel(input int channel, input logic [11:0] code_a, input logic [11:0] code_b);
    longint y_a;
    longint y_b;
    longint sum;
    y_a = longint'(table_offset[channel][0][code_a[11:5]]) * 64 + longint'(table_slope[channel][0][code_a[11:5]]) * longint'(code_a[4:0]);
    y_b = longint'(table_offset[channel][1][code_b[11:5]]) * 64 + longint'(table_slope[channel][1][code_b[11:5]]) * longint'(code_b[4:0]);
    sum = (y_a + y_b + 1024) >>> 11;
    if (sum < 0)
      sum = 0;
    if (sum > 16383)
      sum = 16383;
    return 14'(sum);
  endfunction

  // CLOCKS
  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(negedge clk)
    if (cycle > watchdog_edges)
      fatal($sformatf("watchdog: no verdict after %0d clk edges", watchdog_edges));

  // DATAPATH DRIVE AND CHECK
  function automatic void vector_step();
    int relative;
    int line;
    logic [451:0] entry;
    logic [3:0] flags;
    logic [13:0] seen;
    logic [13:0] primary;
    logic [13:0] other;
    bit either;

    relative = cycle - release_edge;
    line = relative + 1;
    if (line < 0)
      line = 0;
    if (line > stim_lines - 1)
      line = stim_lines - 1;
    adc_a_code = stim_mem[line][191:0];
    adc_b_code = stim_mem[line][383:192];

    if (relative < 0)
      return;
    if (relative < FIRST_VALID) begin
      if (dout_valid !== 1'b0)
        fail("dout_valid high before the first valid sample");
      return;
    end
    if (relative > run_length)
      return;
    sustained_edges++;
    if (dout_valid === 1'b1)
      valid_samples += 16;
    if (relative - FIRST_VALID >= expect_lines)
      return;

    entry = expect_mem[relative - FIRST_VALID];
    flags = entry[451:448];
    either = flags[1];
    if (!either && in_either_span)
      for (int channel = 0; channel < 16; channel++)
        new_seen[channel] = 1'b0;
    in_either_span = either;
    if (dout_valid !== flags[0]) begin
      fail($sformatf("expect line %0d: dout_valid %b, expected %b", relative - FIRST_VALID, dout_valid, flags[0]));
      return;
    end
    if (!flags[0])
      return;
    for (int channel = 0; channel < 16; channel++) begin
      seen = dout_sample[14*channel +: 14];
      primary = entry[224 + 14*channel +: 14];
      other = entry[14*channel +: 14];
      if (either && primary != other) begin
        // The primary word holds the new pair, so a return to the old one is a fault.
        if (seen == primary)
          new_seen[channel] = 1'b1;
        else if (seen == other && new_seen[channel])
          fail($sformatf("expect line %0d, sample %0d: channel %0d went back to the old pair (%0d)",
                         relative - FIRST_VALID, relative - LATENCY, channel, seen));
        else if (seen != other)
          fail($sformatf("expect line %0d, sample %0d: channel %0d dout %0d, expected %0d or %0d",
                         relative - FIRST_VALID, relative - LATENCY, channel, seen, primary, other));
      end else if (seen !== primary)
        fail($sformatf("expect line %0d, sample %0d: channel %0d dout %0d, expected %0d",
                       relative - FIRST_VALID, relative - LATENCY, channel, seen, primary));
    end
  endfunction

  function automatic logic [11:0] random_code();
    int level;
    level = $urandom_range(RANDOM_LEVELS - 1, 0);
    return {7'(level), 5'($urandom)};
  endfunction

  function automatic void directed_step();
    int capture;
    logic [191:0] bus_a;
    logic [191:0] bus_b;
    logic [223:0] outputs;
    logic [11:0] code_a;
    logic [11:0] code_b;
    logic [13:0] expected;

    if (cycle >= release_edge) begin
      if (cycle < release_edge + FIRST_VALID) begin
        if (dout_valid !== 1'b0)
          fail("dout_valid high before the first valid sample after rst_n");
      end else if (dout_valid !== 1'b1)
        fail("dout_valid low after the first valid sample");
      else
        for (int channel = 0; channel < 16; channel++) begin
          expected = expect_ring[(cycle - LATENCY) & 31][14*channel +: 14];
          if (dout_sample[14*channel +: 14] !== expected)
            fail($sformatf("sample %0d (R+%0d): channel %0d dout %0d, expected %0d", cycle - LATENCY,
                           cycle - LATENCY - release_edge, channel, dout_sample[14*channel +: 14], expected));
        end
    end

    capture = cycle + 1;
    for (int channel = 0; channel < 16; channel++) begin
      if (fixed_on) begin
        code_a = (capture == step_edge && channel == 0) ? step_code : fixed_code;
        code_b = code_a;
      end else if (special_on[channel] && $urandom_range(1, 0) == 1) begin
        code_a = {7'(special_level[channel]), 5'($urandom)};
        code_b = equal_halves ? code_a : {7'(special_level[channel]), 5'($urandom)};
      end else begin
        code_a = random_code();
        code_b = equal_halves ? code_a : random_code();
      end
      bus_a[12*channel +: 12] = code_a;
      bus_b[12*channel +: 12] = code_b;
      outputs[14*channel +: 14] = expect_channel(channel, code_a, code_b);
    end
    adc_a_code = bus_a;
    adc_b_code = bus_b;
    expect_ring[capture & 31] = outputs;
  endfunction

  always @(negedge clk)
    if (mode == 1)
      vector_step();
    else if (mode == 2)
      directed_step();

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    req_at_edge <= csr_req;
    if (!reg_rst_n) begin
      reg_low_edges <= (reg_high_edges > 0) ? 1 : reg_low_edges + 1;
      reg_high_edges <= 0;
    end else if (reg_high_edges < 100)
      reg_high_edges <= reg_high_edges + 1;
  end

  always @(negedge reg_clk) begin
    if (port_monitor_on) begin
      if (csr_ack && !ack_before && !req_at_edge && !(reg_high_edges == 0 && reg_low_edges <= 3))
        fail("csr_ack rose without a request");
      if (!csr_ack && ack_before && req_at_edge && reg_high_edges > 3)
        fail("csr_ack fell while csr_req was still high");
      if (csr_ack && reg_low_edges >= 4 && reg_high_edges <= 2)
        fail("csr_ack high while reg_rst_n holds the register port in reset");
    end
    ack_before = csr_ack;
  end

  // REGISTER PORT MASTER
  task automatic port_idle();
    int count;
    count = 0;
    while (csr_ack) begin
      @(negedge reg_clk);
      count++;
      if (count > CSR_TIMEOUT)
        fatal("csr_ack stays high with no request");
    end
  endtask

  // Called at a reg_clk falling edge.
  task automatic csr_raise(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    raise_edge = cycle;
  endtask

  task automatic csr_wait_ack();
    int count;
    count = 0;
    while (!csr_ack) begin
      @(negedge reg_clk);
      count++;
      if (count > CSR_TIMEOUT)
        fatal($sformatf("no csr_ack for the %s of 0x%04h", csr_write ? "write" : "read", csr_addr));
    end
    last_rdata = csr_rdata;
    last_ack_edge = cycle;
    // A request raised during rst_n or initialisation waits for n_first+9, and one raised
    // before rst_n is either performed before it or after initialisation.
    if (last_ack_edge <= release_edge + SERVE_EDGE && (raise_edge >= reset_edge || last_ack_edge > reset_edge + ACK_REACH))
      fail($sformatf("csr_ack for 0x%04h at edge R+%0d, before the core left initialisation",
                     csr_addr, last_ack_edge - release_edge));
  endtask

  task automatic csr_release();
    int count;
    csr_req = 1'b0;
    count = 0;
    forever begin
      @(negedge reg_clk);
      if (!csr_ack)
        break;
      if (!csr_write && csr_rdata !== last_rdata)
        fail($sformatf("csr_rdata of 0x%04h changed while csr_ack was high", csr_addr));
      count++;
      if (count > CSR_TIMEOUT)
        fatal($sformatf("csr_ack stays high after the request for 0x%04h fell", csr_addr));
    end
  endtask

  task automatic csr_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    port_idle();
    @(negedge reg_clk);
    csr_raise(write, addr, wdata);
    csr_wait_ack();
    csr_release();
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    csr_transfer(1'b1, addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    csr_transfer(1'b0, addr, '0);
    data = last_rdata;
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
  endtask

  // WINDOW ACCESS
  task automatic window_write(input int channel, input bit half, input int level,
                              input logic [31:0] offset_acc, input logic [31:0] slope_acc);
    reg_write(ADDR_WIN_LO, offset_acc);
    reg_write(ADDR_WIN_HI, slope_acc);
    reg_write(ADDR_WIN_CMD, win_cmd(1'b1, channel, half, level));
  endtask

  task automatic window_check(input int channel, input bit half, input int level,
                              input logic [31:0] offset_acc, input logic [31:0] slope_acc, input string what);
    reg_write(ADDR_WIN_CMD, win_cmd(1'b0, channel, half, level));
    reg_check(ADDR_WIN_LO, sext_w(offset_acc), ALL_BITS, {what, ", offset_acc"});
    reg_check(ADDR_WIN_HI, sext_w(slope_acc), ALL_BITS, {what, ", slope_acc"});
  endtask

  // A level is taken out of the stimulus while its words change, so no sample meets the write.
  task automatic table_load(input int channel, input bit half, input int level,
                            input logic [31:0] offset_acc, input logic [31:0] slope_acc);
    special_on[channel] = 1'b0;
    repeat (4) @(negedge clk);
    window_write(channel, half, level, offset_acc, slope_acc);
    table_offset[channel][half][level] = round_offset(offset_acc);
    table_slope[channel][half][level] = round_slope(slope_acc);
    reg_check(ADDR_STATUS, 32'h0, WIN_REJECT, "window write with adaptation stopped");
  endtask

  task automatic level_traffic(input int channel, input int level, input int edges);
    special_level[channel] = level;
    special_on[channel] = 1'b1;
    repeat (edges) @(negedge clk);
    special_on[channel] = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // RESETS
  task automatic core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    release_edge = 1 << 30;
    table_identity();
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  // Both resets are low from time zero.
  task automatic power_up(input int core_edges, input int reg_edges);
    fork
      begin
        repeat (reg_edges) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_monitor_on = 1'b1;
      end
      begin
        repeat (core_edges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = cycle + 1;
      end
    join
  endtask

  task automatic wait_edge(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_valid();
    wait_edge(release_edge + FIRST_VALID + 2);
  endtask

  task automatic read_acc_width();
    int file;
    int value [0:4];
    file = $fopen("tests/cases/params.hex", "r");
    if (file == 0)
      fatal("tests/cases/params.hex cannot be read");
    begin
      for (int index = 0; index < 5; index++)
        if ($fscanf(file, "%h", value[index]) != 1)
          fatal("tests/cases/params.hex does not hold five values");
      $fclose(file);
      acc_width = value[0];
    end
    if (acc_width < 24 || acc_width > 32)
      fatal($sformatf("ACC_WIDTH %0d is outside 24 to 32", acc_width));
    k_max = acc_width - 19;
    mu_o_max = acc_width - 17;
    mu_s_max = acc_width - 6;
    if (file != 0 && (value[1] != 4 || value[2] != k_max || value[3] != mu_o_max || value[4] != mu_s_max))
      fatal($sformatf("tests/cases/params.hex gives limits %0d %0d %0d %0d, not those of ACC_WIDTH %0d",
                      value[1], value[2], value[3], value[4], acc_width));
  endtask

  // MODEL-DRIVEN RUNS
  function automatic int count_lines(input string path);
    int file;
    int count;
    string text;
    byte first;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(text, file) > 0)
      if (text.len() > 0) begin
        first = text.getc(0);
        if ((first >= 8'h30 && first <= 8'h39) || (first >= 8'h41 && first <= 8'h46) || (first >= 8'h61 && first <= 8'h66))
          count++;
      end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int ops_lines;
    folder = {"tests/cases/", name, "/"};
    stim_lines = count_lines({folder, "stim.hex"});
    expect_lines = count_lines({folder, "expect.hex"});
    ops_lines = count_lines({folder, "ops.hex"});
    if (stim_lines < 1 || expect_lines < 1 || ops_lines < 1 || count_lines({folder, "length.hex"}) != 1)
      fatal({"missing or empty vector files in ", folder});
    if (stim_lines > MAX_LINES || expect_lines > MAX_LINES || ops_lines > MAX_OPS)
      fatal({"vector files too long for the bench in ", folder});
    $readmemh({folder, "stim.hex"}, stim_mem, 0, stim_lines - 1);
    $readmemh({folder, "expect.hex"}, expect_mem, 0, expect_lines - 1);
    $readmemh({folder, "ops.hex"}, ops_mem, 0, ops_lines - 1);
    $readmemh({folder, "length.hex"}, length_mem);
    run_length = int'(length_mem[0]);
    if (ops_mem[ops_lines - 1][87:80] != 8'h00)
      fatal({"ops.hex does not end with op 00 in ", folder});
    if (run_length < FIRST_VALID + expect_lines - 1)
      fatal($sformatf("length %0d does not cover the %0d expect lines", run_length, expect_lines));
    $display("case %s: %0d stimulus lines, %0d expect lines, %0d operations, %0d edges",
             name, stim_lines, expect_lines, ops_lines - 1, run_length);
  endtask

  task automatic run_ops();
    logic [119:0] entry;
    logic [31:0] at;
    logic [7:0] op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    for (int index = 0; index < MAX_OPS; index++) begin
      entry = ops_mem[index];
      at = entry[119:88];
      op = entry[87:80];
      addr = entry[79:64];
      data = entry[63:32];
      mask = entry[31:0];
      if (op == 8'h00)
        break;
      wait (cycle >= release_edge + int'(at));
      case (op)
        8'h01: begin
          @(posedge reg_clk);
          csr_transfer(1'b1, addr, data);
        end
        8'h02: begin
          @(posedge reg_clk);
          csr_transfer(1'b0, addr, '0);
          if ((last_rdata & mask) !== (data & mask))
            fail($sformatf("operation %0d: read 0x%04h = 0x%08h, expected 0x%08h under mask 0x%08h",
                           index, addr, last_rdata, data, mask));
        end
        8'h03: ;
        default: fatal($sformatf("operation %0d has the unknown op %02h", index, op));
      endcase
    end
    ops_done = 1'b1;
  endtask

  task automatic run_vectors(input string name);
    load_case(name);
    release_edge = 64 + (seed % 8);
    watchdog_edges = release_edge + run_length + 4000;
    mode = 1;
    fork
      power_up(release_edge - 1, 5);
    join_none
    wait (cycle >= release_edge);
    fork
      run_ops();
    join_none
    wait_edge(release_edge + run_length + 1);
    if (!ops_done)
      fail("the register operations did not finish within the case's length");
    port_idle();
  endtask

  // A single changed sample on channel 0 gives the register stages from pins to pins.
  task automatic measure_latency();
    int found;
    int measured;
    logic [13:0] baseline;
    int base_edge;

    fixed_on = 1'b1;
    core_reset(10);
    mode = 2;
    wait_valid();
    baseline = 14'(2 * (2 * fixed_code));
    base_edge = cycle + 4;
    step_edge = base_edge;
    found = 0;
    measured = 0;
    while (cycle < base_edge + 30) begin
      @(negedge clk);
      if (dout_sample[13:0] !== baseline) begin
        found++;
        measured = cycle - step_edge + 1;
      end
    end
    if (found != 1)
      fail($sformatf("the one-sample step reached the pins in %0d output samples", found));
    else if (measured != LATENCY + 1)
      fail($sformatf("measured latency %0d register stages, specified %0d", measured, LATENCY + 1));
    $display("FIGURE latency_cycles %0d", measured);
    fixed_on = 1'b0;
  endtask

  task automatic run_workload();
    run_vectors("workload");
    $display("FIGURE samples_per_cycle %0.3f", real'(valid_samples) / real'(sustained_edges));
    watchdog_edges = cycle + 2000;
    measure_latency();
  endtask

  // DIRECTED RUN: REGISTERS
  task automatic ctrl_case(input bit enable, input int k, input int mu_o, input int mu_s, inout logic [31:0] taken);
    logic [31:0] word;
    bit valid;
    word = ctrl_word(enable, k, mu_o, mu_s);
    valid = k >= 4 && k <= k_max && mu_o >= k + 2 && mu_o <= mu_o_max && mu_s >= mu_o + 11 && mu_s <= mu_s_max;
    reg_write(ADDR_CTRL, word);
    if (valid) begin
      taken = word;
      reg_check(ADDR_CTRL, word, ALL_BITS, $sformatf("CTRL k=%0d mu_o=%0d mu_s=%0d taken", k, mu_o, mu_s));
      reg_check(ADDR_STATUS, 32'h0, CTRL_REJECT, $sformatf("ctrl_reject after k=%0d mu_o=%0d mu_s=%0d", k, mu_o, mu_s));
      reg_check(ADDR_ACTIVE_CTRL, word, ALL_BITS, "ACTIVE_CTRL follows CTRL while adaptation is stopped");
    end else begin
      reg_check(ADDR_CTRL, taken, ALL_BITS, $sformatf("CTRL k=%0d mu_o=%0d mu_s=%0d rejected", k, mu_o, mu_s));
      reg_check(ADDR_STATUS, CTRL_REJECT, CTRL_REJECT | ADAPTING, $sformatf("ctrl_reject after k=%0d mu_o=%0d mu_s=%0d", k, mu_o, mu_s));
      reg_check(ADDR_ACTIVE_CTRL, taken, ALL_BITS, "ACTIVE_CTRL after a rejected CTRL write");
      reg_write(ADDR_STATUS, CTRL_REJECT);
      reg_check(ADDR_STATUS, 32'h0, CTRL_REJECT, "ctrl_reject cleared by writing 1");
    end
  endtask

  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input int tries, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == (expected & mask))
        return;
    end
    fail($sformatf("%s: STATUS = 0x%08h after %0d reads", what, data, tries));
  endtask

  task automatic run_csr();
    logic [31:0] data;
    logic [31:0] taken;
    logic [31:0] count_before;
    logic [31:0] top_positive;
    logic [31:0] bottom_negative;
    logic [15:0] unmapped [0:13];
    logic [15:0] aliases [0:7];

    read_acc_width();
    watchdog_edges = 60000;
    mode = 2;
    power_up(64, 5);

    // WINDOW WRITE IN THE FIRST CYCLE AFTER BOTH RESETS
    @(negedge reg_clk);
    csr_raise(1'b1, ADDR_WIN_CMD, win_cmd(1'b1, 5, 1'b1, 100));
    csr_wait_ack();
    csr_release();
    if (last_ack_edge <= release_edge + SERVE_EDGE)
      fail("the early window write was acknowledged during initialisation");
    table_offset[5][1][100] = 0;
    table_slope[5][1][100] = 0;
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after the early window write");

    // RESET VALUES
    reg_check(ADDR_CTRL, CTRL_RESET, ALL_BITS, "CTRL reset value");
    reg_check(ADDR_BLOCK_COUNT, 32'h0, ALL_BITS, "BLOCK_COUNT reset value");
    reg_check(ADDR_MON_THRESHOLD, 32'h0, ALL_BITS, "MON_THRESHOLD reset value");
    reg_check(ADDR_CONVERGED, 32'h0, ALL_BITS, "CONVERGED reset value");
    reg_check(ADDR_ACTIVE_CTRL, CTRL_RESET, ALL_BITS, "ACTIVE_CTRL reset value");
    for (int channel = 0; channel < 16; channel++)
      reg_check(ADDR_MON_RESULT + 16'(4 * channel), 32'h0, ALL_BITS, $sformatf("MON_RESULT[%0d] reset value", channel));
    reg_check(ADDR_WIN_LO, 32'h0, ALL_BITS, "WIN_LO reset value");
    reg_check(ADDR_WIN_HI, 32'h0, ALL_BITS, "WIN_HI reset value");
    reg_check(ADDR_WIN_CMD, win_cmd(1'b1, 5, 1'b1, 100), ALL_BITS, "WIN_CMD after the early window write");

    // EARLY WINDOW WRITE LANDED AFTER INITIALISATION
    reg_write(ADDR_WIN_LO, 32'h1357_9BDF);
    reg_write(ADDR_WIN_HI, 32'h2468_ACE0);
    window_check(5, 1'b1, 100, 32'h0, 32'h0, "level 100 of channel 5 half B after the early write");
    window_check(5, 1'b1, 99, identity_offset(99), identity_slope(), "level 99 of channel 5 half B");
    window_check(5, 1'b0, 100, identity_offset(100), identity_slope(), "level 100 of channel 5 half A");
    level_traffic(5, 100, 200);
    table_load(5, 1'b1, 100, identity_offset(100), identity_slope());
    level_traffic(5, 100, 100);

    // WINDOW STAGING WIDTH
    top_positive = sext_w(ALL_BITS >> (33 - acc_width));
    bottom_negative = sext_w(32'h1 << (acc_width - 1));
    reg_write(ADDR_WIN_LO, 32'h2AAA_AAAA);
    reg_check(ADDR_WIN_LO, sext_w(32'h2AAA_AAAA), ALL_BITS, "WIN_LO keeps ACC_WIDTH bits, sign-extended");
    reg_write(ADDR_WIN_HI, 32'hD555_5555);
    reg_check(ADDR_WIN_HI, sext_w(32'hD555_5555), ALL_BITS, "WIN_HI keeps ACC_WIDTH bits, sign-extended");
    reg_write(ADDR_WIN_LO, top_positive);
    reg_check(ADDR_WIN_LO, top_positive, ALL_BITS, "WIN_LO largest value");
    reg_write(ADDR_WIN_HI, bottom_negative);
    reg_check(ADDR_WIN_HI, bottom_negative, ALL_BITS, "WIN_HI smallest value");

    // READ-ONLY AND WRITABLE REGISTERS
    reg_write(ADDR_BLOCK_COUNT, ALL_BITS);
    reg_write(ADDR_CONVERGED, ALL_BITS);
    reg_write(ADDR_ACTIVE_CTRL, 32'h1408_0501);
    reg_write(ADDR_MON_RESULT, ALL_BITS);
    reg_write(ADDR_MON_RESULT + 16'd60, ALL_BITS);
    reg_check(ADDR_BLOCK_COUNT, 32'h0, ALL_BITS, "BLOCK_COUNT is read-only");
    reg_check(ADDR_CONVERGED, 32'h0, ALL_BITS, "CONVERGED is read-only");
    reg_check(ADDR_ACTIVE_CTRL, CTRL_RESET, ALL_BITS, "ACTIVE_CTRL is read-only");
    reg_check(ADDR_MON_RESULT, 32'h0, ALL_BITS, "MON_RESULT[0] is read-only");
    reg_check(ADDR_MON_RESULT + 16'd60, 32'h0, ALL_BITS, "MON_RESULT[15] is read-only");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, ALL_BITS);
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after writes of zeros and ones");
    reg_write(ADDR_MON_THRESHOLD, ALL_BITS);
    reg_check(ADDR_MON_THRESHOLD, ALL_BITS, ALL_BITS, "MON_THRESHOLD all ones");
    reg_write(ADDR_MON_THRESHOLD, 32'h5A5A_A5A5);
    reg_check(ADDR_MON_THRESHOLD, 32'h5A5A_A5A5, ALL_BITS, "MON_THRESHOLD pattern");
    reg_write(ADDR_CTRL, 32'hE0E0_E0FE | ctrl_word(1'b0, 5, 8, 20));
    reg_check(ADDR_CTRL, ctrl_word(1'b0, 5, 8, 20), ALL_BITS, "CTRL ignores bits outside its fields");
    reg_check(ADDR_ACTIVE_CTRL, ctrl_word(1'b0, 5, 8, 20), ALL_BITS, "ACTIVE_CTRL takes CTRL while adaptation is stopped");
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after a CTRL write with ignored bits");
    reg_write(ADDR_WIN_CMD, 32'hFFFE_FFFF);
    reg_check(ADDR_WIN_CMD, win_cmd(1'b0, 15, 1'b1, 127), ALL_BITS, "WIN_CMD keeps its fields");
    reg_check(ADDR_WIN_LO, sext_w(identity_offset(127)), ALL_BITS, "read command of level 127, offset_acc");
    reg_check(ADDR_WIN_HI, sext_w(identity_slope()), ALL_BITS, "read command of level 127, slope_acc");

    // UNMAPPED ADDRESSES
    unmapped = '{16'h0018, 16'h001C, 16'h0020, 16'h003C, 16'h008C, 16'h0090, 16'h00FC,
                 16'h0100, 16'h1000, 16'h8000, 16'hFFFC, 16'h0002, 16'h0041, 16'h0083};
    aliases = '{16'h0400, 16'h100C, 16'h800C, 16'h1080, 16'h8084, 16'h4004, 16'h2000, 16'h0201};
    foreach (unmapped[index])
      reg_check(unmapped[index], 32'h0, ALL_BITS, "unmapped address reads zero");
    reg_write(ADDR_WIN_LO, 32'h0000_1234);
    reg_write(ADDR_WIN_HI, 32'h0000_5678);
    foreach (unmapped[index])
      reg_write(unmapped[index], ALL_BITS);
    foreach (aliases[index])
      reg_write(aliases[index], 32'h0000_0003);
    reg_check(ADDR_CTRL, ctrl_word(1'b0, 5, 8, 20), ALL_BITS, "CTRL after writes to unmapped addresses");
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after writes to unmapped addresses");
    reg_check(ADDR_MON_THRESHOLD, 32'h5A5A_A5A5, ALL_BITS, "MON_THRESHOLD after writes to unmapped addresses");
    reg_check(ADDR_WIN_LO, 32'h0000_1234, ALL_BITS, "WIN_LO after writes to unmapped addresses");
    reg_check(ADDR_WIN_HI, 32'h0000_5678, ALL_BITS, "WIN_HI after writes to unmapped addresses");
    reg_check(ADDR_WIN_CMD, win_cmd(1'b0, 15, 1'b1, 127), ALL_BITS, "WIN_CMD after writes to unmapped addresses");

    // CTRL SET CHECK
    taken = ctrl_word(1'b0, 5, 8, 20);
    reg_write(ADDR_CTRL, ctrl_word(1'b0, 3, 5, 16));
    reg_check(ADDR_STATUS, INIT_DONE | CTRL_REJECT, ALL_BITS, "ctrl_reject set by k below K_MIN");
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS, CTRL_REJECT, CTRL_REJECT, "ctrl_reject kept by writing 0");
    reg_write(ADDR_STATUS, WIN_REJECT);
    reg_check(ADDR_STATUS, CTRL_REJECT, CTRL_REJECT, "ctrl_reject kept by a write of the other reject bit");
    reg_write(ADDR_STATUS, CTRL_REJECT);
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "ctrl_reject cleared by writing 1");
    ctrl_case(1'b0, 4, 6, 17, taken);
    ctrl_case(1'b0, 3, 5, 16, taken);
    ctrl_case(1'b0, k_max, mu_o_max, mu_s_max, taken);
    ctrl_case(1'b0, k_max + 1, mu_o_max, mu_s_max, taken);
    ctrl_case(1'b0, 4, mu_o_max, mu_s_max, taken);
    ctrl_case(1'b0, 6, 7, 19, taken);
    ctrl_case(1'b0, k_max, k_max + 2, k_max + 13, taken);
    ctrl_case(1'b0, 4, mu_o_max + 1, 17, taken);
    ctrl_case(1'b0, 9, 11, 22, taken);
    ctrl_case(1'b0, 4, 6, 16, taken);
    ctrl_case(1'b0, 4, 6, mu_s_max + 1, taken);
    ctrl_case(1'b0, 0, 6, 17, taken);
    ctrl_case(1'b0, 31, 31, 31, taken);
    ctrl_case(1'b0, 5, 5, 18, taken);
    ctrl_case(1'b0, 4, 7, 17, taken);
    ctrl_case(1'b0, 4, 7, 18, taken);
    ctrl_case(1'b0, 4, mu_o_max, mu_s_max - 1, taken);
    ctrl_case(1'b1, 3, 5, 16, taken);
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "a rejected CTRL write with adapt_en starts nothing");
    ctrl_case(1'b0, 4, 6, 17, taken);

    // ROUNDING AND SATURATION THROUGH THE WINDOW
    table_load(3, 1'b0, 110, top_positive, top_positive);
    table_load(11, 1'b0, 105, bottom_negative, bottom_negative);
    table_load(7, 1'b0, 120, identity_offset(120) + (32'h1 << (acc_width - 21)), identity_slope() - (32'h1 << (acc_width - 18)));
    table_load(7, 1'b1, 120, identity_offset(120) - (32'h1 << (acc_width - 21)) - 32'h1, ALL_BITS);
    table_load(13, 1'b1, 98, identity_offset(98) + (32'h1 << (acc_width - 21)) - 32'h1, identity_slope() + (32'h3 << (acc_width - 18)));

    // With the other half at zero, one table LSB moves the output only across a rounding
    // boundary, so these words sit exactly half a table LSB below a step of the output.
    table_load(14, 1'b0, 97, (32'd3216 << (acc_width - 20)) - (32'h1 << (acc_width - 21)), 32'h0);
    table_load(14, 1'b1, 97, 32'h0, 32'h0);
    table_load(15, 1'b0, 99, 32'h0, (32'd1024 << (acc_width - 17)) - (32'h1 << (acc_width - 18)));
    table_load(15, 1'b1, 99, 32'h0, 32'h0);
    reg_write(ADDR_WIN_LO, 32'h0BAD_CAFE);
    reg_write(ADDR_WIN_HI, 32'h0FEE_DBEE);
    window_check(3, 1'b0, 110, top_positive, top_positive, "level 110 of channel 3 half A");
    window_check(11, 1'b0, 105, bottom_negative, bottom_negative, "level 105 of channel 11 half A");
    window_check(7, 1'b1, 120, identity_offset(120) - (32'h1 << (acc_width - 21)) - 32'h1, ALL_BITS, "level 120 of channel 7 half B");
    window_check(3, 1'b1, 110, identity_offset(110), identity_slope(), "level 110 of channel 3 half B");
    special_level[3] = 110;
    special_level[11] = 105;
    special_level[7] = 120;
    special_level[13] = 98;
    special_level[14] = 97;
    special_level[15] = 99;
    special_on[3] = 1'b1;
    special_on[11] = 1'b1;
    special_on[7] = 1'b1;
    special_on[13] = 1'b1;
    special_on[14] = 1'b1;
    special_on[15] = 1'b1;
    repeat (300) @(negedge clk);
    table_load(3, 1'b0, 110, identity_offset(110), identity_slope());
    table_load(11, 1'b0, 105, identity_offset(105), identity_slope());
    table_load(7, 1'b0, 120, identity_offset(120), identity_slope());
    table_load(7, 1'b1, 120, identity_offset(120), identity_slope());
    table_load(13, 1'b1, 98, identity_offset(98), identity_slope());
    table_load(14, 1'b0, 97, identity_offset(97), identity_slope());
    table_load(14, 1'b1, 97, identity_offset(97), identity_slope());
    table_load(15, 1'b0, 99, identity_offset(99), identity_slope());
    table_load(15, 1'b1, 99, identity_offset(99), identity_slope());
    window_check(7, 1'b1, 120, identity_offset(120), identity_slope(), "level 120 of channel 7 half B restored");

    // WINDOW WRITES TO HALF B OF CHANNEL 0
    // The level is written with two different words and each is checked at dout, so a lane
    // whose table word register misses the window's load fails whatever word it held before.
    //
    // Two gated registers of the accumulator lanes cannot be caught at any port with their gate
    // stuck open, because each is used only on the edge after a load that opens the gate anyway.
    // The table word register is used by the table write alone, which comes exactly one edge
    // after the update engine's round or the window command's load for the same lane (window
    // commands arrive at least four edges apart). The read word register is loaded on the edge
    // after an accumulator read and used on the next edge only, by the sum register, by the
    // rounding into the table word or by the window's read data. The extra loads of an open gate
    // are never used.
    table_load(0, 1'b1, 116, identity_offset(116) + (32'd400 << (acc_width - 20)), identity_slope() - (32'd300 << (acc_width - 17)));
    level_traffic(0, 116, 200);
    table_load(0, 1'b1, 116, identity_offset(116), identity_slope());
    level_traffic(0, 116, 100);

    // ADAPTATION WITH EQUAL HALVES
    // Equal codes give e = 0, so the accumulators and tables stay at identity while blocks run.
    equal_halves = 1'b1;
    repeat (16) @(negedge clk);
    reg_write(ADDR_MON_THRESHOLD, 32'h1);
    reg_write(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17));
    reg_check(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17), ALL_BITS, "CTRL with adapt_en");
    reg_check(ADDR_ACTIVE_CTRL, ctrl_word(1'b1, 4, 6, 17), ALL_BITS, "ACTIVE_CTRL taken while adaptation was stopped");
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING, ALL_BITS, "STATUS while adapting");
    reg_write(ADDR_WIN_LO, 32'h0000_7777);
    reg_write(ADDR_WIN_HI, 32'h0000_3333);
    reg_write(ADDR_WIN_CMD, win_cmd(1'b1, 2, 1'b0, 90));
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING | WIN_REJECT, ALL_BITS, "window write while adapting");
    reg_write(ADDR_STATUS, CTRL_REJECT);
    reg_check(ADDR_STATUS, WIN_REJECT, WIN_REJECT, "window_reject kept by a write of the other reject bit");
    reg_write(ADDR_STATUS, WIN_REJECT);
    reg_check(ADDR_STATUS, 32'h0, WIN_REJECT, "window_reject cleared by writing 1");
    reg_write(ADDR_WIN_CMD, win_cmd(1'b0, 2, 1'b0, 91));
    reg_check(ADDR_STATUS, WIN_REJECT, WIN_REJECT, "window read while adapting");
    reg_check(ADDR_WIN_LO, 32'h0000_7777, ALL_BITS, "WIN_LO after a rejected read command");
    reg_check(ADDR_WIN_HI, 32'h0000_3333, ALL_BITS, "WIN_HI after a rejected read command");
    reg_write(ADDR_STATUS, WIN_REJECT);
    reg_write(ADDR_CTRL, ctrl_word(1'b1, 3, 5, 16));
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING | CTRL_REJECT, ALL_BITS, "CTRL rejected while adapting");
    reg_check(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17), ALL_BITS, "CTRL after a rejected write while adapting");
    reg_write(ADDR_STATUS, CTRL_REJECT);

    // BLOCKS AND MONITORS
    reg_read(ADDR_BLOCK_COUNT, count_before);
    repeat (400) @(negedge clk);
    reg_read(ADDR_BLOCK_COUNT, data);
    if (data < count_before + 2)
      fail($sformatf("BLOCK_COUNT went from %0d to %0d over 400 edges with 155-edge blocks", count_before, data));
    for (int channel = 0; channel < 16; channel++)
      reg_check(ADDR_MON_RESULT + 16'(4 * channel), 32'h0, ALL_BITS, $sformatf("MON_RESULT[%0d] with equal halves", channel));
    reg_check(ADDR_CONVERGED, 32'h0000_FFFF, ALL_BITS, "CONVERGED with MON_THRESHOLD 1");
    reg_write(ADDR_MON_THRESHOLD, 32'h0);
    repeat (400) @(negedge clk);
    reg_check(ADDR_CONVERGED, 32'h0, ALL_BITS, "CONVERGED with MON_THRESHOLD 0");

    // RETUNE AND STOP
    reg_write(ADDR_CTRL, ctrl_word(1'b1, 5, 7, 18));
    reg_check(ADDR_CTRL, ctrl_word(1'b1, 5, 7, 18), ALL_BITS, "CTRL pending during a block");
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(ADDR_ACTIVE_CTRL, data);
      if (data == ctrl_word(1'b1, 5, 7, 18))
        break;
      if (data != ctrl_word(1'b1, 4, 6, 17))
        fail($sformatf("ACTIVE_CTRL 0x%08h is neither the old nor the new configuration", data));
    end
    if (data != ctrl_word(1'b1, 5, 7, 18))
      fail("ACTIVE_CTRL never took the pending configuration");
    reg_write(ADDR_CTRL, ctrl_word(1'b0, 5, 7, 18));
    poll_status(INIT_DONE, ALL_BITS, 30, "adaptation stops after the last update");
    reg_check(ADDR_ACTIVE_CTRL, ctrl_word(1'b0, 5, 7, 18), ALL_BITS, "ACTIVE_CTRL after adaptation stopped");
    reg_read(ADDR_BLOCK_COUNT, count_before);
    repeat (300) @(negedge clk);
    reg_check(ADDR_BLOCK_COUNT, count_before, ALL_BITS, "BLOCK_COUNT holds while adaptation is stopped");
    window_check(2, 1'b0, 90, identity_offset(90), identity_slope(), "level 90 after the rejected window write");
    window_check(2, 1'b0, 91, identity_offset(91), identity_slope(), "level 91 after the adaptation blocks");
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS at the end");
    equal_halves = 1'b0;

    // WINDOW WRITE AFTER THE UPDATES
    table_load(0, 1'b1, 116, identity_offset(116) - (32'd400 << (acc_width - 20)), identity_slope() + (32'd300 << (acc_width - 17)));
    level_traffic(0, 116, 200);
    repeat (100) @(negedge clk);
  endtask

  // DIRECTED RUN: CORE RESET
  task automatic run_reset_core();
    logic [31:0] data;
    read_acc_width();
    watchdog_edges = 40000;
    mode = 2;
    power_up(64, 5);
    wait_valid();

    // CONFIGURATION THAT THE RESET MUST CLEAR
    reg_write(ADDR_CTRL, ctrl_word(1'b0, 5, 8, 20));
    reg_write(ADDR_MON_THRESHOLD, 32'hCAFE_0001);
    table_load(9, 1'b0, 120, identity_offset(120) + (32'h5 << (acc_width - 20)), identity_slope() + (32'h3 << (acc_width - 17)));
    level_traffic(9, 120, 100);
    reg_write(ADDR_WIN_LO, 32'h0001_2345);
    reg_write(ADDR_WIN_HI, 32'h0005_4321);
    reg_write(ADDR_CTRL, ctrl_word(1'b0, 3, 5, 16));
    equal_halves = 1'b1;
    repeat (16) @(negedge clk);
    reg_write(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17));
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING | CTRL_REJECT, ALL_BITS, "STATUS before the core reset");
    repeat (230) @(negedge clk);

    // MID-TRAFFIC RESET, THEN AN ACCESS IN THE FIRST CYCLE AFTER IT
    core_reset(12);
    equal_halves = 1'b0;
    @(negedge reg_clk);
    csr_raise(1'b0, ADDR_MON_THRESHOLD, '0);
    csr_wait_ack();
    csr_release();
    if (last_ack_edge <= release_edge + SERVE_EDGE)
      fail("the access after rst_n was acknowledged during initialisation");
    if (last_rdata !== 32'h0)
      fail($sformatf("MON_THRESHOLD read after rst_n = 0x%08h, expected its reset value", last_rdata));
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after rst_n");
    reg_check(ADDR_CTRL, CTRL_RESET, ALL_BITS, "CTRL after rst_n");
    reg_check(ADDR_ACTIVE_CTRL, CTRL_RESET, ALL_BITS, "ACTIVE_CTRL after rst_n");
    reg_check(ADDR_BLOCK_COUNT, 32'h0, ALL_BITS, "BLOCK_COUNT after rst_n");
    reg_check(ADDR_CONVERGED, 32'h0, ALL_BITS, "CONVERGED after rst_n");
    reg_check(ADDR_MON_RESULT + 16'd36, 32'h0, ALL_BITS, "MON_RESULT[9] after rst_n");
    reg_check(ADDR_WIN_LO, 32'h0, ALL_BITS, "WIN_LO after rst_n");
    reg_check(ADDR_WIN_HI, 32'h0, ALL_BITS, "WIN_HI after rst_n");
    reg_check(ADDR_WIN_CMD, 32'h0, ALL_BITS, "WIN_CMD after rst_n");
    window_check(9, 1'b0, 120, identity_offset(120), identity_slope(), "level 120 of channel 9 half A after rst_n");
    level_traffic(9, 120, 100);

    // RESET WHILE THE ACKNOWLEDGE IS HIGH
    port_idle();
    @(negedge reg_clk);
    csr_raise(1'b1, ADDR_MON_THRESHOLD, 32'h600D_F00D);
    csr_wait_ack();
    fork
      core_reset(10);
    join_none
    repeat (6) @(negedge reg_clk);
    if (!csr_ack)
      fail("csr_ack was taken back by rst_n");
    csr_release();
    reg_check(ADDR_MON_THRESHOLD, 32'h0, ALL_BITS, "MON_THRESHOLD written before rst_n, read after it");
    reg_write(ADDR_MON_THRESHOLD, 32'h0000_7A5E);
    reg_check(ADDR_MON_THRESHOLD, 32'h0000_7A5E, ALL_BITS, "MON_THRESHOLD written after rst_n");
    wait_valid();

    // REQUESTS RAISED DURING RESET AND INITIALISATION
    fork
      core_reset(30);
    join_none
    repeat (15) @(negedge clk);
    reg_write(ADDR_MON_THRESHOLD, 32'h0BEE_F123);
    if (last_ack_edge <= release_edge + SERVE_EDGE)
      fail("the write raised during rst_n was acknowledged before the core left initialisation");
    reg_check(ADDR_MON_THRESHOLD, 32'h0BEE_F123, ALL_BITS, "write raised during rst_n, served after it");
    fork
      core_reset(20);
    join_none
    repeat (60) @(negedge clk);
    reg_check(ADDR_ACTIVE_CTRL, CTRL_RESET, ALL_BITS, "read raised during initialisation");
    if (last_ack_edge <= release_edge + SERVE_EDGE)
      fail("the read raised during initialisation was acknowledged too early");
    reg_check(ADDR_MON_THRESHOLD, 32'h0, ALL_BITS, "MON_THRESHOLD after the third rst_n");
    wait_valid();
    repeat (50) @(negedge clk);
  endtask

  // DIRECTED RUN: REGISTER-PORT RESET
  task automatic run_reset_reg();
    logic [31:0] count_before;
    logic [31:0] data;
    read_acc_width();
    watchdog_edges = 30000;
    mode = 2;
    equal_halves = 1'b1;
    power_up(64, 5);
    wait_valid();
    reg_write(ADDR_MON_THRESHOLD, 32'h1357_2468);
    reg_write(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17));
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING, ALL_BITS, "STATUS while adapting");
    reg_read(ADDR_BLOCK_COUNT, count_before);

    // REQUEST RAISED AND HELD INSIDE THE RESET
    port_idle();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    csr_raise(1'b1, ADDR_MON_THRESHOLD, 32'h2222_2222);
    repeat (8) @(negedge reg_clk);
    if (csr_ack)
      fail("csr_ack high during reg_rst_n");
    csr_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
    if (csr_ack)
      fail("csr_ack high after reg_rst_n with no request");
    reg_check(ADDR_MON_THRESHOLD, 32'h1357_2468, ALL_BITS, "write requested only inside reg_rst_n");

    // RESET AFTER A READ WAS ACKNOWLEDGED
    port_idle();
    @(negedge reg_clk);
    csr_raise(1'b0, ADDR_MON_THRESHOLD, '0);
    csr_wait_ack();
    if (last_rdata !== 32'h1357_2468)
      fail($sformatf("read before reg_rst_n = 0x%08h", last_rdata));
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    if (csr_ack || csr_rdata !== 32'h0)
      fail($sformatf("reg_rst_n left csr_ack %b and csr_rdata 0x%08h", csr_ack, csr_rdata));
    csr_req = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // RESET AFTER A WRITE WAS ACKNOWLEDGED, THEN AN ACCESS IN THE FIRST CYCLE AFTER IT
    port_idle();
    @(negedge reg_clk);
    csr_raise(1'b1, ADDR_MON_THRESHOLD, 32'h3333_4444);
    csr_wait_ack();
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge reg_clk);
    if (csr_ack)
      fail("csr_ack high four cycles into reg_rst_n");
    reg_rst_n = 1'b1;
    csr_raise(1'b0, ADDR_MON_THRESHOLD, '0);
    csr_wait_ack();
    csr_release();
    if (last_rdata !== 32'h3333_4444)
      fail($sformatf("the write acknowledged before reg_rst_n did not stand: MON_THRESHOLD = 0x%08h", last_rdata));
    reg_write(ADDR_MON_THRESHOLD, 32'h5555_6666);
    reg_check(ADDR_MON_THRESHOLD, 32'h5555_6666, ALL_BITS, "write after reg_rst_n");

    // CORE DOMAIN UNTOUCHED
    reg_check(ADDR_CTRL, ctrl_word(1'b1, 4, 6, 17), ALL_BITS, "CTRL across reg_rst_n");
    reg_check(ADDR_ACTIVE_CTRL, ctrl_word(1'b1, 4, 6, 17), ALL_BITS, "ACTIVE_CTRL across reg_rst_n");
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING, ALL_BITS, "STATUS across reg_rst_n");
    reg_read(ADDR_BLOCK_COUNT, data);
    if (data <= count_before)
      fail($sformatf("BLOCK_COUNT stopped across reg_rst_n (%0d then %0d)", count_before, data));
    reg_write(ADDR_CTRL, ctrl_word(1'b0, 4, 6, 17));
    poll_status(INIT_DONE, ALL_BITS, 20, "adaptation stops");
    equal_halves = 1'b0;
    repeat (100) @(negedge clk);
  endtask

  // DIRECTED RUN: RESET SWEEP
  int sweep_core_x = 0;
  bit sweep_core_busy = 1'b0;

  task automatic sweep_core_pulse(input int delay);
    repeat (delay) @(negedge clk);
    sweep_core_x = cycle + 1;
    core_reset(8);
    sweep_core_busy = 1'b0;
  endtask

  // One transfer, with a reset that starts at reg_clk cycle start of it.
  task automatic sweep_step(input bit write, input int kind, input int start);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit either;
    bit ack_seen;
    bit aborted;
    bit done;
    int phase;
    int step;
    int ack_edge;
    int reg_release;
    bit with_core;
    bit with_reg;

    with_reg = (kind != 1);
    with_core = (kind != 0);
    old_value = ($urandom & 32'h7FFF_FFFE) | 32'h1;
    new_value = ~old_value;
    wait_valid();
    reg_write(ADDR_MON_THRESHOLD, old_value);

    port_idle();
    @(negedge reg_clk);
    csr_raise(write, ADDR_MON_THRESHOLD, new_value);
    step = 0;
    phase = 1;
    ack_seen = 1'b0;
    aborted = 1'b0;
    done = 1'b0;
    rdata = '0;
    ack_edge = 0;
    reg_release = -1;
    while (!done) begin
      if (!aborted) begin
        if (phase == 1 && csr_ack) begin
          ack_seen = 1'b1;
          rdata = csr_rdata;
          ack_edge = cycle;
          csr_req = 1'b0;
          phase = 2;
        end else if (phase == 2 && !csr_ack)
          phase = 3;
      end
      if (step == start) begin
        if (with_core) begin
          sweep_core_busy = 1'b1;
          fork
            sweep_core_pulse(with_reg ? 0 : $urandom_range(9, 0));
          join_none
        end
        if (with_reg) begin
          reg_rst_n = 1'b0;
          csr_req = 1'b0;
          aborted = 1'b1;
          reg_release = step + 4;
        end
      end
      if (aborted && step == reg_release)
        reg_rst_n = 1'b1;
      if (aborted)
        done = step >= reg_release + 3 && !csr_ack;
      else
        done = phase == 3 && step >= start;
      if (!done) begin
        @(negedge reg_clk);
        step++;
        if (step > CSR_TIMEOUT)
          fatal($sformatf("reset sweep kind %0d start %0d: the transfer never finished", kind, start));
      end
    end
    while (sweep_core_busy)
      @(negedge clk);

    // OUTCOME OF THE INTERRUPTED TRANSFER
    either = 1'b0;
    expected = old_value;
    if (kind == 0) begin
      if (write) begin
        expected = new_value;
        either = !ack_seen;
      end else if (ack_seen && rdata !== old_value)
        fail($sformatf("read before reg_rst_n at cycle %0d returned 0x%08h, expected 0x%08h", start, rdata, old_value));
    end else if (kind == 1) begin
      if (!ack_seen)
        fail("no acknowledge for a transfer across rst_n");
      else if (ack_edge <= sweep_core_x + ACK_REACH) begin
        expected = 32'h0;
        if (!write && rdata !== old_value)
          fail($sformatf("read performed before rst_n returned 0x%08h, expected 0x%08h", rdata, old_value));
      end else if (ack_edge > release_edge + SERVE_EDGE) begin
        expected = write ? new_value : 32'h0;
        if (!write && rdata !== 32'h0)
          fail($sformatf("read performed after rst_n returned 0x%08h, expected the reset value", rdata));
      end else
        fail($sformatf("acknowledge at edge R+%0d, inside rst_n or initialisation", ack_edge - release_edge));
    end else begin
      expected = 32'h0;
      if (!write && ack_seen && rdata !== old_value)
        fail($sformatf("read before both resets returned 0x%08h, expected 0x%08h", rdata, old_value));
    end

    // NEXT TRANSFER
    reg_read(ADDR_MON_THRESHOLD, rdata);
    if (rdata !== expected && !(either && rdata === old_value))
      fail($sformatf("%s with %s at reg_clk cycle %0d: MON_THRESHOLD = 0x%08h, expected 0x%08h%s",
                     write ? "write" : "read", kind == 0 ? "reg_rst_n" : (kind == 1 ? "rst_n" : "both resets"), start,
                     rdata, expected, either ? $sformatf(" or 0x%08h", old_value) : ""));
  endtask

  task automatic run_reset_sweep();
    read_acc_width();
    watchdog_edges = 60000;
    adc_a_code = {6{$urandom}};
    adc_b_code = {6{$urandom}};
    csr_addr = 16'($urandom);
    csr_wdata = $urandom;
    csr_write = 1'($urandom);
    mode = 2;
    power_up(8, 4);
    wait_valid();
    reg_write(ADDR_MON_THRESHOLD, 32'h0000_0042);
    reg_check(ADDR_MON_THRESHOLD, 32'h0000_0042, ALL_BITS, "first transfer after both resets at their minimum");

    for (int write = 1; write >= 0; write--)
      for (int kind = 0; kind < 3; kind++)
        for (int start = 0; start < 10; start++)
          sweep_step(1'(write), kind, start);

    wait_valid();
    reg_write(ADDR_MON_THRESHOLD, 32'h0000_0099);
    reg_check(ADDR_MON_THRESHOLD, 32'h0000_0099, ALL_BITS, "transfer after the sweep");
    repeat (20) @(negedge clk);
  endtask

  // DIRECTED RUN: SLOPE RANGE
  // Channel 0 sits at code 3551 (level 110, residual 31) in both halves, the DC input of the
  // loop's worst mode. The halves' offsets are split by 398 output LSBs around identity, so the
  // first update moves each slope by about 6 output LSBs per residual LSB, past the old range.
  task automatic run_slope_range();
    int k;
    int block_size;
    longint magnitude [0:10];
    longint limit;
    logic [31:0] count_start;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] words [0:1][0:1];
    longint sum;

    read_acc_width();
    k = (k_max < 12) ? k_max : 12;
    block_size = 1 << k;
    watchdog_edges = 11 * (block_size + 200) + 20000;
    mode = 0;
    adc_a_code = {16{12'd3551}};
    adc_b_code = {16{12'd3551}};
    power_up(64, 5);
    wait_valid();

    // TABLES SPLIT AROUND IDENTITY
    window_write(0, 1'b0, 110, identity_offset(110) + (32'd199 << (acc_width - 16)), identity_slope());
    window_write(0, 1'b1, 110, identity_offset(110) - (32'd199 << (acc_width - 16)), identity_slope());
    reg_check(ADDR_STATUS, INIT_DONE, ALL_BITS, "STATUS after the window writes");
    repeat (40) @(negedge clk);
    if (dout_sample[13:0] !== 14'd14204)
      fail($sformatf("channel 0 dout %0d before adaptation, expected 14204", dout_sample[13:0]));

    // ADAPTATION WITH THE STEPS AT THEIR LOWER LIMITS
    reg_read(ADDR_BLOCK_COUNT, count_start);
    reg_write(ADDR_CTRL, ctrl_word(1'b1, k, k + 2, k + 13));
    reg_check(ADDR_STATUS, INIT_DONE | ADAPTING, ALL_BITS, "STATUS while adapting");
    for (int block = 1; block <= 10; block++) begin
      do
        reg_read(ADDR_BLOCK_COUNT, count);
      while (count < count_start + 32'(block));
      if (count != count_start + 32'(block))
        fail($sformatf("BLOCK_COUNT %0d passed block %0d before it was read", count - count_start, block));
      reg_read(ADDR_MON_RESULT, result);

      // Every sample of a block sees the same tables, so the sum is 2^k e^2.
      magnitude[block] = 0;
      while ((magnitude[block] + 1) * (magnitude[block] + 1) * block_size <= longint'(result))
        magnitude[block]++;
      if (magnitude[block] * magnitude[block] * block_size != longint'(result))
        fail($sformatf("block %0d: MON_RESULT[0] %0d is not 2^%0d e^2", block, result, k));
      $display("slope_range: block %0d, MON_RESULT[0] %0d, |e| %0d", block, result, magnitude[block]);
      if (block == 1 && magnitude[block] != 398)
        fail($sformatf("block 1: |e| = %0d, expected 398", magnitude[block]));
      if (block > 1) begin
        limit = (44 * magnitude[block - 1] + 99) / 100 + 1;
        if (magnitude[block] > limit)
          fail($sformatf("block %0d: |e| = %0d after %0d, above the loop-gain bound %0d",
                         block, magnitude[block], magnitude[block - 1], limit));
      end
    end

    // SETTLED OUTPUT AND THE HALVES' SUM
    reg_write(ADDR_CTRL, ctrl_word(1'b0, k, k + 2, k + 13));
    poll_status(INIT_DONE, ALL_BITS, 2 * block_size / 100 + 20, "adaptation stops");
    repeat (40) @(negedge clk);
    if (dout_sample[13:0] !== 14'd14204)
      fail($sformatf("channel 0 dout %0d after the loop settled, expected 14204", dout_sample[13:0]));
    for (int half = 0; half < 2; half++) begin
      reg_write(ADDR_WIN_CMD, win_cmd(1'b0, 0, 1'(half), 110));
      reg_read(ADDR_WIN_LO, words[half][0]);
      reg_read(ADDR_WIN_HI, words[half][1]);
    end
    sum = longint'($signed(sext_w(words[0][0]))) + longint'($signed(sext_w(words[1][0])));
    if (sum != 2 * longint'(identity_offset(110)))
      fail($sformatf("offset_acc of level 110: A 0x%08h plus B 0x%08h is not twice identity", words[0][0], words[1][0]));
    sum = longint'($signed(sext_w(words[0][1]))) + longint'($signed(sext_w(words[1][1])));
    if (sum != 2 * longint'(identity_slope()))
      fail($sformatf("slope_acc of level 110: A 0x%08h plus B 0x%08h is not twice identity", words[0][1], words[1][1]));
    repeat (20) @(negedge clk);
  endtask

  // TEST SELECTION
  initial begin
    for (int channel = 0; channel < 16; channel++) begin
      special_on[channel] = 1'b0;
      special_level[channel] = 127;
      new_seen[channel] = 1'b0;
    end
    for (int index = 0; index < 32; index++)
      expect_ring[index] = '0;
    table_identity();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    void'($urandom(seed));
    fork
      begin
        forever begin
          #(clk_period / 2.0) clk = 1'b1;
          #(clk_period / 2.0) clk = 1'b0;
        end
      end
      begin
        // A start offset that moves with the seed, and a period 0.07% long, sweep the
        // register-port edges across the clk phases within every run.
        #(0.3 + ((seed * 618) % 1000) / 1000.0);
        forever begin
          reg_clk = 1'b1;
          #(REG_HIGH_PS / 1000.0);
          reg_clk = 1'b0;
          #(REG_LOW_PS / 1000.0);
        end
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "hits", "collide", "dc", "sine", "noise", "retune": run_vectors(test_name);
      "csr": run_csr();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_sweep": run_reset_sweep();
      "slope_range": run_slope_range();
      default: fatal({"unknown test ", test_name});
    endcase
    finish_run();
  end
endmodule
