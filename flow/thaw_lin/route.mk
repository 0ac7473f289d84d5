# GLOBAL ROUTE
# Run-2 left 81 overflowing edges, 80 of them on M6 in the north strip, where the monitors, the
# returned coefficients and the threshold run west to east beside about 7,300 hold buffers.
# M6 keeps more of its capacity (flow/route/thaw_lin_layers.tcl), and the first global route may end with
# overflow, which the repairs' incremental routes and detailed routing then resolve.
TOP_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
TOP_PRE_GLOBAL_ROUTE_TCL = flow/route/thaw_lin_layers.tcl
