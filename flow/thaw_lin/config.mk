export DESIGN_NAME = thaw_lin
export DESIGN_NICKNAME = thaw_lin

include flow/common.mk

# SOURCES
# The slice is a hardened macro, placed from its own abstract.
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_BLACKBOXES = lin_slice
export SDC_FILE = constraints/thaw_lin.flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# The slice's own files are read too, and the SRAM inside its wrapper must be known to the
# frontend, so its Liberty view is read as a black box.
export ADDITIONAL_LIBS = $(SRAM_LIB)

SLICE_ABSTRACT = build/flow/abstract/lin_slice
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/lin_slice.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/lin_slice_SS.lib $(PORT_DRIVER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/lin_slice_FF.lib $(PORT_DRIVER_FAST_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/thaw_lin/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/thaw_lin/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/thaw_lin/macros.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/thaw_lin/channels.tcl
export PDN_TCL = $(FLOW_DIR)/thaw_lin/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Rows stop 3 um beside a slice, so that the 6 um channels between slices hold no cells, and
# 0.54 um above and below it.
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 0.54

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/thaw_lin/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/thaw_lin/post_global_place.tcl
export PLACE_DENSITY = 0.65

# Four clk chains run through the slices in the RTL and then through the top's own clk flops,
# in bands south to north, each from the east to the west pins. The reg_clk flops form a
# chain of their own.
export SCAN_CHAINS = {clk scan_out[0] scan_out[0] rows} {clk scan_out[1] scan_out[1] rows} \
  {clk scan_out[2] scan_out[2] rows} {clk scan_out[3] scan_out[3] rows} \
  {reg_clk scan_in[4] scan_out[4] rows}
export SCAN_NO_END = *sync/stage_1*

# REPAIR MARGINS
# Run-4 routed with 36 pins over the slew limit at SS, on nets that placement and global
# route estimated under it. The top repairs slew and capacitance 20% inside their limits.
# Its hold, met by 15 ps at global route, lost up to 30 ps on a few scan hops between
# registers of different clock taps once routed; a 30 ps margin before routing took 6,547
# hold buffers after the tree (2,164 at 15 ps), so the hold margin stays at 15 ps and the ECO
# stage repairs what routing leaves, with extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# FINISH
# The routed slice's layout is merged into the top's.
export ADDITIONAL_GDS = build/flow/results/asap7/lin_slice/base/6_final.gds
