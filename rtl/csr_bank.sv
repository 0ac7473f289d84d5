// Register bank: address decode, pending configuration, status and read-back.
module csr_bank #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 access,
  input  logic                 read_load,
  input  logic                 write_hold,
  input  logic [15:0]          addr_hold,
  input  logic [31:0]          wdata_hold,
  input  logic                 init_done,
  input  logic                 adapting,
  input  logic [15:0]          active_config,
  input  logic [31:0]          block_count,
  input  logic [15:0]          converged,
  input  logic [511:0]         mon_result,     // channel c in bits 32c+31:32c
  input  logic [ACC_WIDTH-1:0] win_lo,
  input  logic [ACC_WIDTH-1:0] win_hi,
  input  logic [12:0]          win_cmd,        // {write, half, channel, level}
  output logic [31:0]          read_data,
  output logic [15:0]          pending_config, // {mu_slope, mu_offset, block_log2, adapt_en}
  output logic [15:0]          pending_next,
  output logic [31:0]          threshold,
  output logic                 win_lo_write,
  output logic                 win_hi_write,
  output logic                 win_cmd_write,
  output logic                 window_start
);

  localparam int K_MIN    = 4;
  localparam int K_MAX    = ACC_WIDTH - 19;
  localparam int MU_O_MAX = ACC_WIDTH - 17;
  localparam int MU_S_MAX = ACC_WIDTH - 6;

  localparam logic [15:0] CONFIG_RESET = {5'd17, 5'd6, 5'd4, 1'b0};

  localparam logic [15:0] ADDR_CTRL          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_BLOCK_COUNT   = 16'h0008;
  localparam logic [15:0] ADDR_MON_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_CONVERGED     = 16'h0010;
  localparam logic [15:0] ADDR_ACTIVE_CTRL   = 16'h0014;
  localparam logic [15:0] ADDR_WIN_LO        = 16'h0080;
  localparam logic [15:0] ADDR_WIN_HI        = 16'h0084;
  localparam logic [15:0] ADDR_WIN_CMD       = 16'h0088;

  logic        write_access;
  logic [5:0]  write_block;
  logic [5:0]  write_mu_offset;
  logic [5:0]  write_mu_slope;
  logic        ctrl_valid;
  logic [15:0] write_config;
  logic        ctrl_request;
  logic        ctrl_write;
  logic        threshold_write;
  logic        status_write;
  logic        ctrl_reject;
  logic        ctrl_reject_set;
  logic        window_reject;
  logic        window_reject_set;
  logic        pending_clk;
  logic        threshold_clk;
  logic        mon_select;
  logic [31:0] mon_read;
  logic        mon_read_clk;
  logic [31:0] mon_read_stage;

  // DECODE
  assign write_access = access & write_hold;
  assign ctrl_request = write_access & (addr_hold == ADDR_CTRL);
  assign status_write = write_access & (addr_hold == ADDR_STATUS);
  assign threshold_write = write_access & (addr_hold == ADDR_MON_THRESHOLD);
  assign win_lo_write = write_access & (addr_hold == ADDR_WIN_LO);
  assign win_hi_write = write_access & (addr_hold == ADDR_WIN_HI);
  assign win_cmd_write = write_access & (addr_hold == ADDR_WIN_CMD);
  assign window_start = win_cmd_write & ~adapting;
  assign window_reject_set = win_cmd_write & adapting;

  // CTRL SET CHECK
  assign write_block = {1'b0, wdata_hold[12:8]};
  assign write_mu_offset = {1'b0, wdata_hold[20:16]};
  assign write_mu_slope = {1'b0, wdata_hold[28:24]};

  assign ctrl_valid = (write_block >= 6'(K_MIN))
                    & (write_block <= 6'(K_MAX))
                    & (write_mu_offset >= write_block + 6'd2)
                    & (write_mu_offset <= 6'(MU_O_MAX))
                    & (write_mu_slope >= write_mu_offset + 6'd11)
                    & (write_mu_slope <= 6'(MU_S_MAX));

  assign ctrl_write = ctrl_request & ctrl_valid;
  assign ctrl_reject_set = ctrl_request & ~ctrl_valid;

  // PENDING CONFIGURATION
  assign write_config = {wdata_hold[28:24], wdata_hold[20:16], wdata_hold[12:8], wdata_hold[0]};
  assign pending_next = ctrl_write ? write_config : pending_config;

  clock_gate u_pending_gate (
    .clk     (clk),
    .en      (ctrl_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_config <= CONFIG_RESET;
    end else begin
      pending_config <= pending_next;
    end
  end

  // THRESHOLD
  clock_gate u_threshold_gate (
    .clk     (clk),
    .en      (threshold_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= wdata_hold;
    end
  end

  // REJECT FLAGS
  // A reject is set by a CTRL or WIN_CMD write, which cannot be the STATUS write of the same
  // edge, so giving the set priority only fixes the order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_reject <= 1'b0;
      window_reject <= 1'b0;
    end else begin
      ctrl_reject <= ctrl_reject_set | (ctrl_reject & ~(status_write & wdata_hold[2]));
      window_reject <= window_reject_set | (window_reject & ~(status_write & wdata_hold[3]));
    end
  end

  // READ-BACK
  assign mon_select = (addr_hold[15:6] == 10'h001) & (addr_hold[1:0] == 2'b00);
  assign mon_read = mon_result[32 * addr_hold[5:2] +: 32];

  // MONITOR READ STAGE
  // A monitor's result reaches the read data through one register stage, which the flow holds
  // in the middle of the north strip through global placement (flow/thaw_lin/stages.tcl): read
  // in one cycle, from the monitors in the north strip to the read data register in the west
  // block, the path missed setup on the routed top. The stage loads while the synchronised
  // request is high and not yet acknowledged (read_load), one edge ahead of the access, so the
  // read data register takes the result of the held address, at most one cycle old.
  clock_gate u_mon_read_gate (
    .clk     (clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (mon_read_clk)
  );

  always_ff @(posedge mon_read_clk) begin
    mon_read_stage <= mon_read;
  end

  always_comb begin
    read_data = '0;
    if (mon_select) begin
      read_data = mon_read_stage;
    end
    case (addr_hold)
      ADDR_CTRL:          read_data = config_word(pending_config);
      ADDR_STATUS:        read_data = {28'd0, window_reject, ctrl_reject, adapting, init_done};
      ADDR_BLOCK_COUNT:   read_data = block_count;
      ADDR_MON_THRESHOLD: read_data = threshold;
      ADDR_CONVERGED:     read_data = {16'd0, converged};
      ADDR_ACTIVE_CTRL:   read_data = config_word(active_config);
      ADDR_WIN_LO:        read_data = 32'($signed(win_lo));
      ADDR_WIN_HI:        read_data = 32'($signed(win_hi));
      ADDR_WIN_CMD:       read_data = {15'd0, win_cmd[12], 3'd0, win_cmd[11:7], 1'b0, win_cmd[6:0]};
      default:            ;
    endcase
  end

  function automatic logic [31:0] config_word(input logic [15:0] fields);
    config_word = {3'd0, fields[15:11], 3'd0, fields[10:6], 3'd0, fields[5:1], 7'd0, fields[0]};
  endfunction

endmodule
