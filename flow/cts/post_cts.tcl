source $::env(FLOW_DIR)/cts/sram_clocks_on.tcl

# The slice's branches are balanced by hand, because the tree builder leaves gated branches
# and SRAM pins up to 190 ps apart. The top's registers are balanced by the tree builder
# against the slices' insertion.
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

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
# Hold repair stopped at its default share of buffers in the first pass (RSZ-0060), with
# the SRAM inputs and scan hops still short.
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
