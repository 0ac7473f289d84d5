// Transport register under one slice for its four lanes of codes (stage C1).
module input_transport (
  input  logic        clk,
  input  logic [23:0] code_a_in,
  input  logic [23:0] code_b_in,
  output logic [23:0] code_a_out,
  output logic [23:0] code_b_out
);

  always_ff @(posedge clk) begin
    code_a_out <= code_a_in;
    code_b_out <= code_b_in;
  end

endmodule
