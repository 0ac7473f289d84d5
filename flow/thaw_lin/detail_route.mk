# DETAILED ROUTE
# Run-2's detailed route of the top came down from 15,197 markers to one metal spacing marker
# on M3 by its 30th iteration, and its 43rd iteration alone took 24 minutes without clearing it
# (46 iterations in 2 h 37 min on 8 threads). The router stops after 34 iterations. Any marker
# left stays in the record: the router reroutes every net of a database that it loads, so a
# repair of one net costs a whole detailed route (18 minutes on 4 threads for the slice).
TOP_DETAILED_ROUTE_END_ITERATION = 34
