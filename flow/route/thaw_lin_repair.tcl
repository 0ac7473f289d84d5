# REPAIR AT GLOBAL ROUTE
# The flow's own repair here reroutes without allowing congestion and stopped on the one or
# two edges that the north strip overflows by (GRT-0116). The same repairs run here once:
# design rules, setup, then hold with HB1xp67 freed as at the tree. The cells are legalised
# once, and the changed nets are rerouted allowing congestion. Any edge that still
# overflows is written to congestion_post_repair.rpt, which exists only then.
set start [clock seconds]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "GRT REPAIR: [expr {[clock seconds] - $start}] s"
report_wns
report_tns
report_worst_slack -min
