# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs are seen only when both levels are timed flat. Their single typical Liberty view
# is read at every corner, so their arcs are derated by 10% instead of 5%.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# MODE
# Scan is off in functional operation: scan_en, which is also every clock gate's test
# enable, and test_mode, which selects the reset bypass, are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Converter halves
set_input_delay {*}$core_clock -max 350 [get_ports {adc_a_code[*] adc_b_code[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {adc_a_code[*] adc_b_code[*]}]

# Downconverter
set_output_delay {*}$core_clock -max 450 [get_ports {dout_sample[*] dout_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {dout_sample[*] dout_valid}]

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_clock -max 4000 $csr_inputs
set_input_delay {*}$register_clock -min 0 $csr_inputs
set_output_delay {*}$register_clock -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Scan chain ends: chains 0 to 3 on clk, chain 4 on reg_clk, with the register port's budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their own
# synchroniser. Their wire is bounded to one clk period, and hold is not checked because the
# synchroniser resolves either edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# clk and reg_clk are asynchronous. Only the request flop crosses into clk, through a two-flop
# synchroniser, and the transfer fields that it qualifies are held while it is high. The
# access that reads them comes at least two clk edges after they load, so paths from reg_clk
# are bounded to 2 ns. The acknowledge returns the same way, and the read data is taken two
# reg_clk edges after it loads, so paths from clk are bounded to one reg_clk period. Hold is
# not checked across the clocks.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# COEFFICIENT WINDOW
# OpenROAD and OpenSTA read escaped brackets in a pattern differently, so the select bits are
# picked from the names.
set window_select {}
foreach cell [get_cells u_window/win_cmd*] {
  if {[regexp {win_cmd\\?\[(8|9|10)\\?\]} [get_full_name $cell]]} {
    lappend window_select $cell
  }
}
set window_staging [get_cells {u_window/win_lo* u_window/win_hi*}]
if {[llength $window_select] != 3 || [llength $window_staging] != 64} {
  error "window: [llength $window_select] select and [llength $window_staging] staging registers"
}
# A read command loads win_cmd on its start edge, and the staging registers take the selected
# slice's word five edges later. win_cmd cannot load again while the command is busy, so the
# select (win_cmd[10:8]) has two cycles to reach the staging registers.
set_multicycle_path 2 -setup -from $window_select -to $window_staging
set_multicycle_path 1 -hold -from $window_select -to $window_staging

# A slice takes coef_wdata on the edge after its coef_valid bit rises. The staging registers
# load only on register writes to their own addresses and at the end of a read command, never
# on a start edge, so the staged word reaches the slices in two cycles.
set slice_word [get_pins u_slice_*/coef_wdata*]
if {[llength $slice_word] != 512} {
  error "window: [llength $slice_word] slice word pins"
}
set_multicycle_path 2 -setup -from $window_staging -through $slice_word
set_multicycle_path 1 -hold -from $window_staging -through $slice_word

# A slice takes coef_write, coef_lane and coef_level on the edge after its coef_valid bit
# rises, and that bit rises one edge after the start edge on which win_cmd loads. win_cmd
# cannot load again while the command is busy, so the fields reach the slices in two cycles.
set window_command [get_cells u_window/win_cmd*]
set slice_fields [get_pins {u_slice_*/coef_write u_slice_*/coef_lane* u_slice_*/coef_level*}]
if {[llength $window_command] != 13 || [llength $slice_fields] != 80} {
  error "window: [llength $window_command] command registers and [llength $slice_fields] slice field pins"
}
set_multicycle_path 2 -setup -from $window_command -through $slice_fields
set_multicycle_path 1 -hold -from $window_command -through $slice_fields

# A slice loads coef_rdata three edges after it captures a read command, and at no other
# edge. The staging registers take the selected slice's word two edges later, as the command
# completes, and no command starts in between, so the read data returns in two cycles.
set slice_rdata [get_pins u_slice_*/coef_rdata*]
if {[llength $slice_rdata] != 512} {
  error "window: [llength $slice_rdata] slice read data pins"
}
set_multicycle_path 2 -setup -through $slice_rdata -to $window_staging
set_multicycle_path 1 -hold -through $slice_rdata -to $window_staging

# All four are proved in tests/formal/window_paths.sby (make window-proof).
