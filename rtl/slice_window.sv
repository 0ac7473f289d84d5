// Slice side of the coefficient window: one level of one lane per command.

module slice_window #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        coef_valid,
  input  logic                        coef_write,
  input  logic [1:0]                  coef_lane,
  input  logic [6:0]                  coef_level,
  input  logic [2*ACC_WIDTH-1:0]      coef_wdata,
  input  logic [3:0][2*ACC_WIDTH-1:0] lane_word,     // read words of the four lanes
  output logic [2*ACC_WIDTH-1:0]      coef_rdata,
  output logic [3:0]                  read,          // accumulator read on the next edge
  output logic [3:0]                  round,         // table word load on the next edge
  output logic [3:0]                  write,         // both SRAMs written on the next edge
  output logic [6:0]                  level,
  output logic [2*ACC_WIDTH-1:0]      word,
  output logic [36:0]                 table_word
);

  logic       command;
  logic       command_write;
  logic [1:0] command_lane;
  logic [3:0] lane_select;
  logic       write_pending;
  logic       read_pending;
  logic       read_ready;
  logic       command_clk;
  logic       rdata_clk;

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= coef_valid;
    end
  end

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (coef_valid),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= coef_write;
    command_lane <= coef_lane;
    level <= coef_level;
    word <= coef_wdata;
  end

  // COMMAND STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_pending <= command & command_write;
      read_pending <= command & !command_write;
      read_ready <= read_pending;
    end
  end

  assign lane_select = 4'b0001 << command_lane;
  assign read = lane_select & {4{command & !command_write}};
  assign round = lane_select & {4{command & command_write}};
  assign write = lane_select & {4{write_pending}};

  slice_coef_round #(
    .ACC_WIDTH (ACC_WIDTH)
  ) u_round (
    .acc_word   (word),
    .table_word (table_word)
  );

  // READ DATA
  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (read_ready),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    coef_rdata <= lane_word[command_lane];
  end

endmodule
