// Proofs of the window's two-cycle paths: the read select, the staged write word, the command
// fields and the read data that returns from the slice.
`default_nettype none
module window_paths (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_hold,
  input  logic        core_ready,
  input  logic        write_hold,
  input  logic [15:0] addr_hold,
  input  logic [31:0] wdata_hold,
  input  logic        init_done,
  input  logic        adapting,
  input  logic [15:0] active_config,
  input  logic [511:0] slice_rdata,
  input  logic [3:0][63:0] lane_word
);

  logic        access;
  logic        read_load;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [31:0] read_data;
  logic        win_lo_write;
  logic        win_hi_write;
  logic        win_cmd_write;
  logic        window_start;
  logic [31:0] win_lo;
  logic [31:0] win_hi;
  logic [12:0] win_cmd;
  logic        window_busy;
  logic        window_done;
  logic [15:0] pending_config;
  logic [15:0] pending_next;
  logic [31:0] threshold;
  logic [7:0]  coef_valid;
  logic        coef_write;
  logic [1:0]  coef_lane;
  logic [6:0]  coef_level;
  logic [63:0] coef_wdata;

  // One slice's side of the window, at any of the eight positions, returns its read data in
  // place of that slice's free inputs.
  (* anyconst *) logic [2:0] probe;
  logic [63:0]  probe_rdata;
  logic [511:0] window_rdata;

  always_comb begin
    window_rdata = slice_rdata;
    window_rdata[64 * probe +: 64] = probe_rdata;
  end

  slice_window u_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .coef_valid (coef_valid[probe]),
    .coef_write (coef_write),
    .coef_lane  (coef_lane),
    .coef_level (coef_level),
    .coef_wdata (coef_wdata),
    .lane_word  (lane_word),
    .coef_rdata (probe_rdata),
    .read       (),
    .round      (),
    .write      (),
    .level      (),
    .word       (),
    .table_word ()
  );

  // REGISTER PORT AND WINDOW, WIRED AS IN THE TOP
  csr_access u_csr_access (
    .clk         (clk),
    .scan_en     (1'b0),
    .req_hold    (req_hold),
    .core_ready  (core_ready),
    .window_hold (window_start),
    .window_busy (window_busy),
    .window_done (window_done),
    .read_data   (read_data),
    .access      (access),
    .read_load   (read_load),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  csr_bank u_csr_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .access         (access),
    .read_load      (read_load),
    .write_hold     (write_hold),
    .addr_hold      (addr_hold),
    .wdata_hold     (wdata_hold),
    .init_done      (init_done),
    .adapting       (adapting),
    .active_config  (active_config),
    .block_count    (32'd0),
    .converged      (16'd0),
    .mon_result     (512'd0),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .win_cmd        (win_cmd),
    .read_data      (read_data),
    .pending_config (pending_config),
    .pending_next   (pending_next),
    .threshold      (threshold),
    .win_lo_write   (win_lo_write),
    .win_hi_write   (win_hi_write),
    .win_cmd_write  (win_cmd_write),
    .window_start   (window_start)
  );

  coef_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wdata_hold    (wdata_hold),
    .win_lo_write  (win_lo_write),
    .win_hi_write  (win_hi_write),
    .win_cmd_write (win_cmd_write),
    .window_start  (window_start),
    .slice_rdata   (window_rdata),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .win_cmd       (win_cmd),
    .window_busy   (window_busy),
    .window_done   (window_done),
    .coef_valid    (coef_valid),
    .coef_write    (coef_write),
    .coef_lane     (coef_lane),
    .coef_level    (coef_level),
    .coef_wdata    (coef_wdata)
  );

  // CLOCK
  // clk toggles on every solver step, so that no trace can stop it in an unreachable state.
  logic clk_before;

  always_ff @($global_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // PROPERTIES
  logic [2:0]  select_before;
  logic [63:0] wdata_before;
  logic [9:0]  fields_before;
  logic [63:0] rdata_before;
  logic        probe_loaded = 1'b0;
  logic        reset_seen = 1'b0;
  logic        started = 1'b0;
  logic        start_seen = 1'b0;
  logic        staged = 1'b0;

  always_ff @(posedge clk) begin
    select_before <= win_cmd[10:8];
    wdata_before <= coef_wdata;
    fields_before <= {coef_write, coef_lane, coef_level};
    rdata_before <= probe_rdata;
    probe_loaded <= probe_loaded | (started && probe_rdata != rdata_before);
    reset_seen <= reset_seen | !rst_n;
    started <= 1'b1;
    start_seen <= start_seen | (window_start & rst_n);
    staged <= staged | (win_lo_write & rst_n);
  end

  // The staging registers take read_word on an edge with a read load out of reset. The select
  // must then have held its value over the edge before.
  always_comb begin
    if (started && rst_n && window_done && !win_cmd[12]) begin
      assert (win_cmd[10:8] == select_before);
    end
  end

  // A slice takes coef_wdata on the edge after its coef_valid bit rises. The word must then
  // have held its value over the edge before. This property and the next two count from the
  // first edge under reset, since coef_valid, its select stage and the slice's command stages
  // start in any state.
  always_comb begin
    if (reset_seen && coef_valid != 8'd0) begin
      assert (coef_wdata == wdata_before);
    end
  end

  // A slice takes coef_write, coef_lane and coef_level on the same edge as coef_wdata. The
  // fields must then have held their values over the edge before.
  always_comb begin
    if (reset_seen && coef_valid != 8'd0) begin
      assert ({coef_write, coef_lane, coef_level} == fields_before);
    end
  end

  // The staging registers take the probed slice's read data on a read load of that slice.
  // The slice's coef_rdata must then have held its value over the edge before.
  always_comb begin
    if (reset_seen && rst_n && window_done && !win_cmd[12] && win_cmd[10:8] == probe) begin
      assert (probe_rdata == rdata_before);
    end
  end

  // A read load of the last slice's word after a start is reachable, so the proof is not
  // vacuous.
  always_comb begin
    cover (start_seen && rst_n && window_done && !win_cmd[12] && win_cmd[10:8] == 3'd7);
  end

  // A write command to the last slice after a staged word is reachable too.
  always_comb begin
    cover (staged && coef_valid[7] && win_cmd[12]);
  end

  // So is a read load of the probed slice after that slice has loaded its read data.
  always_comb begin
    cover (probe_loaded && rst_n && window_done && !win_cmd[12] && win_cmd[10:8] == probe);
  end

endmodule
