// Accumulator lane: read-modify-write of one half's coefficients with in-flight bypass.

module slice_acc_lane #(
  parameter int ACC_WIDTH = 32,
  parameter bit SUBTRACT  = 1'b0              // half A takes the step with the opposite sign
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   read_enable,
  input  logic [6:0]             read_address,
  input  logic                   write_enable,
  input  logic [6:0]             write_address,
  input  logic                   init_write,
  input  logic [6:0]             init_level,
  input  logic                   window_write,
  input  logic [2*ACC_WIDTH-1:0] window_word,
  input  logic [2*ACC_WIDTH-1:0] step,
  input  logic                   hit_near,
  input  logic                   hit_mid,
  input  logic                   hit_far,
  input  logic                   sum_enable,
  input  logic                   hold_enable,
  input  logic                   round_enable,
  input  logic                   window_round,
  input  logic [36:0]            window_table_word,
  output logic [2*ACC_WIDTH-1:0] read_word,
  output logic [36:0]            table_word
);

  localparam int W = ACC_WIDTH;

  logic [2*W-1:0] ram_word;
  logic [2*W-1:0] write_word;
  logic [2*W-1:0] identity_word;
  logic [2*W-1:0] base;
  logic [2*W-1:0] sum;
  logic [2*W-1:0] hold;          // sum written on the last edge
  logic [36:0]    rounded_word;
  logic           read_valid;
  logic           read_clk;
  logic           sum_clk;
  logic           hold_clk;
  logic           table_clk;

  // ACCUMULATOR SRAM
  assign identity_word = {5'b00001, {(W-5){1'b0}}, 2'b00, init_level, {(W-9){1'b0}}};

  always_comb begin
    if (init_write) begin
      write_word = identity_word;
    end else if (window_write) begin
      write_word = window_word;
    end else begin
      write_word = sum;
    end
  end

  sram_128x64 #(
    .LOW_WIDTH  (W),
    .HIGH_WIDTH (W)
  ) u_acc (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word)
  );

  // READ WORD
  always_ff @(posedge clk) begin
    read_valid <= read_enable;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // Distances 2 and 3 merge here, the newer first. The distance 3 word is written on the
  // read's own edge, so it is taken from hold and never from the SRAM.
  always_ff @(posedge read_clk) begin
    if (hit_mid) begin
      read_word <= sum;
    end else if (hit_far) begin
      read_word <= hold;
    end else begin
      read_word <= ram_word;
    end
  end

  // ACCUMULATE LOOP
  // Half A subtracts the step. A subtractor is the same adder with the step inverted and a
  // carry in, so the loop holds one adder and one mux in both lanes.
  assign base = hit_near ? sum : read_word;

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_enable),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum[2*W-1:W] <= SUBTRACT ? base[2*W-1:W] - step[2*W-1:W] : base[2*W-1:W] + step[2*W-1:W];
    sum[W-1:0] <= SUBTRACT ? base[W-1:0] - step[W-1:0] : base[W-1:0] + step[W-1:0];
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_enable),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sum;
  end

  // TABLE WORD
  slice_coef_round #(
    .ACC_WIDTH (W)
  ) u_round (
    .acc_word   (read_word),
    .table_word (rounded_word)
  );

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (round_enable),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_word <= window_round ? window_table_word : rounded_word;
  end

endmodule
