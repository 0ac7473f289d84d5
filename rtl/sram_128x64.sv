// Two-port 128x64 SRAM holding a low and a high field, both ports on one clock.

module sram_128x64 #(
  parameter int LOW_WIDTH  = 32,
  parameter int HIGH_WIDTH = 32
) (
  input  logic                            clk,
  input  logic                            read_enable,
  input  logic [6:0]                      read_address,
  output logic [HIGH_WIDTH+LOW_WIDTH-1:0] read_data,
  input  logic                            write_enable,
  input  logic [6:0]                      write_address,
  input  logic [HIGH_WIDTH+LOW_WIDTH-1:0] write_data
);

  // WORD PACKING
  // The low field starts at bit 0 and the high field at bit 32. Bits outside the fields are
  // written as zero and never read.
  logic [63:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {32'(write_data[LOW_WIDTH +: HIGH_WIDTH]), 32'(write_data[0 +: LOW_WIDTH])};
  assign read_data = {read_word[32 +: HIGH_WIDTH], read_word[0 +: LOW_WIDTH]};

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

endmodule
