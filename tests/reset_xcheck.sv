`timescale 1ns/1ps

// Four-state reset check of thaw_lin from an unknown start, at the shortest legal resets.
module reset_xcheck;

  // SPECIFIED LIMITS
  localparam int RST_CYCLES     = 8;      // shortest rst_n, clk cycles
  localparam int REG_RST_CYCLES = 4;      // shortest reg_rst_n, reg_clk cycles
  localparam int SYNC_STAGES    = 3;      // two synchroniser flops and the slice reset register
  localparam int VALID_TIMEOUT  = 400;    // clk cycles after rst_n for dout_valid, R+137 expected

  // Control outputs are every output but the two data buses: dout_sample is undefined while
  // dout_valid is low and csr_rdata is read only while csr_ack is high, so neither is checked.
  // The control outputs are dout_valid, csr_ack and scan_out.
  localparam int CONTROL_OUTPUTS = 3;
  localparam int DATA_OUTPUTS    = 2;

  // CLOCKS
  // reg_clk runs at 100 MHz with an odd period and phase, so that its edges drift against clk.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.003 reg_clk = ~reg_clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [191:0] adc_a_code = '0;
  logic [191:0] adc_b_code = '0;
  logic [223:0] dout_sample;
  logic         dout_valid;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [4:0]   scan_out;

  thaw_lin dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_a_code  (adc_a_code),
    .adc_b_code  (adc_b_code),
    .dout_sample (dout_sample),
    .dout_valid  (dout_valid),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    (16'd0),
    .csr_wdata   (32'd0),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (5'd0),
    .scan_out    (scan_out)
  );

  // CONVERTER CODES
  always @(posedge clk) begin
    #0.1;
    for (int word = 0; word < 6; word++) begin
      adc_a_code[32*word +: 32] = $urandom;
      adc_b_code[32*word +: 32] = $urandom;
    end
  end

  // RESULTS
  int failures = 0;
  int banks_checked = 0;
  int reset_banks_checked = 0;
  int outputs_checked = 0;

  initial $timeformat(-9, 1, " ns", 0);

  function automatic void fail(string text);
    failures++;
    $display("FAIL %0t: %s", $realtime, text);
  endfunction

  // Called by the generated bank checks
  task automatic gate_in_reset(int index, string gate, logic enable);
    if (enable !== 1'b1) begin
      fail($sformatf("bank %0d %s: gate enable is %b in reset, so the reset cannot reach its bank",
                     index, gate, enable));
    end
  endtask

  task automatic bank_after_reset(int index, string gate, logic unknown);
    if (unknown !== 1'b0) begin
      fail($sformatf("bank %0d %s: a register is still unknown after reset", index, gate));
    end
  endtask

  task automatic reset_bank_at_end(int index, string gate, logic enable, logic unknown, logic seen);
    if (!seen) begin
      fail($sformatf("bank %0d %s: its reset was never seen to end", index, gate));
    end
    if (unknown !== 1'b0) begin
      fail($sformatf("bank %0d %s: a register is unknown once dout_valid is high", index, gate));
    end
    if ($isunknown(enable)) begin
      fail($sformatf("bank %0d %s: gate enable is unknown once dout_valid is high", index, gate));
    end
    banks_checked++;
    reset_banks_checked++;
  endtask

  task automatic plain_bank_at_end(int index, string gate, logic enable);
    if ($isunknown(enable)) begin
      fail($sformatf("bank %0d %s: gate enable is unknown once dout_valid is high", index, gate));
    end
    banks_checked++;
  endtask

  `include "gated_banks.svh"

  task automatic output_known(string name, logic [4:0] value, logic unknown, string moment);
    if (unknown) begin
      fail($sformatf("%s is %b %s", name, value, moment));
    end
    outputs_checked++;
  endtask

  task automatic check_outputs(string moment);
    outputs_checked = 0;
    output_known("dout_valid", 5'(dout_valid), $isunknown(dout_valid), moment);
    output_known("csr_ack", 5'(csr_ack), $isunknown(csr_ack), moment);
    output_known("scan_out", scan_out, $isunknown(scan_out), moment);
  endtask

  // SEQUENCE
  // Both resets start low with the clocks, from an unknown state everywhere, and each is
  // released after exactly its shortest length.
  int edge_from_r = -1;         // R is the first clk edge that samples rst_n high
  int valid_edge = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      edge_from_r++;
    end
  end

  always @(posedge dout_valid) begin
    valid_edge = edge_from_r;
  end

  initial begin
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #0.25 rst_n = 1'b1;
        repeat (SYNC_STAGES) @(posedge clk);
      end
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        #2.5 reg_rst_n = 1'b1;
        repeat (SYNC_STAGES) @(posedge reg_clk);
      end
    join
    @(negedge clk);
    check_outputs("after both resets");

    for (int cycle = 0; dout_valid !== 1'b1; cycle++) begin
      if (cycle == VALID_TIMEOUT) begin
        fail($sformatf("dout_valid did not rise within %0d clk cycles", VALID_TIMEOUT));
        break;
      end
      @(posedge clk);
    end
    $display("dout_valid rose after edge R+%0d", valid_edge);
    @(negedge clk);
    check_outputs("once dout_valid is high");
    check_gated_banks();

    $display("FIGURE banks_checked %0d", banks_checked);
    $display("FIGURE reset_banks_checked %0d", reset_banks_checked);
    $display("FIGURE outputs_checked %0d", outputs_checked);
    if (banks_checked != GATED_BANKS || reset_banks_checked != RESET_BANKS) begin
      fail($sformatf("checked %0d banks, %0d with a reset, of %0d and %0d listed", banks_checked,
                     reset_banks_checked, GATED_BANKS, RESET_BANKS));
    end
    if (outputs_checked != CONTROL_OUTPUTS || CONTROL_OUTPUTS + DATA_OUTPUTS != TOP_OUTPUTS) begin
      fail($sformatf("checked %0d control outputs, and %0d plus %0d data outputs of %0d",
                     outputs_checked, CONTROL_OUTPUTS, DATA_OUTPUTS, TOP_OUTPUTS));
    end
    $display("%s: %0d failures", failures ? "RESET_XCHECK FAIL" : "RESET_XCHECK PASS", failures);
    $finish;
  end

endmodule
