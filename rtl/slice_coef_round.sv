// Rounding of an accumulator word to its table word.

module slice_coef_round #(
  parameter int ACC_WIDTH = 32
) (
  input  logic [2*ACC_WIDTH-1:0] acc_word,     // {slope_acc, offset_acc}
  output logic [33:0]            table_word    // {slope_t, offset_t}
);

  localparam int W = ACC_WIDTH;

  logic signed [W:0]  offset_sum;
  logic signed [W:0]  slope_sum;
  logic signed [20:0] offset_rounded;
  logic signed [14:0] slope_rounded;
  logic [19:0]        offset_table;
  logic [13:0]        slope_table;

  // ROUND HALF UP
  assign offset_sum = $signed({acc_word[W-1], acc_word[W-1:0]}) + $signed((W+1)'(1) << (W - 21));
  assign slope_sum = $signed({acc_word[2*W-1], acc_word[2*W-1:W]}) + $signed((W+1)'(1) << (W - 15));
  assign offset_rounded = 21'(offset_sum >>> (W - 20));
  assign slope_rounded = 15'(slope_sum >>> (W - 14));

  // SATURATE
  // The rounding constant is positive, so only the largest positive words can overflow.
  assign offset_table = (offset_rounded[20:19] == 2'b01) ? 20'h7ffff : offset_rounded[19:0];
  assign slope_table = (slope_rounded[14:13] == 2'b01) ? 14'h1fff : slope_rounded[13:0];

  assign table_word = {slope_table, offset_table};

endmodule
