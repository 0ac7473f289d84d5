export PLATFORM = asap7
export FLOW_DIR = flow

# LIBRARIES
# LVT gives the flops and clock buffers, SLVT serves the critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The port driver of the specification is an RVT buffer. Its Liberty is read for the SDC only,
# and every RVT cell is kept out of the netlist by the dont-use list in cells.mk.
PORT_DRIVER_SLOW_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth/canonicalize.tcl
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SLICE_RTL_FILES = $(sort rtl/lin_slice.sv rtl/clock_gate.sv rtl/sram_128x64.sv $(wildcard rtl/slice_*.sv))

# FLOORPLAN
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# Clock wires are estimated on M5 (rc.tcl). SRAM clock pins hang on the register tree, not
# on a macro tree of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts/sram_clocks_off.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# TIMING REPAIR
# Hold inside a slice reads a few ps worse in the flat run than alone, so the slice is
# repaired with margin.
export HOLD_SLACK_MARGIN = 15

# FINISH
# The SRAM model has no layout.
export GDS_ALLOW_EMPTY = fake.*
