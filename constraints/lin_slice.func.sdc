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
# Budgets count from the mean clock arrival at the slice's registers. They are derived from
# the paths at the top at SS, with DFFHQNx1 clock-to-output 63 ps, setup 17 ps, a repeated
# wire of about 0.45 ps/um and 30 ps between the top's register groups and the slices. At FF
# the clock-to-output is 31 ps and the hold time under 2 ps.
source /opt/signoff/sdc.tcl
set slice_clock [at_mean_arrival clk]

# Codes: C1 sits in the south strip under the slice, 5 to 10 um from the pins.
# 63 + 35 (one buffer and the wire) + 30 = 128 ps, rounded up to 150 ps. The earliest
# arrival is 31 ps at FF less the 30 ps group skew, so 0 ps.
set_input_delay {*}$slice_clock -max 150 [get_ports {code_a[*] code_b[*]}]
set_input_delay {*}$slice_clock -min 0 [get_ports {code_a[*] code_b[*]}]

# Sequencer, window and reset: registers in the top's west block, up to 700 um from slice 7.
# 63 + 700 um x 0.45 ps/um + 30 = 408 ps, rounded up to 450 ps.
set control_inputs [get_ports {rst_n ctl_* coef_valid coef_write coef_lane[*] coef_level[*] coef_wdata[*]}]
set_input_delay {*}$slice_clock -max 450 $control_inputs
set_input_delay {*}$slice_clock -min 0 $control_inputs

# Outputs to C2 in the north strip above the slice: 10 ps of wire, 17 ps setup and the 30 ps
# group skew give 57 ps, rounded up to 100 ps. At FF, C2 may be clocked 30 ps late and holds
# for 2 ps, so the outputs must not change within 32 ps of the clock.
set aligned_outputs [get_ports {out_sample[*] out_error[*] out_valid out_window}]
set_output_delay {*}$slice_clock -max 100 $aligned_outputs
set_output_delay {*}$slice_clock -min -32 $aligned_outputs

# Read data and status back to the west block: 700 um x 0.45 ps/um + 17 + 30 = 362 ps,
# rounded up to 400 ps.
set returned_outputs [get_ports {coef_rdata[*] stat_ready}]
set_output_delay {*}$slice_clock -max 400 $returned_outputs
set_output_delay {*}$slice_clock -min -32 $returned_outputs

# Scan chain ends: the neighbouring slice's chain end, or the west block, across up to 250 um
# of channel and strip. They are given the west block's budgets.
set_input_delay {*}$slice_clock -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$slice_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$slice_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$slice_clock -min -32 [get_ports {scan_out[*]}]
