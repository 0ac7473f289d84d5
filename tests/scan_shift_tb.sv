// Shifts a pseudo-random pattern through every scan chain of a gate-level netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table written by scripts/scan_chains.py from the netlist
  `include "scan_chains.svh"

  localparam int PERIOD = 10;        // ns, both clocks at 100 MHz in shift
  localparam int MAX_CYCLES = 1 << 16;
  localparam int HEAD_BITS = 64;     // pattern head searched for at scan_out

`ifdef SCAN_TOP
  localparam int PORTS = 5;
`else
  localparam int PORTS = 4;
`endif

  logic             clk = 1'b1;
  logic             reg_clk = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // CLOCKS
  // reg_clk lags clk by 3 ns, so that the two domains never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3;
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DESIGN
  // Resets are held inactive and test_mode is set. No flop has an asynchronous reset, so with
  // scan_en high the functional reset cannot reach a chain.
`ifdef SCAN_TOP
  thaw_lin dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .adc_a_code  ('0),
    .adc_b_code  ('0),
    .dout_sample (),
    .dout_valid  (),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    ('0),
    .csr_wdata   ('0),
    .csr_ack     (),
    .csr_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  lin_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .code_a        ('0),
    .code_b        ('0),
    .ctl_window    (1'b0),
    .ctl_update    (1'b0),
    .ctl_mu_offset ('0),
    .ctl_mu_slope  ('0),
    .coef_valid    (1'b0),
    .coef_write    (1'b0),
    .coef_lane     ('0),
    .coef_level    ('0),
    .coef_wdata    ('0),
    .coef_rdata    (),
    .out_sample    (),
    .out_error     (),
    .out_valid     (),
    .out_window    (),
    .stat_ready    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // SHIFT
  // Each chain takes a new bit and gives up its oldest on the falling edge of its own clock.
  // Bit t goes in ahead of rising edge t, and the bit read ahead of edge t left the chain's
  // last flop on edge t-1, so a chain of length L returns bit t-L there.
  bit          sent [CHAINS][MAX_CYCLES];
  bit          received [CHAINS][MAX_CYCLES];
  logic [31:0] pattern [CHAINS];
  int          cycle [2];
  int          cycles;

  function automatic logic [31:0] next_pattern(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic shift(bit clock);
    if (cycle[clock] >= cycles) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock) begin
        received[chain][cycle[clock]] = scan_out[CHAIN_OUT[chain]];
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][cycle[clock]] = pattern[chain][0];
        scan_in[CHAIN_IN[chain]] = pattern[chain][0];
      end
    end
    cycle[clock]++;
  endtask

  always @(negedge clk) begin
    shift(1'b0);
  end

  always @(negedge reg_clk) begin
    shift(1'b1);
  end

  // CHECK
  initial begin
    int seed;
    int longest;
    int shifted;
    int failures;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e37_79b9 * (seed + chain + 1);
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // Every chain is filled with the pattern and then emptied once, so every flop of the
    // longest chain carries pattern bits out.
    cycles = 2 * longest + HEAD_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("Shifting %0d cycles, seed %0d", cycles, seed);
    wait (cycle[0] >= cycles && cycle[1] >= cycles);

    shifted = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      int measured;
      bit measured_inverts;
      bit passed;
      string clock_name;

      length = CHAIN_LENGTH[chain];
      errors = 0;
      for (int t = length; t < cycles; t++) begin
        if (received[chain][t] != (sent[chain][t - length] ^ CHAIN_INVERTS[chain])) begin
          errors++;
        end
      end

      // The delay at which the pattern's head first appears, found without the chain table
      measured = -1;
      measured_inverts = 1'b0;
      for (int delay = 0; delay + HEAD_BITS <= cycles && measured < 0; delay++) begin
        bit flip;
        bit match;
        flip = received[chain][delay] ^ sent[chain][0];
        match = 1'b1;
        for (int bit_index = 1; bit_index < HEAD_BITS && match; bit_index++) begin
          if (received[chain][delay + bit_index] != (sent[chain][bit_index] ^ flip)) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
          measured_inverts = flip;
        end
      end

      passed = errors == 0 && measured == length && measured_inverts == CHAIN_INVERTS[chain];
      if (passed) begin
        shifted += length;
      end else begin
        failures++;
      end
      clock_name = CHAIN_CLOCK[chain] ? "reg_clk" : "clk";
      $display("%s chain %s clock %s length %0d measured %0d inverts %0d/%0d bit errors %0d",
               passed ? "PASS" : "FAIL", chain_name(chain), clock_name, length, measured,
               CHAIN_INVERTS[chain], measured_inverts, errors);
    end

    $display("FIGURE scan_flops_shifted %0d", shifted);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
