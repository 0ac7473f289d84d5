// Update engine: copies every accumulator level, rounded, into its table.

module slice_update_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       ctl_update,
  output logic       read,           // accumulator read of read_level on the next edge
  output logic [6:0] read_level,
  output logic       round,          // read words hold one level, round it on the next edge
  output logic       write,          // table write of write_level on the next edge
  output logic [6:0] write_level
);

  logic update;
  logic fetched;
  logic busy;
  logic engine_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= ctl_update;
    end
  end

  // SWEEP
  // Both level counters rest at zero and wrap to zero after a sweep of 128 levels.
  assign busy = update | read | fetched | round | write;

  clock_gate u_gate (
    .clk     (clk),
    .en      (busy | !rst_n),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_level <= 7'd0;
      fetched <= 1'b0;
      round <= 1'b0;
      write <= 1'b0;
      write_level <= 7'd0;
    end else begin
      read <= update || (read && read_level != 7'd127);
      read_level <= read_level + {6'd0, read};
      fetched <= read;
      round <= fetched;
      write <= round;
      write_level <= write_level + {6'd0, write};
    end
  end

endmodule
