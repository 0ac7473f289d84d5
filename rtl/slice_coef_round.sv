// Rounding of an accumulator word to its table word.

module slice_coef_round #(
  parameter int ACC_WIDTH = 32
) (
  input  logic [2*ACC_WIDTH-1:0] acc_word,     // {slope_acc, offset_acc}
  output logic [36:0]            table_word    // {slope_t, offset_t}
);

  localparam int W = ACC_WIDTH;

  logic signed [W:0]  offset_sum;
  logic signed [W:0]  slope_sum;
  logic signed [20:0] offset_rounded;
  logic signed [17:0] slope_rounded;
  logic [19:0]        offset_table;
  logic [16:0]        slope_table;

  // ROUND HALF UP
  assign offset_sum = $signed({acc_word[W-1], acc_word[W-1:0]}) + $signed((W+1)'(1) << (W - 21));
  assign slope_sum = $signed({acc_word[2*W-1], acc_word[2*W-1:W]}) + $signed((W+1)'(1) << (W - 18));
  assign offset_rounded = 21'(offset_sum >>> (W - 20));
  assign slope_rounded = 18'(slope_sum >>> (W - 17));

  // SATURATE
  // The rounding constant is positive, so only the largest positive words can overflow.
  assign offset_table = (offset_rounded[20:19] == 2'b01) ? 20'h7ffff : offset_rounded[19:0];
  assign slope_table = (slope_rounded[17:16] == 2'b01) ? 17'hffff : slope_rounded[16:0];

  assign table_word = {slope_table, offset_table};

endmodule
