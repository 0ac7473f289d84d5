// Table lane: per-level lookup and interpolation of one half's code.

module slice_table_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [11:0]        code,
  input  logic               init_write,
  input  logic [6:0]         init_level,
  input  logic               update_write,
  input  logic [6:0]         update_level,
  input  logic [36:0]        update_word,     // {slope_t, offset_t}
  output logic signed [26:0] y,
  output logic [6:0]         level,
  output logic [4:0]         residual
);

  localparam logic [16:0] IDENTITY_SLOPE = 17'd4096;

  logic [11:0] code_s0;
  logic [6:0]  level_s1;
  logic [4:0]  residual_s1;
  logic        bypass_s1;
  logic [36:0] bypass_word_s1;
  logic [6:0]  level_s2;
  logic [4:0]  residual_s2;
  logic [36:0] word_s2;
  logic [6:0]  level_s3;
  logic [4:0]  residual_s3;
  logic signed [19:0] offset_s3;
  logic signed [21:0] product_s3;

  logic        write_enable;
  logic [6:0]  write_address;
  logic [36:0] write_word;
  logic [36:0] read_word;
  logic        bypass_clk;

  // S0 INPUT REGISTER
  always_ff @(posedge clk) begin
    code_s0 <= code;
  end

  // TABLE WRITE PORT
  assign write_enable = init_write | update_write;
  assign write_address = init_write ? init_level : update_level;
  assign write_word = init_write ? {IDENTITY_SLOPE, 2'b00, init_level, 11'd0} : update_word;

  // S1 TABLE READ
  sram_128x64 #(
    .LOW_WIDTH  (20),
    .HIGH_WIDTH (17)
  ) u_table (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (code_s0[11:5]),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word)
  );

  // The compare uses the write port's own enable and address, so the lane never depends on
  // the SRAM's read-during-write behaviour.
  always_ff @(posedge clk) begin
    bypass_s1 <= write_enable && write_address == code_s0[11:5];
    level_s1 <= code_s0[11:5];
    residual_s1 <= code_s0[4:0];
  end

  clock_gate u_bypass_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word_s1 <= write_word;
  end

  // S2 TABLE WORD
  always_ff @(posedge clk) begin
    word_s2 <= bypass_s1 ? bypass_word_s1 : read_word;
    level_s2 <= level_s1;
    residual_s2 <= residual_s1;
  end

  // S3 SLOPE TIMES RESIDUAL
  always_ff @(posedge clk) begin
    product_s3 <= $signed({{5{word_s2[36]}}, word_s2[36:20]}) * $signed({17'd0, residual_s2});
    offset_s3 <= $signed(word_s2[19:0]);
    level_s3 <= level_s2;
    residual_s3 <= residual_s2;
  end

  // S4 CORRECTED VALUE
  always_ff @(posedge clk) begin
    y <= $signed({offset_s3[19], offset_s3, 6'd0}) + $signed({{5{product_s3[21]}}, product_s3});
    level <= level_s3;
    residual <= residual_s3;
  end

endmodule
