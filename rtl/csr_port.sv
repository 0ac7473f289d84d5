// Register-port request capture and acknowledge return on reg_clk.
module csr_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        req_hold,
  output logic        write_hold,
  output logic [15:0] addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic hold_clk;
  logic rdata_clk;
  logic ack_sync;
  logic ack_rise;

  // REQUEST
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_hold <= 1'b0;
    end else begin
      req_hold <= csr_req;
    end
  end

  // The transfer fields load on every edge until the request flop is set, and are then held
  // for the clk domain to read while the request stays high.
  clock_gate u_hold_gate (
    .clk     (reg_clk),
    .en      (~req_hold),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= csr_write;
    addr_hold <= csr_addr;
    wdata_hold <= csr_wdata;
  end

  // ACKNOWLEDGE
  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= ack_sync;
    end
  end

  // READ DATA
  assign ack_rise = ack_sync & ~csr_ack;

  clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .en      (ack_rise | ~reg_rst_n),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
