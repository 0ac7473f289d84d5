export DESIGN_NAME = lin_slice
export DESIGN_NICKNAME = lin_slice

include flow/common.mk

# SOURCES
# The SRAM is a black box from its Liberty view, so rtl/macro/ is not read.
export VERILOG_FILES = $(SLICE_RTL_FILES)
export SDC_FILE = constraints/lin_slice.flow.sdc
export LEVEL_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_DRIVER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_DRIVER_FAST_LIB)

# FLOORPLAN
# The core size is derived from the synthesised area in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/lin_slice/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lin_slice/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lin_slice/macros.tcl
export PDN_TCL = $(FLOW_DIR)/lin_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/lin_slice/reserve_m6.tcl
export MAX_ROUTING_LAYER = M6

# Rows stop 0.54 um beside an SRAM, so that hold cells can sit at its pin edge, and 1.08 um
# above and below it.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lin_slice/post_global_place.tcl
export PLACE_DENSITY = 0.60
# Four chains in equal stripes west to east, each from its scan_in pin below the west column
# to its scan_out pin above the east column.
export SCAN_CHAINS = {clk scan_in[0] scan_out[0] columns} {clk scan_in[1] scan_out[1] columns} \
  {clk scan_in[2] scan_out[2] columns} {clk scan_in[3] scan_out[3] columns}
export SCAN_NO_END = *sync/stage_1*

# CLOCK TREE
export CTS_BALANCE_TCL = $(FLOW_DIR)/cts/balance.tcl
