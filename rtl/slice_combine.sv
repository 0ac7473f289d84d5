// Channel combine: output sample, error and LMS accept from the two halves.

module slice_combine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               window,        // ctl_window captured with the sample at S4
  input  logic signed [26:0] y_a,
  input  logic signed [26:0] y_b,
  input  logic [6:0]         level_a,
  input  logic [6:0]         level_b,
  input  logic [4:0]         residual_a,
  input  logic [4:0]         residual_b,
  output logic               accept,        // S5
  output logic signed [11:0] error,         // S5
  output logic [5:0]         regressor,     // S5, h = r_a + r_b
  output logic [13:0]        out_sample,    // S6
  output logic [11:0]        out_error      // S6
);

  logic signed [27:0] y_a_wide;
  logic signed [27:0] y_b_wide;
  logic signed [27:0] sum;
  logic signed [27:0] difference;
  logic signed [16:0] average;
  logic signed [17:0] half_difference;
  logic [13:0]        sample;
  logic signed [11:0] error_next;
  logic [13:0]        sample_s5;

  assign y_a_wide = {y_a[26], y_a};
  assign y_b_wide = {y_b[26], y_b};

  // AVERAGE
  assign sum = y_a_wide + y_b_wide + 28'sd1024;
  assign average = 17'(sum >>> 11);

  always_comb begin
    if (average < 17'sd0) begin
      sample = 14'd0;
    end else if (average > 17'sd16383) begin
      sample = 14'd16383;
    end else begin
      sample = average[13:0];
    end
  end

  // DIFFERENCE
  assign difference = y_a_wide - y_b_wide + 28'sd512;
  assign half_difference = 18'(difference >>> 10);

  always_comb begin
    if (half_difference < -18'sd2048) begin
      error_next = -12'sd2048;
    end else if (half_difference > 18'sd2047) begin
      error_next = 12'sd2047;
    end else begin
      error_next = half_difference[11:0];
    end
  end

  // S5 ERROR STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= window && level_a == level_b;
    end
  end

  always_ff @(posedge clk) begin
    sample_s5 <= sample;
    error <= error_next;
    regressor <= {1'b0, residual_a} + {1'b0, residual_b};
  end

  // S6 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_sample <= sample_s5;
    out_error <= error;
  end

endmodule
