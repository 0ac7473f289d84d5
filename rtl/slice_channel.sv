// One channel of the slice: two table lanes, combine, LMS step and two accumulator lanes.

module slice_channel #(
  parameter int ACC_WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [11:0]            code_a,
  input  logic [11:0]            code_b,
  input  logic                   window,             // ctl_window captured at S4
  input  logic [4:0]             mu_offset,
  input  logic [4:0]             mu_slope,
  input  logic                   init_write,
  input  logic [6:0]             init_level,
  input  logic                   engine_read,
  input  logic [6:0]             engine_level,
  input  logic                   engine_round,
  input  logic                   engine_write,
  input  logic [6:0]             update_level,       // table write level of engine or window
  input  logic [1:0]             window_read,        // bit 0 half A, bit 1 half B
  input  logic [1:0]             window_round,
  input  logic [1:0]             window_write,
  input  logic [6:0]             window_level,
  input  logic [2*ACC_WIDTH-1:0] window_word,
  input  logic [36:0]            window_table_word,
  output logic [13:0]            out_sample,
  output logic [11:0]            out_error,
  output logic [2*ACC_WIDTH-1:0] read_word_a,
  output logic [2*ACC_WIDTH-1:0] read_word_b
);

  localparam int W = ACC_WIDTH;

  logic signed [26:0] y_a;
  logic signed [26:0] y_b;
  logic [6:0]         level_a;
  logic [6:0]         level_b;
  logic [4:0]         residual_a;
  logic [4:0]         residual_b;
  logic               accept;
  logic signed [11:0] error;
  logic [5:0]         regressor;
  logic [2*W-1:0]     step;
  logic [1:0]         read_enable;
  logic [6:0]         read_address;
  logic [1:0]         write_enable;
  logic [6:0]         write_address;
  logic               step_enable;
  logic               sum_enable;
  logic               hold_enable;
  logic               hit_near;
  logic               hit_mid;
  logic               hit_far;
  logic [36:0]        table_word_a;
  logic [36:0]        table_word_b;

  // TABLE LANES
  slice_table_lane u_table_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .code         (code_a),
    .init_write   (init_write),
    .init_level   (init_level),
    .update_write (engine_write | window_write[0]),
    .update_level (update_level),
    .update_word  (table_word_a),
    .y            (y_a),
    .level        (level_a),
    .residual     (residual_a)
  );

  slice_table_lane u_table_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .code         (code_b),
    .init_write   (init_write),
    .init_level   (init_level),
    .update_write (engine_write | window_write[1]),
    .update_level (update_level),
    .update_word  (table_word_b),
    .y            (y_b),
    .level        (level_b),
    .residual     (residual_b)
  );

  // COMBINE AND LMS STEP
  slice_combine u_combine (
    .clk        (clk),
    .rst_n      (rst_n),
    .window     (window),
    .y_a        (y_a),
    .y_b        (y_b),
    .level_a    (level_a),
    .level_b    (level_b),
    .residual_a (residual_a),
    .residual_b (residual_b),
    .accept     (accept),
    .error      (error),
    .regressor  (regressor),
    .out_sample (out_sample),
    .out_error  (out_error)
  );

  slice_lms_step #(
    .ACC_WIDTH (W)
  ) u_step (
    .clk         (clk),
    .scan_en     (scan_en),
    .accept      (accept),
    .step_enable (step_enable),
    .error       (error),
    .regressor   (regressor),
    .mu_offset   (mu_offset),
    .mu_slope    (mu_slope),
    .step        (step)
  );

  // ACCUMULATOR LANES
  slice_acc_control u_acc_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (accept),
    .sample_level  (level_a),
    .init_write    (init_write),
    .init_level    (init_level),
    .engine_read   (engine_read),
    .engine_level  (engine_level),
    .window_read   (window_read),
    .window_write  (window_write),
    .window_level  (window_level),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .step_enable   (step_enable),
    .sum_enable    (sum_enable),
    .hold_enable   (hold_enable),
    .hit_near      (hit_near),
    .hit_mid       (hit_mid),
    .hit_far       (hit_far)
  );

  slice_acc_lane #(
    .ACC_WIDTH (W),
    .SUBTRACT  (1'b1)
  ) u_acc_a (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (read_enable[0]),
    .read_address      (read_address),
    .write_enable      (write_enable[0]),
    .write_address     (write_address),
    .init_write        (init_write),
    .init_level        (init_level),
    .window_write      (window_write[0]),
    .window_word       (window_word),
    .step              (step),
    .hit_near          (hit_near),
    .hit_mid           (hit_mid),
    .hit_far           (hit_far),
    .sum_enable        (sum_enable),
    .hold_enable       (hold_enable),
    .round_enable      (engine_round | window_round[0]),
    .window_round      (window_round[0]),
    .window_table_word (window_table_word),
    .read_word         (read_word_a),
    .table_word        (table_word_a)
  );

  slice_acc_lane #(
    .ACC_WIDTH (W),
    .SUBTRACT  (1'b0)
  ) u_acc_b (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_enable       (read_enable[1]),
    .read_address      (read_address),
    .write_enable      (write_enable[1]),
    .write_address     (write_address),
    .init_write        (init_write),
    .init_level        (init_level),
    .window_write      (window_write[1]),
    .window_word       (window_word),
    .step              (step),
    .hit_near          (hit_near),
    .hit_mid           (hit_mid),
    .hit_far           (hit_far),
    .sum_enable        (sum_enable),
    .hold_enable       (hold_enable),
    .round_enable      (engine_round | window_round[1]),
    .window_round      (window_round[1]),
    .window_table_word (window_table_word),
    .read_word         (read_word_b),
    .table_word        (table_word_b)
  );

endmodule
