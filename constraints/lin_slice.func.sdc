# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a single typical Liberty view, read at every corner, so its arcs are derated
# by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift is off in functional operation, so the scan-enable and clock-gate test inputs
# are held low.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
# Every input is driven and every output loaded as at the top's ports: a BUFx4 repeater or
# flop output, and a flop input with a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice's registers. They are the longest
# paths that the slices met at the top over its placement runs, measured at SS with ideal
# clocks (flow/report_slice_budgets.tcl), plus the 30 ps allowed between the top's register
# groups and the slices, rounded up. At FF the top's registers switch 31 ps after the clock at the
# earliest, and hold for under 2 ps.
source /opt/signoff/sdc.tcl
set slice_clock [at_mean_arrival clk]

# Codes from C1, which the placer puts between C0 at the pins and the slice: 444 ps at the
# latest. The earliest arrival is 31 ps less the 30 ps group skew, so 0 ps.
set_input_delay {*}$slice_clock -max 500 [get_ports {code_a[*] code_b[*]}]
set_input_delay {*}$slice_clock -min 0 [get_ports {code_a[*] code_b[*]}]

# Sequencer and window from the top's west side, up to 660 um away for slice 7: 639 ps and
# 650 ps.
set control_inputs [get_ports {ctl_* coef_valid coef_write coef_lane[*] coef_level[*] coef_wdata[*]}]
set_input_delay {*}$slice_clock -max 700 $control_inputs
set_input_delay {*}$slice_clock -min 0 $control_inputs

# Reset from the slice's own copy of the reset register, placed beside it at the top. The
# clock gates' enables take it, and their clock pins sit early in the tree.
set_input_delay {*}$slice_clock -max 300 [get_ports rst_n]
set_input_delay {*}$slice_clock -min 0 [get_ports rst_n]

# Samples and valid to C2 in the north strip above the slice: 159 ps with C2's setup. At FF,
# C2 may be clocked 30 ps late and holds for 2 ps, so no output may change within 32 ps of
# the clock.
set aligned_outputs [get_ports {out_sample[*] out_valid}]
set_output_delay {*}$slice_clock -max 200 $aligned_outputs
set_output_delay {*}$slice_clock -min -32 $aligned_outputs

# Errors into the monitors' squarers above the slice, which take them from the pins
# unregistered: 774 ps with the setup of the square register.
set_output_delay {*}$slice_clock -max 800 [get_ports {out_error[*]}]
set_output_delay {*}$slice_clock -min -32 [get_ports {out_error[*]}]

# Window flag to the monitors' square registers: 243 ps.
set_output_delay {*}$slice_clock -max 300 [get_ports out_window]
set_output_delay {*}$slice_clock -min -32 [get_ports out_window]

# Read data and status back to the window and sequencer in the west: 525 ps.
set returned_outputs [get_ports {coef_rdata[*] stat_ready}]
set_output_delay {*}$slice_clock -max 600 $returned_outputs
set_output_delay {*}$slice_clock -min -32 $returned_outputs

# Scan chain ends. scan_in from the west pins reaches slice 0 in 470 ps, and a hop to the
# next slice or to the top's own flops takes 96 ps.
set_input_delay {*}$slice_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$slice_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$slice_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$slice_clock -min -32 [get_ports {scan_out[*]}]
