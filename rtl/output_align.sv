// Alignment register above one slice for its two output samples (stage C2).
module output_align (
  input  logic        clk,
  input  logic [27:0] sample_in,
  input  logic        valid_in,
  output logic [27:0] sample_out,
  output logic        valid_out
);

  always_ff @(posedge clk) begin
    sample_out <= sample_in;
    valid_out <= valid_in;
  end

endmodule
