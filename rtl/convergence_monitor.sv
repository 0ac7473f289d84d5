// Convergence monitor for one channel: saturating block sum of the squared error.
module convergence_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] error,
  input  logic        window,
  input  logic [31:0] threshold,
  output logic [31:0] result,
  output logic        converged
);

  logic        square_clk;
  logic        sum_clk;
  logic        result_clk;
  logic [11:0] magnitude;
  logic [22:0] row;
  logic [22:0] square_next;
  logic [22:0] square;
  logic        square_window;  // square holds a sample of a block
  logic        sum_window;     // sum holds the whole block after its last sample
  logic [23:0] low_next;
  logic [22:0] sum_low;
  logic        carry;          // carry out of sum_low, added to sum_high one edge later
  logic [9:0]  high_next;
  logic [8:0]  sum_high;
  logic        overflow;       // the sum has passed 2^32 - 1
  logic [9:0]  high_final;
  logic        block_end;
  logic [31:0] block_sum;
  logic        result_fresh;   // result was latched on the last edge

  // SQUARE
  clock_gate u_square_gate (
    .clk     (clk),
    .en      (window),
    .test_en (scan_en),
    .gclk    (square_clk)
  );

  // The square is summed from twelve rows, row i being magnitude bit i times
  // {magnitude[11:i+1], 2'b01} at weight 2^2i. This needs about half the partial products
  // of a 12 x 12 multiplier.
  assign magnitude = error[11] ? 12'(-error) : error;

  always_comb begin
    square_next = '0;
    for (int i = 0; i < 12; i++) begin
      row = ((23'(magnitude >> (i + 1)) << 2) | 23'd1) << (2 * i);
      square_next = square_next + (row & {23{magnitude[i]}});
    end
  end

  always_ff @(posedge square_clk) begin
    square <= square_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_window <= 1'b0;
      sum_window <= 1'b0;
    end else begin
      square_window <= window;
      sum_window <= square_window;
    end
  end

  // ACCUMULATE
  // The sum is split at the width of the square, and the carry out of the low part reaches
  // the high part one edge later, so the loop holds a 23-bit adder only. The sum wraps and a
  // sticky flag records the overflow. The saturated value is formed when the block ends.
  assign block_end = sum_window & ~square_window;
  assign low_next = {1'b0, sum_low} + {1'b0, square};
  assign high_next = {1'b0, sum_high} + 10'(carry);

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (square_window | block_end | ~rst_n),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n || block_end) begin
      sum_low <= '0;
      carry <= 1'b0;
      sum_high <= '0;
      overflow <= 1'b0;
    end else begin
      sum_low <= low_next[22:0];
      carry <= low_next[23];
      sum_high <= high_next[8:0];
      overflow <= overflow | high_next[9];
    end
  end

  // BLOCK RESULT
  // The last carry of the block is still pending on the edge that latches the result.
  // CONVERGED follows one edge after MON_RESULT, which keeps the comparator off the adders.
  // The threshold comes through the top's threshold stage, one edge after MON_THRESHOLD.
  assign high_final = {1'b0, sum_high} + 10'(carry);
  assign block_sum = (overflow | high_final[9]) ? '1 : {high_final[8:0], sum_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_fresh <= 1'b0;
    end else begin
      result_fresh <= block_end;
    end
  end

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (block_end | result_fresh | ~rst_n),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result <= '0;
      converged <= 1'b0;
    end else if (block_end) begin
      result <= block_sum;
    end else begin
      converged <= result < threshold;
    end
  end

endmodule
