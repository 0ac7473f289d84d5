# The flow closes the functional constraints with scan_en free, so that the scan shift paths
# (flop to next SI at 1 GHz) also get hold repair. Sign-off holds scan_en in each mode.
source constraints/lin_slice.func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en comes from the top's west pins and reaches slice 7 in 728 ps. The tester changes
# it at least one shift period (10 clk cycles) before the next capture edge.
set_input_delay {*}$slice_clock -max 800 [get_ports scan_en]
set_input_delay {*}$slice_clock -min 0 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
