# TOP AFTER THE TREE
# The top's steps after the tree are the slice's (post_cts.tcl), with the design rules
# repaired first. In run-4, 36 pins at SS were over the slew limit after routing, all on
# long nets that only placement had buffered: nothing between placement and global route
# repaired slew or capacitance with the tree's load on the clock nets in place.
source $::env(FLOW_DIR)/cts/sram_clocks_on.tcl
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
