// Two-flop synchroniser for a single-bit level.
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    data_out <= stage_1;
  end

endmodule
