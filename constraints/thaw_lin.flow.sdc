# The flow closes the functional constraints with scan_en and test_mode free, so that the scan
# shift paths (flop to next SI at 1 GHz) also get hold repair. Sign-off holds both in each mode.
source constraints/thaw_lin.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Both are static test inputs from the west pins. The tester changes them at least one shift
# period (10 clk cycles) before the next capture edge.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

# RESETS IN SCAN TEST
# The functional constraints leave hold from both resets unchecked, and the scan test
# constraints time them as synchronous inputs of their own domain. The flow times both
# checks, the functional bound on the wire and the scan test hold with its budget, so that
# every repair stage repairs the hold checks of both modes that sign-off times.
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
