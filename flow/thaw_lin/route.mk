# GLOBAL ROUTE
# Run-2 left 81 overflowing edges, 80 of them on M6 in the north strip, where the monitors, the
# returned coefficients and the threshold run west to east beside about 7,300 hold buffers.
# Global routing continues past them, and detailed routing resolves them.
TOP_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
