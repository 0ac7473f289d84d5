source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at M1-M2 resistance. The tree is routed on M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis in the final
# report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
