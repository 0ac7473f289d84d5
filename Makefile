FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
BUILD = build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7

include flow/cells.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD) DONT_USE_CELLS="$(FLOW_DONT_USE)"
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lin_slice/config.mk NUM_CORES=8
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/thaw_lin/config.mk NUM_CORES=4
STAMP = $(PYTHON) flow/stamp.py

RTL = $(sort $(wildcard rtl/*.sv))
COMMON_INPUTS = flow/common.mk flow/cells.mk $(FLOW_HOME)/Makefile
SYNTH_INPUTS = $(RTL) $(COMMON_INPUTS) $(wildcard flow/synth/*)
FLOORPLAN_INPUTS = flow/rc.tcl flow/pins.tcl flow/scan/replace.tcl
PLACE_INPUTS = flow/scan/stitch.tcl

SLICE = $(RESULTS)/lin_slice/base
SLICE_INPUTS = flow/lin_slice/config.mk constraints/lin_slice.flow.sdc constraints/lin_slice.func.sdc
TOP = $(RESULTS)/thaw_lin/base
TOP_INPUTS = flow/thaw_lin/config.mk constraints/thaw_lin.flow.sdc constraints/thaw_lin.func.sdc
ABSTRACT = $(BUILD)/abstract/lin_slice
ABSTRACT_CORNERS = SS TT FF

.PHONY: all lin_slice thaw_lin FORCE
all: thaw_lin-place
FORCE:

# STAGES
# A stage runs ORFS's do- targets, which compare no dates. It reruns when its stamp, a hash of
# its inputs, the previous stage's stamp and the dont-use list, is newer than its marker.
# $(1) level, $(2) stage, $(3) previous stage, $(4) inputs, $(5) output, $(6) ORFS targets
define flow_stage
$(STAMPS)/$(1).$(2).sha: $(if $(3),$(STAMPS)/$(1).$(3).done) FORCE
	@$(STAMP) $$@ --inputs $(4) $(if $(3),$(STAMPS)/$(1).$(3).sha) --settings "$(FLOW_DONT_USE)" --outputs $(5)

$(STAMPS)/$(1).$(2).done: $(STAMPS)/$(1).$(2).sha
	$(6)
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(STAMPS)/$(1).$(2).done
endef

# SLICE
$(eval $(call flow_stage,lin_slice,synth,,$(SYNTH_INPUTS) $(SLICE_INPUTS),$(SLICE)/1_synth.odb,\
  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,lin_slice,floorplan,synth,$(FLOORPLAN_INPUTS) $(wildcard flow/lin_slice/*.tcl),\
  $(SLICE)/2_floorplan.odb,$(SLICE_ORFS) do-floorplan))
$(eval $(call flow_stage,lin_slice,global-place,floorplan,$(PLACE_INPUTS),$(SLICE)/3_3_place_gp.odb,\
  $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,lin_slice,place,global-place,flow/report_timing.tcl,$(SLICE)/3_place.odb,\
  $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(SLICE_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb))

# The slice's abstract for the top: the LEF of the placed slice and one Liberty model a
# corner, each written in a session of its own.
$(eval $(call flow_stage,lin_slice,abstract,place,flow/abstract.tcl constraints/lin_slice.flow.sdc,\
  $(ABSTRACT)/lin_slice.lef,\
  for corner in $(ABSTRACT_CORNERS); do \
    ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(ABSTRACT) ABSTRACT_ODB=$(SLICE)/3_place.odb \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(OPENROAD) -exit -no_init -threads 4 flow/abstract.tcl || exit 1; done))

# TOP
$(eval $(call flow_stage,thaw_lin,synth,,$(SYNTH_INPUTS) $(TOP_INPUTS),$(TOP)/1_2_yosys.v,\
  $(TOP_ORFS) do-yosys-canonicalize do-yosys))
$(STAMPS)/thaw_lin.floorplan.sha: $(STAMPS)/lin_slice.abstract.done
$(eval $(call flow_stage,thaw_lin,floorplan,synth,$(FLOORPLAN_INPUTS) $(wildcard flow/thaw_lin/*.tcl) \
  $(STAMPS)/lin_slice.abstract.sha,$(TOP)/2_floorplan.odb,$(TOP_ORFS) do-1_synth do-floorplan))
$(eval $(call flow_stage,thaw_lin,global-place,floorplan,$(PLACE_INPUTS),$(TOP)/3_3_place_gp.odb,\
  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,thaw_lin,place,global-place,flow/report_timing.tcl,$(TOP)/3_place.odb,\
  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(TOP_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb))

lin_slice: lin_slice-place
thaw_lin: thaw_lin-place

# CHECKS
# CI holds the globally placed slice to its constraints, macros and supplies, and the legalised
# slice to its floorplan and scan targets.
.PHONY: ci-place check-floorplan images
ci-place: lin_slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=scripts/ci_place_checks.tcl RUN_LOG_NAME_STEM=ci_place_checks \
	  STAGE_ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

FLOORPLAN_ODB ?= $(SLICE)/3_place.odb
check-floorplan:
	$(OPENROAD) -exit -no_init -threads 4 -python scripts/check_floorplan.py \
	  --odb $(FLOORPLAN_ODB) --config flow/lin_slice/config.mk --synth $(SLICE)/1_synth.odb

# Pictures of the placed levels, drawn offscreen
images: lin_slice-place thaw_lin-place
	IMAGE_ODB=$(SLICE)/3_place.odb IMAGE_PNG=build/lin_slice_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl
	IMAGE_ODB=$(TOP)/3_place.odb IMAGE_PNG=build/thaw_lin_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/abstract $(STAMPS)

# SIGN-OFF
# Early runs judge each level's constraints before routing: the slice on its globally placed
# database, the top on its synthesised netlist, which CI does not place.
.PHONY: check early-slice early-top
early-slice: lin_slice-global-place
	signoff run signoff/lin_slice.toml --early $(SLICE)/3_3_place_gp.odb -j 4 --out build/signoff/early_slice

early-top: thaw_lin-synth
	signoff run signoff/thaw_lin.toml --early $(TOP)/1_2_yosys.v -j 4 --out build/signoff/early_top

# The landing checks, as CI runs them
check:
	bash scripts/run_checks.sh
