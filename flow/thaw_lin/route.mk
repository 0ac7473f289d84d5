# GLOBAL ROUTE
# Run-2 left 81 overflowing edges, 80 of them on M6 in the north strip, where the monitors, the
# returned coefficients and the threshold run west to east beside about 7,300 hold buffers.
# M6 keeps more of its capacity (flow/route/thaw_lin_layers.tcl).
TOP_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
TOP_PRE_GLOBAL_ROUTE_TCL = flow/route/thaw_lin_layers.tcl

# The flow's own repair at global route reroutes the changed nets without allowing congestion,
# and stopped on one or two overflowing edges in the north strip (GRT-0116). In run-2 its hold
# step also legalised the whole top after each move (13 minutes for 10 of 501 endpoints).
# flow/route/thaw_lin_repair.tcl runs the same repairs once, with hold buffers up to 10% of
# the cells, legalises once and reroutes the changed nets allowing congestion.
TOP_SKIP_INCREMENTAL_REPAIR = 1
TOP_POST_GLOBAL_ROUTE_TCL = flow/route/thaw_lin_repair.tcl
