// Pin register for one half-converter's codes (stage C0).
module input_capture (
  input  logic         clk,
  input  logic [191:0] code_in,
  output logic [191:0] code_out
);

  always_ff @(posedge clk) begin
    code_out <= code_in;
  end

endmodule
