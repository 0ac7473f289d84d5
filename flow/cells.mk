# The platform assigns DONT_USE_CELLS with '=', so the Makefile passes this list on make's
# command line. DFFHQx4 has no scan twin, and the RVT cells serve only as the port driver.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
