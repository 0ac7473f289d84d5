# GLOBAL ROUTE
# Run-2 left 81 overflowing edges, 80 of them on M6 in the north strip, where the monitors, the
# returned coefficients and the threshold run west to east beside about 7,300 hold buffers.
# M6 keeps more of its capacity (flow/route/thaw_lin_layers.tcl).
TOP_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
TOP_PRE_GLOBAL_ROUTE_TCL = flow/route/thaw_lin_layers.tcl

# The top's hold repair at global route legalised the whole top after each step, and took
# 13 minutes for 10 of 501 endpoints (worst -102 ps, the slices' outputs into C2). Repair is
# left to the clock tree stage until the top's tree is matched to the slices.
TOP_SKIP_INCREMENTAL_REPAIR = 1
