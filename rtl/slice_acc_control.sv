// Accumulator port control and hit detection for the two lanes of one channel.

module slice_acc_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,          // edge n+7
  input  logic [6:0] sample_level,    // S4, edge n+6
  input  logic       init_write,
  input  logic [6:0] init_level,
  input  logic       engine_read,
  input  logic [6:0] engine_level,
  input  logic [1:0] window_read,     // bit 0 half A, bit 1 half B
  input  logic [1:0] window_write,
  input  logic [6:0] window_level,
  output logic [1:0] read_enable,
  output logic [6:0] read_address,
  output logic [1:0] write_enable,
  output logic [6:0] write_address,
  output logic       step_enable,     // the sample at edge n+8 was accepted
  output logic       sum_enable,      // the sample at edge n+9 was accepted
  output logic       hold_enable,     // the sample at edge n+10 was accepted
  output logic       hit_near,        // distance 1, edge n+9
  output logic       hit_mid,         // distance 2, edge n+8
  output logic       hit_far          // distance 3, edge n+8
);

  // An accepted sample has one level in both halves, so one level pipeline serves both lanes.
  logic [6:0] level_read;     // edge n+7
  logic [6:0] level_step;     // edge n+8
  logic [6:0] level_add;      // edge n+9
  logic [6:0] level_write;    // edge n+10
  logic       accept_step;
  logic       accept_add;
  logic       accept_write;

  // SAMPLE PIPELINE
  always_ff @(posedge clk) begin
    level_read <= sample_level;
    level_step <= level_read;
    level_add <= level_step;
    level_write <= level_add;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_step <= 1'b0;
      accept_add <= 1'b0;
      accept_write <= 1'b0;
    end else begin
      accept_step <= accept;
      accept_add <= accept_step;
      accept_write <= accept_add;
    end
  end

  assign step_enable = accept_step;
  assign sum_enable = accept_add;
  assign hold_enable = accept_write;

  // HIT DETECTION
  always_ff @(posedge clk) begin
    hit_mid <= accept_add && level_add == level_read;
    hit_far <= accept_write && level_write == level_read;
    hit_near <= accept_add && level_add == level_step;
  end

  // READ PORT
  assign read_enable = {2{engine_read | accept}} | window_read;

  always_comb begin
    if (engine_read) begin
      read_address = engine_level;
    end else if (|window_read) begin
      read_address = window_level;
    end else begin
      read_address = level_read;
    end
  end

  // WRITE PORT
  assign write_enable = {2{init_write | accept_write}} | window_write;

  always_comb begin
    if (init_write) begin
      write_address = init_level;
    end else if (|window_write) begin
      write_address = window_level;
    end else begin
      write_address = level_write;
    end
  end

endmodule
