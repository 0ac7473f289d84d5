// Identity initialisation of the slice's SRAMs after reset.

module slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       write,    // identity write of level on the next edge
  output logic [6:0] level,
  output logic       ready     // a table read on the next edge sees every level written
);

  logic [7:0] count;

  // In reset the count rests at zero with the write enabled, so level 0 lands on the first
  // edge after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (!count[7]) begin
      count <= count + 8'd1;
    end
  end

  assign write = !count[7];
  assign level = count[6:0];
  assign ready = count[7] | (&count[6:0]);

endmodule
