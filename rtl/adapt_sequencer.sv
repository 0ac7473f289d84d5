// Adaptation sequencer: block timing, update start and the active configuration.
module adapt_sequencer #(
  parameter int ACC_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  stat_ready,
  input  logic [15:0] pending_config,  // {mu_slope, mu_offset, block_log2, adapt_en}
  input  logic [15:0] pending_next,
  output logic [15:0] active_config,
  output logic [31:0] block_count,
  output logic        init_done,
  output logic        adapting,
  output logic        core_ready,
  output logic        ctl_window,
  output logic        ctl_update,
  output logic [4:0]  ctl_mu_offset,
  output logic [4:0]  ctl_mu_slope
);

  localparam int K_MAX       = ACC_WIDTH - 19;
  localparam int COUNT_WIDTH = (K_MAX > 8) ? K_MAX : 8;

  localparam logic [15:0] CONFIG_RESET = {5'd17, 5'd6, 5'd4, 1'b0};

  // Count loads, each one less than the phase length in edges. A start decided at edge t
  // raises ctl_window at t+12, so the slices capture it at t+13 for sample t+7. After block
  // samples b to B-1 the window falls at B+5, ctl_update is launched at B+9 for capture at
  // B+10, the configuration is taken at B+132 and the update ends with the last table write
  // at B+142. A chained block then raises ctl_window at B+144 for sample B+139.
  localparam logic [COUNT_WIDTH-1:0] PREPARE_START = COUNT_WIDTH'(11);
  localparam logic [COUNT_WIDTH-1:0] PREPARE_CHAIN = COUNT_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] PAUSE_LENGTH  = COUNT_WIDTH'(3);
  localparam logic [COUNT_WIDTH-1:0] UPDATE_LENGTH = COUNT_WIDTH'(132);
  localparam logic [COUNT_WIDTH-1:0] UPDATE_TAKE   = COUNT_WIDTH'(10);

  typedef enum logic [2:0] {
    INIT,
    STOPPED,
    PREPARE,
    BLOCK,
    PAUSE,
    UPDATE
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] block_length;
  logic                   count_end;
  logic                   slices_ready;
  logic                   stopped;
  logic                   update_take;
  logic                   update_end;
  logic                   start;
  logic                   count_clk;
  logic                   active_clk;
  logic                   block_count_clk;

  // SLICE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &stat_ready;
    end
  end

  // STATE
  // The edge that ends initialisation counts as stopped, so a register write that waited
  // through initialisation is taken on that edge like any write made while stopped.
  assign stopped = (state == STOPPED) | ((state == INIT) & slices_ready);
  assign start = stopped & pending_next[0];
  assign count_end = (count == '0);
  assign update_take = (state == UPDATE) & (count == UPDATE_TAKE);
  assign update_end = (state == UPDATE) & count_end;
  assign block_length = (COUNT_WIDTH'(1) << active_config[5:1]) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
    end else begin
      case (state)
        INIT,
        STOPPED: begin
          if (start) begin
            state <= PREPARE;
          end else if (stopped) begin
            state <= STOPPED;
          end
        end
        PREPARE: begin
          if (count_end) begin
            state <= BLOCK;
          end
        end
        BLOCK: begin
          if (count_end) begin
            state <= PAUSE;
          end
        end
        PAUSE: begin
          if (count_end) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (count_end && active_config[0]) begin
            state <= PREPARE;
          end else if (count_end) begin
            state <= STOPPED;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  // PHASE COUNTER
  clock_gate u_count_gate (
    .clk     (clk),
    .en      (adapting | start),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start) begin
      count <= PREPARE_START;
    end else if (!count_end) begin
      count <= count - 1'b1;
    end else begin
      case (state)
        PREPARE: count <= block_length;
        BLOCK:   count <= PAUSE_LENGTH;
        PAUSE:   count <= UPDATE_LENGTH;
        default: count <= PREPARE_CHAIN;
      endcase
    end
  end

  // SLICE CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_window <= 1'b0;
      ctl_update <= 1'b0;
    end else begin
      ctl_window <= (state == PREPARE) ? count_end : (state == BLOCK) & ~count_end;
      ctl_update <= (state == PAUSE) & count_end;
    end
  end

  // ACTIVE CONFIGURATION
  // While stopped the active set follows every accepted write at once. At the end of an
  // update it takes the pending set as it stood before edge B+132.
  clock_gate u_active_gate (
    .clk     (clk),
    .en      (stopped | update_take | ~rst_n),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_config <= CONFIG_RESET;
    end else if (stopped) begin
      active_config <= pending_next;
    end else begin
      active_config <= pending_config;
    end
  end

  assign ctl_mu_offset = active_config[10:6];
  assign ctl_mu_slope = active_config[15:11];

  // BLOCK COUNT
  clock_gate u_block_count_gate (
    .clk     (clk),
    .en      (update_end | ~rst_n),
    .test_en (scan_en),
    .gclk    (block_count_clk)
  );

  always_ff @(posedge block_count_clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 1'b1;
    end
  end

  // STATUS
  // A request waits through initialisation and is performed on the edge that ends it, so
  // init_done already reads as set on that edge.
  assign init_done = (state != INIT) | slices_ready;
  assign adapting = (state != INIT) & (state != STOPPED);
  assign core_ready = rst_n & ((state != INIT) | slices_ready);

endmodule
