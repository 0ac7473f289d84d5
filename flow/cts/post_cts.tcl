source $::env(FLOW_DIR)/cts/sram_clocks_on.tcl

# PORT BUDGETS ON THE TREE
# The budgets count from the mean clock arrival at the registers, which the SDC can name only
# once the tree is built. The flow's own repair after the tree is skipped for that reason and
# run here instead.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
# HB1xp67 is freed for hold repair only, as the delay cell on the SRAM inputs. Left free
# earlier, the placer takes it as an ordinary port and repair buffer.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
# The tree leaves its gated branches up to 190 ps apart, and hold repair needs more than its
# default share of buffers to cover that.
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
