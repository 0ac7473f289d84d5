// Coefficient window: staging registers, commands to one slice and read-back capture.
module coef_window #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [ACC_WIDTH-1:0]     wdata_hold,
  input  logic                     win_lo_write,
  input  logic                     win_hi_write,
  input  logic                     win_cmd_write,
  input  logic                     window_start,
  input  logic [16*ACC_WIDTH-1:0]  slice_rdata,  // slice i in bits 2W(i+1)-1:2Wi
  output logic [ACC_WIDTH-1:0]     win_lo,
  output logic [ACC_WIDTH-1:0]     win_hi,
  output logic [12:0]              win_cmd,      // {write, half, channel, level}
  output logic                     window_busy,
  output logic                     window_done,
  output logic [7:0]               coef_valid,
  output logic                     coef_write,
  output logic [1:0]               coef_lane,
  output logic [6:0]               coef_level,
  output logic [2*ACC_WIDTH-1:0]   coef_wdata
);

  localparam logic [2:0] STAGE_DONE = 3'd7;

  logic [2:0]             stage;
  logic [7:0]             coef_select;
  logic                   read_load;
  logic [2*ACC_WIDTH-1:0] read_word;
  logic                   cmd_clk;
  logic                   lo_clk;
  logic                   hi_clk;

  // COMMAND REGISTER
  clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (win_cmd_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (!rst_n) begin
      win_cmd <= '0;
    end else begin
      win_cmd <= {wdata_hold[16], wdata_hold[12], wdata_hold[11:8], wdata_hold[6:0]};
    end
  end

  assign coef_write = win_cmd[12];
  assign coef_lane = {win_cmd[7], win_cmd[11]};
  assign coef_level = win_cmd[6:0];
  assign coef_wdata = {win_hi, win_lo};

  // START
  // The command register loads on the start edge p. The slice's coef_valid bit is selected
  // on that edge and rises one edge later, at p+1, so the slice captures the fields at p+2,
  // after they have held for a cycle: like the staged word, the fields have two cycles to
  // reach the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_select <= '0;
      coef_valid <= '0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        coef_select[slice] <= window_start & (wdata_hold[11:9] == 3'(slice));
      end
      coef_valid <= coef_select;
    end
  end

  // COMPLETION
  // Started at edge p, the slice captures the command at p+2, writes at p+4 and loads its
  // read data at p+5. The staging registers take that word two edges later, at p+7, so the
  // read data too has two cycles to return from the slice, and the command then counts as
  // complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (window_start) begin
      stage <= 3'd1;
    end else if (window_done) begin
      stage <= '0;
    end else if (window_busy) begin
      stage <= stage + 1'b1;
    end
  end

  // A core reset aborts a command in flight but still completes it towards the register
  // port. Otherwise the waiting request would be performed again after initialisation, with
  // staging registers that the reset has cleared.
  assign window_busy = (stage != '0);
  assign window_done = window_busy & ((stage == STAGE_DONE) | ~rst_n);
  assign read_load = window_done & ~win_cmd[12];

  // STAGING REGISTERS
  assign read_word = slice_rdata[2 * ACC_WIDTH * win_cmd[10:8] +: 2 * ACC_WIDTH];

  clock_gate u_lo_gate (
    .clk     (clk),
    .en      (win_lo_write | read_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    if (!rst_n) begin
      win_lo <= '0;
    end else if (read_load) begin
      win_lo <= read_word[ACC_WIDTH-1:0];
    end else begin
      win_lo <= wdata_hold[ACC_WIDTH-1:0];
    end
  end

  clock_gate u_hi_gate (
    .clk     (clk),
    .en      (win_hi_write | read_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (hi_clk)
  );

  always_ff @(posedge hi_clk) begin
    if (!rst_n) begin
      win_hi <= '0;
    end else if (read_load) begin
      win_hi <= read_word[2*ACC_WIDTH-1:ACC_WIDTH];
    end else begin
      win_hi <= wdata_hold[ACC_WIDTH-1:0];
    end
  end

endmodule
