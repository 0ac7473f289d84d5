// Reset synchroniser with a scan-test bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_stage_2;

  // Both edges of the reset are synchronised, because the kit's scan flops have no
  // asynchronous reset. In scan test the pin drives the reset directly so that ATPG controls it.
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (rst_pin_n),
    .data_out (rst_stage_2)
  );

  assign rst_sync_n = test_mode ? rst_pin_n : rst_stage_2;

endmodule
