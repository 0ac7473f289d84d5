// Core side of the register port: request synchroniser, access strobe and acknowledge.
module csr_access (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req_hold,
  input  logic        core_ready,
  input  logic        window_hold,
  input  logic        window_busy,
  input  logic        window_done,
  input  logic [31:0] read_data,
  output logic        access,
  output logic        core_ack,
  output logic [31:0] core_rdata
);

  logic req_sync;
  logic rdata_clk;

  // REQUEST
  sync_2ff u_req_sync (
    .clk      (clk),
    .data_in  (req_hold),
    .data_out (req_sync)
  );

  assign access = req_sync & ~core_ack & ~window_busy & core_ready;

  // ACKNOWLEDGE
  // Neither register has a core reset. They clear only when the request falls, so a core
  // reset can never withdraw an acknowledge that the master may already have seen.
  always_ff @(posedge clk) begin
    core_ack <= req_sync & (core_ack | (access & ~window_hold) | window_done);
  end

  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (access | ~req_sync),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!req_sync) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= read_data;
    end
  end

endmodule
