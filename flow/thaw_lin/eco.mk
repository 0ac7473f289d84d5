# ECO ON THE ROUTED TOP
# The ECO repairs with extracted wires, so it keeps smaller margins than the stages before
# routing: design rules 10% inside their limits, and setup and hold to 10 ps, for the cut
# resistance that the platform's extraction leaves out and for the new route of every net.
# Its detailed route stops where the top's own does.
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=10 \
  DETAILED_ROUTE_END_ITERATION=$(TOP_DETAILED_ROUTE_END_ITERATION)
