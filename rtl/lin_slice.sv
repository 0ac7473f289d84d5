// Channel slice of the linearizer, serving two channels of both half-converters.

module lin_slice #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [23:0]            code_a,
  input  logic [23:0]            code_b,
  input  logic                   ctl_window,
  input  logic                   ctl_update,
  input  logic [4:0]             ctl_mu_offset,
  input  logic [4:0]             ctl_mu_slope,
  input  logic                   coef_valid,
  input  logic                   coef_write,
  input  logic [1:0]             coef_lane,
  input  logic [6:0]             coef_level,
  input  logic [2*ACC_WIDTH-1:0] coef_wdata,
  output logic [2*ACC_WIDTH-1:0] coef_rdata,
  output logic [27:0]            out_sample,
  output logic [23:0]            out_error,
  output logic                   out_valid,
  output logic                   out_window,
  output logic                   stat_ready,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,    // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  localparam int W = ACC_WIDTH;

  logic           window_s4;
  logic           window_s5;
  logic [4:0]     mu_offset;
  logic [4:0]     mu_slope;
  logic           init_write;
  logic [6:0]     init_level;
  logic           init_ready;
  logic           valid_s1;
  logic           valid_s2;
  logic           valid_s3;
  logic           valid_s4;
  logic           engine_read;
  logic [6:0]     engine_read_level;
  logic           engine_round;
  logic           engine_write;
  logic [6:0]     engine_write_level;
  logic [6:0]     update_level;
  logic [3:0]     window_read;
  logic [3:0]     window_round;
  logic [3:0]     window_write;
  logic [6:0]     window_level;
  logic [2*W-1:0] window_word;
  logic [36:0]    window_table_word;
  logic [3:0][2*W-1:0] lane_word;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_s4 <= 1'b0;
    end else begin
      window_s4 <= ctl_window;
    end
  end

  always_ff @(posedge clk) begin
    mu_offset <= ctl_mu_offset;
    mu_slope <= ctl_mu_slope;
  end

  // INITIALISATION AND VALID FLAG
  slice_init u_init (
    .clk   (clk),
    .rst_n (rst_n),
    .write (init_write),
    .level (init_level),
    .ready (init_ready)
  );

  // A sample is valid when its table read, at S1, meets or follows the last initialisation write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      stat_ready <= 1'b0;
      out_valid <= 1'b0;
      window_s5 <= 1'b0;
      out_window <= 1'b0;
    end else begin
      valid_s1 <= init_ready;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      stat_ready <= valid_s4;
      out_valid <= stat_ready;
      window_s5 <= window_s4;
      out_window <= window_s5;
    end
  end

  // UPDATE ENGINE
  slice_update_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ctl_update  (ctl_update),
    .read        (engine_read),
    .read_level  (engine_read_level),
    .round       (engine_round),
    .write       (engine_write),
    .write_level (engine_write_level)
  );

  // COEFFICIENT WINDOW
  slice_window #(
    .ACC_WIDTH (W)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_write (coef_write),
    .coef_lane  (coef_lane),
    .coef_level (coef_level),
    .coef_wdata (coef_wdata),
    .lane_word  (lane_word),
    .coef_rdata (coef_rdata),
    .read       (window_read),
    .round      (window_round),
    .write      (window_write),
    .level      (window_level),
    .word       (window_word),
    .table_word (window_table_word)
  );

  assign update_level = engine_write ? engine_write_level : window_level;

  // CHANNELS
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    slice_channel #(
      .ACC_WIDTH (W)
    ) u_channel (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .code_a            (code_a[12*channel +: 12]),
      .code_b            (code_b[12*channel +: 12]),
      .window            (window_s4),
      .mu_offset         (mu_offset),
      .mu_slope          (mu_slope),
      .init_write        (init_write),
      .init_level        (init_level),
      .engine_read       (engine_read),
      .engine_level      (engine_read_level),
      .engine_round      (engine_round),
      .engine_write      (engine_write),
      .update_level      (update_level),
      .window_read       (window_read[2*channel +: 2]),
      .window_round      (window_round[2*channel +: 2]),
      .window_write      (window_write[2*channel +: 2]),
      .window_level      (window_level),
      .window_word       (window_word),
      .window_table_word (window_table_word),
      .out_sample        (out_sample[14*channel +: 14]),
      .out_error         (out_error[12*channel +: 12]),
      .read_word_a       (lane_word[2*channel]),
      .read_word_b       (lane_word[2*channel+1])
    );
  end

  // SCAN
  assign scan_out = 4'b0000;

endmodule
