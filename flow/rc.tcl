source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at M1-M2 resistance. The tree is routed on M5.
set_wire_rc -clock -layer M5
