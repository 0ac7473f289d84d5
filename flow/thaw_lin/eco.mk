# ECO ON THE ROUTED TOP
# The ECO repairs with extracted wires, so it keeps smaller margins than the stages before
# routing: design rules 10% inside their limits, and setup and hold to 10 ps, for the cut
# resistance that the platform's extraction leaves out and for the new nets, which have no
# parasitics until the next round extracts them. Its buffers are planned at the resistance and
# capacitance per um of the extracted bus that missed its slew limit in run-6 (coef_wdata[33]:
# 56 ohm and 0.37 fF per um, against the platform's estimate of 32 ohm and 0.17 fF), in the
# Liberty units of kohm and fF per um. A register leaf more than 40 ps before the mean of the
# top's registers at SS is padded until it lies within 40 ps of that mean, which keeps the flat
# skew's spread of top groups (about 50 ps in run-6 without its two padded west leaves) and
# slices (33 ps each) inside 100 ps; leaves whose flops miss setup are then padded where the
# paths they launch and their hold checks allow (flow/eco/eco.tcl, capture skew). Its
# incremental global route takes the top's layer settings, and its detailed route stops where
# the top's own does.
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=10 \
  ECO_SIGNAL_RES=5.6E-02 ECO_SIGNAL_CAP=3.7E-01 ECO_CLOCK_EARLY=40 \
  ECO_ROUTE_LAYERS_TCL=$(abspath $(TOP_PRE_GLOBAL_ROUTE_TCL)) \
  DETAILED_ROUTE_END_ITERATION=$(TOP_DETAILED_ROUTE_END_ITERATION)
