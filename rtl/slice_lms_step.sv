// LMS step of one channel, added by half B and subtracted by half A.

module slice_lms_step #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   accept,          // edge n+7
  input  logic                   step_enable,     // accept of the sample at edge n+8
  input  logic signed [11:0]     error,
  input  logic [5:0]             regressor,
  input  logic [4:0]             mu_offset,
  input  logic [4:0]             mu_slope,
  output logic [2*ACC_WIDTH-1:0] step             // {slope, offset}, edge n+9
);

  localparam int W = ACC_WIDTH;

  // The register block keeps mu_offset within K_MIN+2 .. W-17 and mu_slope within
  // K_MIN+13 .. W-6, so the shift counts W-16-mu_offset and W-6-mu_slope fit these widths.
  localparam int OFFSET_SHIFT_BITS = $clog2(W - 21);
  localparam int SLOPE_SHIFT_BITS  = $clog2(W - 22);

  logic [OFFSET_SHIFT_BITS-1:0] offset_shift;
  logic [SLOPE_SHIFT_BITS-1:0]  slope_shift;
  logic signed [17:0]           product;
  logic signed [W-1:0]          offset_step;
  logic signed [W-1:0]          slope_step;
  logic                         product_clk;
  logic                         step_clk;

  assign offset_shift = OFFSET_SHIFT_BITS'(5'(W - 16) - mu_offset);
  assign slope_shift = SLOPE_SHIFT_BITS'(5'(W - 6) - mu_slope);

  // E TIMES H AND OFFSET STEP
  clock_gate u_product_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= $signed({{6{error[11]}}, error}) * $signed({12'd0, regressor});
    offset_step <= $signed({{(W-12){error[11]}}, error}) <<< offset_shift;
  end

  // SLOPE STEP
  assign slope_step = $signed({{(W-18){product[17]}}, product}) <<< slope_shift;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (step_enable),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= {slope_step, offset_step};
  end

endmodule
