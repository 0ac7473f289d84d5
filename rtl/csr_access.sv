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
  output logic        read_load,
  output logic        core_ack,
  output logic [31:0] core_rdata
);

  logic req_sync;
  logic req_live;
  logic rdata_clk;

  // REQUEST
  sync_2ff u_req_sync (
    .clk      (clk),
    .data_in  (req_hold),
    .data_out (req_sync)
  );

  // The register bank's monitor read stage loads one edge after the synchronised request
  // rises (read_load), and the access comes on the next edge, the fourth after the request
  // flop loads, so the read data register takes the addressed monitor's result from the stage.
  // The held fields are launched by the reg_clk edge that launches the request, and the
  // functional SDC bounds their paths into clk to two clk periods. The stage first loads on the
  // third clk edge at which the synchroniser's first stage can see the request, more than two
  // periods after that launch, so the stage and the access both take settled fields.
  always_ff @(posedge clk) begin
    req_live <= req_sync;
  end

  assign access = req_sync & req_live & ~core_ack & ~window_busy & core_ready;
  assign read_load = req_sync & ~core_ack;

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
