source $::env(FLOW_DIR)/thaw_lin/pins.tcl
source $::env(FLOW_DIR)/scan/replace.tcl

# The scan flops are new instances, so the exceptions that named the plain flops lost their
# objects. The constraints are read again on the new ones; the floorplan's own SDC still
# lists the emptied exceptions, which the next stage drops (STA-0471).
read_sdc $::env(LEVEL_SDC)
