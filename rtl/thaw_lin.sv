// Thaw-LIN top level: eight channel slices and the logic that they share.
module thaw_lin #(
  parameter int ACC_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] adc_a_code,
  input  logic [191:0] adc_b_code,
  output logic [223:0] dout_sample,
  output logic         dout_valid,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  localparam int CW = 2 * ACC_WIDTH;  // coefficient word

  // Core reset and control
  logic                core_rst_sync_n;
  logic                core_rst_n;     // top's reset register
  logic [7:0]          column_rst_n;   // one copy a column
  logic                reg_rst_sync_n;
  logic                core_ready;
  logic                init_done;
  logic                adapting;
  logic [15:0]         pending_config;
  logic [15:0]         pending_next;
  logic [15:0]         active_config;
  logic [31:0]         block_count;
  logic [31:0]         threshold;
  logic [31:0]         threshold_stage;  // MON_THRESHOLD one edge later, to the monitors
  logic                ctl_window;
  logic                ctl_update;
  logic [4:0]          seq_mu_offset;  // the sequencer's active step sizes
  logic [4:0]          seq_mu_slope;
  logic [4:0]          ctl_mu_offset;  // the same, one edge later, to the slices
  logic [4:0]          ctl_mu_slope;

  // Register port
  logic                req_hold;
  logic                write_hold;
  logic [15:0]         addr_hold;
  logic [31:0]         wdata_hold;
  logic                access;
  logic                read_load;
  logic                core_ack;
  logic [31:0]         core_rdata;
  logic [31:0]         read_data;

  // Coefficient window
  logic                win_lo_write;
  logic                win_hi_write;
  logic                win_cmd_write;
  logic                window_start;
  logic                window_busy;
  logic                window_done;
  logic [ACC_WIDTH-1:0] win_lo;
  logic [ACC_WIDTH-1:0] win_hi;
  logic [12:0]         win_cmd;
  logic [7:0]          coef_valid;
  logic                coef_write;
  logic [1:0]          coef_lane;
  logic [6:0]          coef_level;
  logic [CW-1:0]       coef_wdata;
  logic [8*CW-1:0]     coef_rdata;

  // Data path
  logic [191:0]        code_a_c0;
  logic [191:0]        code_b_c0;
  logic [191:0]        code_a_c1;
  logic [191:0]        code_b_c1;
  logic [223:0]        sample_s6;
  logic [191:0]        error_s6;
  logic [7:0]          valid_s6;
  logic [7:0]          window_s6;
  logic [7:0]          stat_ready;
  logic [223:0]        sample_c2;
  logic [7:0]          valid_c2;
  logic [511:0]        mon_result;
  logic [15:0]         converged;
  logic [3:0]          scan_chain [0:8];

  // RESETS
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // The top's core logic, every slice and every monitor take the synchronised reset through
  // one register stage, so that all of them leave reset on the same edge. Each column (a
  // slice and the two monitors above it) has a copy of its own, placed near it, because the
  // clock gates there need the reset early in the cycle.
  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync_n;
  end

  for (genvar i = 0; i < 8; i++) begin : g_column_reset
    reset_copy u_copy (
      .clk       (clk),
      .rst_in_n  (core_rst_sync_n),
      .rst_out_n (column_rst_n[i])
    );
  end

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // INPUT CAPTURE
  input_capture u_capture_a (
    .clk      (clk),
    .code_in  (adc_a_code),
    .code_out (code_a_c0)
  );

  input_capture u_capture_b (
    .clk      (clk),
    .code_in  (adc_b_code),
    .code_out (code_b_c0)
  );

  for (genvar i = 0; i < 8; i++) begin : g_column
    input_transport u_transport (
      .clk        (clk),
      .code_a_in  (code_a_c0[24*i +: 24]),
      .code_b_in  (code_b_c0[24*i +: 24]),
      .code_a_out (code_a_c1[24*i +: 24]),
      .code_b_out (code_b_c1[24*i +: 24])
    );

    output_align u_align (
      .clk        (clk),
      .sample_in  (sample_s6[28*i +: 28]),
      .valid_in   (valid_s6[i]),
      .sample_out (sample_c2[28*i +: 28]),
      .valid_out  (valid_c2[i])
    );

    for (genvar j = 0; j < 2; j++) begin : g_channel
      convergence_monitor u_monitor (
        .clk       (clk),
        .rst_n     (column_rst_n[i]),
        .scan_en   (scan_en),
        .error     (error_s6[24*i + 12*j +: 12]),
        .window    (window_s6[i]),
        .threshold (threshold_stage),
        .result    (mon_result[32*(2*i + j) +: 32]),
        .converged (converged[2*i + j])
      );
    end
  end

  // SLICES
  // The slices are hardened once with no parameter override, so their own default ACC_WIDTH
  // must equal this one.
  assign scan_chain[0] = scan_in[3:0];

  lin_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .code_a        (code_a_c1[0 +: 24]),
    .code_b        (code_b_c1[0 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[0]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[0 +: CW]),
    .out_sample    (sample_s6[0 +: 28]),
    .out_error     (error_s6[0 +: 24]),
    .out_valid     (valid_s6[0]),
    .out_window    (window_s6[0]),
    .stat_ready    (stat_ready[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  lin_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (column_rst_n[1]),
    .code_a        (code_a_c1[24 +: 24]),
    .code_b        (code_b_c1[24 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[1]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[CW +: CW]),
    .out_sample    (sample_s6[28 +: 28]),
    .out_error     (error_s6[24 +: 24]),
    .out_valid     (valid_s6[1]),
    .out_window    (window_s6[1]),
    .stat_ready    (stat_ready[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  lin_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (column_rst_n[2]),
    .code_a        (code_a_c1[48 +: 24]),
    .code_b        (code_b_c1[48 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[2]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[2*CW +: CW]),
    .out_sample    (sample_s6[56 +: 28]),
    .out_error     (error_s6[48 +: 24]),
    .out_valid     (valid_s6[2]),
    .out_window    (window_s6[2]),
    .stat_ready    (stat_ready[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  lin_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (column_rst_n[3]),
    .code_a        (code_a_c1[72 +: 24]),
    .code_b        (code_b_c1[72 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[3]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[3*CW +: CW]),
    .out_sample    (sample_s6[84 +: 28]),
    .out_error     (error_s6[72 +: 24]),
    .out_valid     (valid_s6[3]),
    .out_window    (window_s6[3]),
    .stat_ready    (stat_ready[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  lin_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (column_rst_n[4]),
    .code_a        (code_a_c1[96 +: 24]),
    .code_b        (code_b_c1[96 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[4]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[4*CW +: CW]),
    .out_sample    (sample_s6[112 +: 28]),
    .out_error     (error_s6[96 +: 24]),
    .out_valid     (valid_s6[4]),
    .out_window    (window_s6[4]),
    .stat_ready    (stat_ready[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

  lin_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (column_rst_n[5]),
    .code_a        (code_a_c1[120 +: 24]),
    .code_b        (code_b_c1[120 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[5]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[5*CW +: CW]),
    .out_sample    (sample_s6[140 +: 28]),
    .out_error     (error_s6[120 +: 24]),
    .out_valid     (valid_s6[5]),
    .out_window    (window_s6[5]),
    .stat_ready    (stat_ready[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6])
  );

  lin_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (column_rst_n[6]),
    .code_a        (code_a_c1[144 +: 24]),
    .code_b        (code_b_c1[144 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[6]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[6*CW +: CW]),
    .out_sample    (sample_s6[168 +: 28]),
    .out_error     (error_s6[144 +: 24]),
    .out_valid     (valid_s6[6]),
    .out_window    (window_s6[6]),
    .stat_ready    (stat_ready[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7])
  );

  lin_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (column_rst_n[7]),
    .code_a        (code_a_c1[168 +: 24]),
    .code_b        (code_b_c1[168 +: 24]),
    .ctl_window    (ctl_window),
    .ctl_update    (ctl_update),
    .ctl_mu_offset (ctl_mu_offset),
    .ctl_mu_slope  (ctl_mu_slope),
    .coef_valid    (coef_valid[7]),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata[7*CW +: CW]),
    .out_sample    (sample_s6[196 +: 28]),
    .out_error     (error_s6[168 +: 24]),
    .out_valid     (valid_s6[7]),
    .out_window    (window_s6[7]),
    .stat_ready    (stat_ready[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8])
  );

  // The reg_clk chain is stitched by the flow, so scan_in[4] has no reader and scan_out[4]
  // is tied low until then.
  assign scan_out = {1'b0, scan_chain[8]};

  // OUTPUT
  output_register u_output (
    .clk         (clk),
    .sample_in   (sample_c2),
    .valid_in    (valid_c2),
    .dout_sample (dout_sample),
    .dout_valid  (dout_valid)
  );

  // REGISTER PORT
  csr_port u_csr_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .scan_en    (scan_en),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_hold   (req_hold),
    .write_hold (write_hold),
    .addr_hold  (addr_hold),
    .wdata_hold (wdata_hold),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  csr_access u_csr_access (
    .clk         (clk),
    .scan_en     (scan_en),
    .req_hold    (req_hold),
    .core_ready  (core_ready),
    .window_hold (window_start),
    .window_busy (window_busy),
    .window_done (window_done),
    .read_data   (read_data),
    .access      (access),
    .read_load   (read_load),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  csr_bank #(.ACC_WIDTH(ACC_WIDTH)) u_csr_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .read_load      (read_load),
    .write_hold     (write_hold),
    .addr_hold      (addr_hold),
    .wdata_hold     (wdata_hold),
    .init_done      (init_done),
    .adapting       (adapting),
    .active_config  (active_config),
    .block_count    (block_count),
    .converged      (converged),
    .mon_result     (mon_result),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .win_cmd        (win_cmd),
    .read_data      (read_data),
    .pending_config (pending_config),
    .pending_next   (pending_next),
    .threshold      (threshold),
    .win_lo_write   (win_lo_write),
    .win_hi_write   (win_hi_write),
    .win_cmd_write  (win_cmd_write),
    .window_start   (window_start)
  );

  // SEQUENCER
  adapt_sequencer #(.ACC_WIDTH(ACC_WIDTH)) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stat_ready     (stat_ready),
    .pending_config (pending_config),
    .pending_next   (pending_next),
    .active_config  (active_config),
    .block_count    (block_count),
    .init_done      (init_done),
    .adapting       (adapting),
    .core_ready     (core_ready),
    .ctl_window     (ctl_window),
    .ctl_update     (ctl_update),
    .ctl_mu_offset  (seq_mu_offset),
    .ctl_mu_slope   (seq_mu_slope)
  );

  // THRESHOLD STAGE
  // MON_THRESHOLD reaches the 16 monitors through one register stage, which the flow holds in
  // the middle of the north strip through global placement (flow/thaw_lin/stages.tcl), so that
  // the comparator in each monitor sees only the stage's half of the broadcast: after run-10's
  // first ECO round the broadcast from the register block took 438 ps before the comparator's
  // 425 ps, and missed setup by 68.6 ps. CONVERGED compares MON_RESULT, latched at edge B+10,
  // with the stage's value on the next edge, so a MON_THRESHOLD write performed at edge B+9 or
  // earlier counts for the block.
  always_ff @(posedge clk) begin
    threshold_stage <= threshold;
  end

  // STEP SIZE STAGE
  // The step sizes reach the slices through one register stage, which the flow holds halfway
  // between the west block and slice 7 through global placement (flow/thaw_lin/stages.tcl), so
  // that neither half of the way runs the die's length in one cycle: in run-9's sign-off the
  // sequencer's active_config reached slice 7's ctl_mu_slope through 16 buffers along the south
  // strip and missed setup by 21.2 ps (34.9 ps after run-10's first ECO round). The slices'
  // rule that ctl_mu_* change only while no accepted sample lies between the error stage and
  // its accumulator write still holds one edge later: the active set changes only on a start
  // or write while stopped, or at UPDATE_TAKE, and after either ctl_window rises no earlier
  // than twelve edges later (PREPARE_START + 1, or the update's last ten edges and
  // PREPARE_CHAIN + 1).
  always_ff @(posedge clk) begin
    ctl_mu_offset <= seq_mu_offset;
    ctl_mu_slope <= seq_mu_slope;
  end

  // COEFFICIENT WINDOW
  coef_window #(.ACC_WIDTH(ACC_WIDTH)) u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wdata_hold    (wdata_hold[ACC_WIDTH-1:0]),
    .win_lo_write  (win_lo_write),
    .win_hi_write  (win_hi_write),
    .win_cmd_write (win_cmd_write),
    .window_start  (window_start),
    .slice_rdata   (coef_rdata),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .win_cmd       (win_cmd),
    .window_busy   (window_busy),
    .window_done   (window_done),
    .coef_valid    (coef_valid),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata)
  );

endmodule
