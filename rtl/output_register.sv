// Output register at the downconverter pins (stage C3).
module output_register (
  input  logic         clk,
  input  logic [223:0] sample_in,
  input  logic [7:0]   valid_in,
  output logic [223:0] dout_sample,
  output logic         dout_valid
);

  always_ff @(posedge clk) begin
    dout_sample <= sample_in;
    dout_valid <= &valid_in;
  end

endmodule
