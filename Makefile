FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
BUILD = build/flow
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/asap7

include flow/cells.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD) DONT_USE_CELLS="$(FLOW_DONT_USE)"
# Thread counts are fixed, since the router repeats a result only at the same count. The top
# takes 14 of the 15 cores, with the slice's sign-off beside it only while the top is synthesised
# and placed.
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/lin_slice/config.mk NUM_CORES=8
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/thaw_lin/config.mk NUM_CORES=14
STAMP = $(PYTHON) flow/stamp.py

RTL = $(sort $(wildcard rtl/*.sv))
SLICE_RTL = $(sort rtl/lin_slice.sv rtl/clock_gate.sv rtl/sram_128x64.sv $(wildcard rtl/slice_*.sv))
COMMON_INPUTS = flow/common.mk flow/cells.mk $(FLOW_HOME)/Makefile
SYNTH_INPUTS = $(COMMON_INPUTS) $(wildcard flow/synth/*)
FLOORPLAN_INPUTS = flow/rc.tcl flow/pins.tcl flow/scan/replace.tcl
PLACE_INPUTS = flow/scan/stitch.tcl

SLICE = $(RESULTS)/lin_slice/base
SLICE_INPUTS = flow/lin_slice/config.mk constraints/lin_slice.flow.sdc constraints/lin_slice.func.sdc
TOP = $(RESULTS)/thaw_lin/base
TOP_INPUTS = flow/thaw_lin/config.mk constraints/thaw_lin.flow.sdc constraints/thaw_lin.func.sdc
ABSTRACT = $(BUILD)/abstract/lin_slice
ABSTRACT_PLACED = $(BUILD)/abstract_placed/lin_slice
ABSTRACT_CORNERS = SS TT FF

.PHONY: all lin_slice thaw_lin FORCE
all: thaw_lin-final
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
$(eval $(call flow_stage,lin_slice,synth,,$(SLICE_RTL) $(SYNTH_INPUTS) $(SLICE_INPUTS),$(SLICE)/1_synth.odb,\
  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,lin_slice,floorplan,synth,$(FLOORPLAN_INPUTS) $(wildcard flow/lin_slice/*.tcl),\
  $(SLICE)/2_floorplan.odb,$(SLICE_ORFS) do-floorplan))
$(eval $(call flow_stage,lin_slice,global-place,floorplan,$(PLACE_INPUTS),$(SLICE)/3_3_place_gp.odb,\
  $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,lin_slice,place,global-place,flow/report_timing.tcl,$(SLICE)/3_place.odb,\
  $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(SLICE_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb))

SLICE_CTS_SCRIPTS = flow/cts/balance.tcl flow/cts/post_cts.tcl flow/cts/sram_clocks_off.tcl \
  flow/cts/sram_clocks_on.tcl
$(eval $(call flow_stage,lin_slice,cts,place,$(SLICE_CTS_SCRIPTS) flow/lin_slice/config.mk,$(SLICE)/4_cts.odb,\
  $(SLICE_ORFS) do-cts))
$(eval $(call flow_stage,lin_slice,grt,cts,,$(SLICE)/5_1_grt.odb,\
  $(SLICE_ORFS) do-5_1_grt))
$(eval $(call flow_stage,lin_slice,route,grt,,$(SLICE)/5_route.odb,\
  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,lin_slice,final,route,,$(SLICE)/6_final.gds,\
  $(SLICE_ORFS) do-finish do-gds))

# The slice's abstracts for the top: the LEF, and one Liberty model a corner, each written in
# a session of its own. The routed one serves the top's flow and sign-off. CI times the top's
# netlist against the one from the placed slice.
$(eval $(call flow_stage,lin_slice,abstract,final,flow/abstract.tcl constraints/lin_slice.flow.sdc,\
  $(ABSTRACT)/lin_slice.lef,\
  for corner in $(ABSTRACT_CORNERS); do \
    ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(ABSTRACT) ABSTRACT_ODB=$(SLICE)/6_final.odb \
    ABSTRACT_SPEF=$(SLICE)/6_final.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(OPENROAD) -exit -no_init -threads 4 flow/abstract.tcl || exit 1; done))
$(eval $(call flow_stage,lin_slice,abstract-placed,place,flow/abstract.tcl constraints/lin_slice.flow.sdc,\
  $(ABSTRACT_PLACED)/lin_slice.lef,\
  for corner in $(ABSTRACT_CORNERS); do \
    ABSTRACT_CORNER=$$$$corner ABSTRACT_DIR=$(ABSTRACT_PLACED) ABSTRACT_ODB=$(SLICE)/3_place.odb \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    $(OPENROAD) -exit -no_init -threads 4 flow/abstract.tcl || exit 1; done))

# TOP
$(eval $(call flow_stage,thaw_lin,synth,,$(RTL) $(SYNTH_INPUTS) $(TOP_INPUTS),$(TOP)/1_2_yosys.v,\
  $(TOP_ORFS) do-yosys-canonicalize do-yosys))
$(STAMPS)/thaw_lin.floorplan.sha: $(STAMPS)/lin_slice.abstract.done
$(eval $(call flow_stage,thaw_lin,floorplan,synth,$(FLOORPLAN_INPUTS) $(wildcard flow/thaw_lin/*.tcl) \
  $(STAMPS)/lin_slice.abstract.sha,$(TOP)/2_floorplan.odb,$(TOP_ORFS) do-1_synth do-floorplan))
$(eval $(call flow_stage,thaw_lin,global-place,floorplan,$(PLACE_INPUTS),$(TOP)/3_3_place_gp.odb,\
  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,thaw_lin,place,global-place,flow/report_timing.tcl,$(TOP)/3_place.odb,\
  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
  $(TOP_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb))

include flow/thaw_lin/cts.mk
TOP_CTS_SCRIPTS = flow/cts/clock_balance.tcl flow/cts/post_cts.tcl flow/cts/sram_clocks_off.tcl \
  flow/cts/sram_clocks_on.tcl flow/cts/trunk_lib.tcl flow/cts/trunk_pre.tcl flow/cts/trunk.tcl \
  flow/cts/top_post_cts.tcl
$(eval $(call flow_stage,thaw_lin,cts,place,$(TOP_CTS_SCRIPTS) flow/thaw_lin/config.mk flow/thaw_lin/cts.mk,\
  $(TOP)/4_cts.odb,$(TOP_ORFS) $(TOP_CTS_SETTINGS) do-cts))
include flow/thaw_lin/route.mk
$(eval $(call flow_stage,thaw_lin,grt,cts,flow/thaw_lin/route.mk flow/route/thaw_lin_layers.tcl \
  flow/route/thaw_lin_repair.tcl,$(TOP)/5_1_grt.odb,\
  $(TOP_ORFS) GLOBAL_ROUTE_ARGS="$(TOP_GLOBAL_ROUTE_ARGS)" PRE_GLOBAL_ROUTE_TCL=$(TOP_PRE_GLOBAL_ROUTE_TCL) \
  SKIP_INCREMENTAL_REPAIR=$(TOP_SKIP_INCREMENTAL_REPAIR) POST_GLOBAL_ROUTE_TCL=$(TOP_POST_GLOBAL_ROUTE_TCL) \
  do-5_1_grt))
include flow/thaw_lin/detail_route.mk
$(eval $(call flow_stage,thaw_lin,route,grt,flow/thaw_lin/detail_route.mk,$(TOP)/5_route.odb,\
  $(TOP_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_DETAILED_ROUTE_END_ITERATION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# The ECO stage (flow/eco/eco.tcl) takes the routed, filled top through two rounds. Each round
# extracts the database in a session that writes only parasitics, then repairs design rules,
# setup and hold on those parasitics with the flow's constraints, which carry the hold checks
# of both modes, and routes again only the nets whose pins changed. A clean database passes a
# round unchanged. Each mode's own constraints are then read in a session of their own, and
# their figures written to eco_func.rpt and eco_shift.rpt.
include flow/thaw_lin/eco.mk
TOP_REPORTS = $(BUILD)/reports/asap7/thaw_lin/base
TOP_LOGS = $(BUILD)/logs/asap7/thaw_lin/base
TOP_ECO = $(TOP_ORFS) run RUN_SCRIPT=flow/eco/eco.tcl $(TOP_ECO_SETTINGS)
# $(1) round, $(2) database in, $(3) database out. A repair whose session stops (run-10's second
# round: DRT-1231 in its detailed route) is taken once more with one site of padding around
# the new cells in legalisation, with its own log and report (eco$(1)_repair_padded.rpt), and
# with the wires of the nets on the pins that the stopped route named in DRT-1231 removed too.
top_eco_repair = $(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco$(1)_repair$(4) ECO_STEP=repair ECO_ODB=$(2) \
    ECO_SPEF=eco$(1).spef ECO_SDC=$(abspath constraints/thaw_lin.flow.sdc) ECO_OUT=$(3) \
    ECO_REPORT=$(abspath $(TOP_REPORTS))/eco$(1)_repair$(4).rpt
top_eco_round = $(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco$(1)_extract ECO_STEP=extract ECO_ODB=$(2) \
    ECO_SPEF=eco$(1).spef ECO_REPORT=$(abspath $(TOP_REPORTS))/eco$(1)_extract.rpt && \
  { $(call top_eco_repair,$(1),$(2),$(3),) || \
    { echo "ECO round $(1): the repair stopped; taken again with padding"; \
      $(call top_eco_repair,$(1),$(2),$(3),_padded) ECO_PADDING=1 \
        ECO_FAILED_LOG=$(abspath $(TOP_LOGS))/5_4_eco$(1)_repair.log; }; }
TOP_ECO_ROUNDS = $(call top_eco_round,1,5_3_fillcell.odb,5_4_eco1.odb) && \
  $(call top_eco_round,2,5_4_eco1.odb,5_route.odb)
$(eval $(call flow_stage,thaw_lin,eco,route,flow/eco/eco.tcl flow/thaw_lin/eco.mk \
  constraints/thaw_lin.shift.sdc,$(TOP)/5_route.odb,\
  $(TOP_ECO_ROUNDS) && \
  for mode in func shift; do \
    $(TOP_ECO) RUN_LOG_NAME_STEM=5_5_eco_$$$$mode ECO_STEP=check \
      ECO_ODB=5_route.odb ECO_SDC=$(abspath constraints)/thaw_lin.$$$$mode.sdc \
      ECO_REPORT=$(abspath $(TOP_REPORTS))/eco_$$$$mode.rpt || exit 1; done))
$(eval $(call flow_stage,thaw_lin,final,eco,$(STAMPS)/lin_slice.final.sha,$(TOP)/6_final.gds,\
  $(TOP_ORFS) do-finish do-gds))

lin_slice: lin_slice-final
thaw_lin: thaw_lin-final

# CHECKS
# CI holds the globally placed slice to its constraints, macros and supplies, and the legalised
# slice to its floorplan and scan targets.
.PHONY: ci-place check-floorplan images images-final images-reports image-west slice-budgets slice-budgets-routed
ci-place: lin_slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=scripts/ci_place_checks.tcl RUN_LOG_NAME_STEM=ci_place_checks \
	  STAGE_ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

FLOORPLAN_ODB ?= $(SLICE)/3_place.odb
check-floorplan:
	$(OPENROAD) -exit -no_init -threads 4 -python scripts/check_floorplan.py \
	  --odb $(FLOORPLAN_ODB) --config flow/lin_slice/config.mk --synth $(SLICE)/1_synth.odb

# The top's paths at the slice pins, from which the slice's port budgets are derived
slice-budgets: thaw_lin-place
	$(TOP_ORFS) run RUN_SCRIPT=flow/report_slice_budgets.tcl RUN_LOG_NAME_STEM=slice_budgets

# The same paths on the routed top, with extracted parasitics and propagated clocks, each
# against its budget. The budgets count from the slice's reference register, whose clock
# arrival is first read from the routed slice in a session of its own.
SLICE_BUDGET_CLOCK = $(abspath $(TOP_REPORTS))/slice_budget_clock.txt
slice-budgets-routed: thaw_lin-final
	$(SLICE_ORFS) run RUN_SCRIPT=flow/report_slice_budgets_routed.tcl RUN_LOG_NAME_STEM=slice_budget_clock \
	  BUDGET_STEP=slice BUDGET_ODB=$(SLICE)/6_final.odb BUDGET_SPEF=$(SLICE)/6_final.spef \
	  BUDGET_CLOCK=$(SLICE_BUDGET_CLOCK)
	$(TOP_ORFS) run RUN_SCRIPT=flow/report_slice_budgets_routed.tcl RUN_LOG_NAME_STEM=slice_budgets_routed \
	  BUDGET_STEP=top BUDGET_ODB=$(TOP)/6_final.odb BUDGET_SPEF=$(TOP)/6_final.spef \
	  BUDGET_CLOCK=$(SLICE_BUDGET_CLOCK)

# Pictures of the placed and routed levels, drawn offscreen
images: lin_slice-place thaw_lin-place
	IMAGE_ODB=$(SLICE)/3_place.odb IMAGE_PNG=build/lin_slice_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl
	IMAGE_ODB=$(TOP)/3_place.odb IMAGE_PNG=build/thaw_lin_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl

# The routed pictures are reduced to 64 colours for the run records.
images-final: thaw_lin-final
	IMAGE_ODB=$(SLICE)/6_final.odb IMAGE_PNG=build/lin_slice_final_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl
	IMAGE_ODB=$(TOP)/6_final.odb IMAGE_PNG=build/thaw_lin_final_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 flow/image.tcl
	convert build/lin_slice_final_full.png -resize 70% -colors 64 build/lin_slice_final.png
	convert build/thaw_lin_final_full.png -colors 64 build/thaw_lin_final.png

# The flow's own pictures of the finished top (written by its final report), reduced for the
# run records: the routing congestion map and the clock nets over the whole die, and the
# south strip (clock nets, with the trunk) and north strip (placed cells) in close-up, each
# strip cut into its west and east halves, one above the other. The flow's pictures are about
# 5,000 x 1,100 pixels of the 681 x 138 um die (5020 x 1099 in run-22, 5035 x 1100 in run-27);
# the crops are taken from each picture's own size: the bottom and top 200 rows, each half
# 20 pixels wider than half the width.
REPORT_IMAGES = build/flow/reports/asap7/thaw_lin/base
images-reports:
	for name in final_congestion final_clocks final_placement; do \
	  identify -format '%w %h\n' $(REPORT_IMAGES)/$$name.webp.png | grep -Eqx '50[0-9][0-9] 1[01][0-9][0-9]' || \
	    { echo "$$name.webp.png is missing or not about 5000 x 1100 pixels"; exit 1; }; done
	convert $(REPORT_IMAGES)/final_congestion.webp.png -resize 2510x -colors 64 build/thaw_lin_congestion.png
	convert $(REPORT_IMAGES)/final_clocks.webp.png -resize 2510x -colors 64 build/thaw_lin_clocks.png
	set -e; size=$$(identify -format '%w %h' $(REPORT_IMAGES)/final_clocks.webp.png); \
	  w=$${size% *}; h=$${size#* }; half=$$((w / 2 + 10)); east=$$((w / 2 - 10)); south=$$((h - 200)); \
	  convert $(REPORT_IMAGES)/final_clocks.webp.png \
	    \( -clone 0 -crop $${half}x200+0+$$south \) \( -clone 0 -crop $${half}x200+$$east+$$south \) -delete 0 \
	    +repage -append -colors 64 build/thaw_lin_south.png; \
	  convert $(REPORT_IMAGES)/final_placement.webp.png \
	    \( -clone 0 -crop $${half}x200+0+0 \) \( -clone 0 -crop $${half}x200+$$east+0 \) -delete 0 \
	    +repage -append -colors 64 build/thaw_lin_north.png

# The west block and its neighbours, placed cells only (the viewer's display controls need -gui)
image-west: thaw_lin-final
	IMAGE_ODB=$(TOP)/6_final.odb IMAGE_AREA="0 0 130 138.24" IMAGE_RESOLUTION=0.16 \
	  IMAGE_PNG=build/thaw_lin_west_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads 4 -gui flow/image.tcl
	convert build/thaw_lin_west_full.png -colors 16 build/thaw_lin_west.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/abstract \
	  $(ABSTRACT_PLACED) $(STAMPS)

# SIGN-OFF
# Early runs judge each level's constraints before routing: the slice on its globally placed
# database, the top on its synthesised netlist, which CI does not place.
.PHONY: check early-slice early-top
early-slice: lin_slice-global-place
	signoff run signoff/lin_slice.toml --early $(SLICE)/3_3_place_gp.odb -j 4 --out build/signoff/early_slice

early-top: thaw_lin-synth lin_slice-abstract-placed
	signoff run signoff/thaw_lin.toml --early $(TOP)/1_2_yosys.v -D slice_views=$(ABSTRACT_PLACED) \
	  -j 4 --out build/signoff/early_top

# The landing checks, as CI runs them
check:
	bash scripts/run_checks.sh

# Both levels from a clean checkout to GDS, then sign-off on the slice and the top, each in
# both modes and at both corners, and then the project's own checks. Once the slice is built,
# its sign-off runs in the background beside the top's flow; each make here runs its stages
# one at a time, since a -j passed down would reach the flow's own make, which then runs a
# stage's steps side by side (a first try stopped in the slice's I/O placement, ORD-0007).
# The top's sign-off reads the slice's verdict from build/signoff/lin_slice. The top's feed
# points are written again from its routed grid first. Every step runs, and the target fails
# if any of them failed, except that a failed top flow stops the target once the slice's
# sign-off has ended: the steps after it depend on the top's layout and would run the failed
# stage again (run-10, run as the same steps, started its failed ECO stage a second time so).
# The flat run then reads both levels' sign-off netlists and extracted parasitics.
.PHONY: signoff signoff-slice own-checks views
SLICE_SIGNOFF_STATUS = build/signoff/lin_slice.status
signoff-slice: lin_slice-final
	mkdir -p build/signoff
	signoff run signoff/lin_slice.toml -j 6; echo $$? > $(SLICE_SIGNOFF_STATUS)

signoff:
	rm -f $(SLICE_SIGNOFF_STATUS)
	status=0; top=0; \
	$(MAKE) --no-print-directory lin_slice-final || status=1; \
	$(MAKE) --no-print-directory signoff-slice > build/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory thaw_lin-final || { status=1; top=1; }; \
	wait $$slice; cat build/signoff_slice.log; \
	test "$$(cat $(SLICE_SIGNOFF_STATUS) 2>/dev/null)" = 0 || status=1; \
	if [ $$top -ne 0 ]; then \
	  echo "signoff: the top's flow failed; its sign-off and the own checks are not run"; \
	  exit 1; fi; \
	$(MAKE) --no-print-directory bump-sources || status=1; \
	signoff run signoff/thaw_lin.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks FLAT_SLICE=build/signoff/lin_slice \
	  FLAT_TOP=build/signoff/thaw_lin || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty a corner, netlist, extracted parasitics and constraints of both levels.
VIEWS = build/views
views: thaw_lin-final lin_slice-abstract
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/lin_slice $(VIEWS)/thaw_lin
	cp $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final.spef $(VIEWS)/lin_slice/
	cp $(ABSTRACT)/lin_slice.lef $(ABSTRACT)/lin_slice_*.lib $(VIEWS)/lin_slice/
	cp constraints/lin_slice.*.sdc $(VIEWS)/lin_slice/
	cp $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(VIEWS)/thaw_lin/
	cp constraints/thaw_lin.*.sdc $(VIEWS)/thaw_lin/
	for corner in $(ABSTRACT_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS)/thaw_lin VIEW_ODB=$(TOP)/6_final.odb \
	  VIEW_SPEF=$(TOP)/6_final.spef SLICE_VIEWS=$(ABSTRACT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_init -threads 4 flow/top_views.tcl || exit 1; done
	cd $(VIEWS) && for level in lin_slice thaw_lin; do \
	  for file in $$level/6_final.*; do mv $$file $$level/$$level.$${file##*.}; done; done
	cd $(VIEWS) && sha256sum */* > SHA256SUMS
	$(MAKE) --no-print-directory views-check

# Each level's pins agree across its LEF, Liberty views and netlist, and the files match
# SHA256SUMS; then each LEF is read in a fresh OpenROAD session, each Liberty view in a fresh
# OpenSTA session, and each GDS in KLayout against its LEF's outline and pins. views-negative
# feeds both checks faulty copies, each of which must fail.
.PHONY: views-check views-negative
views-check:
	status=0; $(PYTHON) scripts/check_views.py $(VIEWS) || status=1; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/readback_views.py $(VIEWS) || status=1; exit $$status

views-negative:
	status=0; bash tests/checks/views_negative.sh $(VIEWS) || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash tests/checks/readback_negative.sh $(VIEWS) || status=1; exit $$status

# OWN CHECKS
# What sign-off does not measure: cell mix, hold buffers, utilisation and the M6 bundles of
# both routed levels, and the four-state reset simulation. check-selftest feeds each check
# bad inputs made from the good ones, and fails unless every bad input fails. m6-negative
# narrows the slice's M6 bundles to 28 tracks, which both reservation checks must fail.
.PHONY: check-layout-slice check-layout-top reset-xcheck check-selftest m6-negative
check-layout-slice: lin_slice-abstract
	mkdir -p build/checks
	$(OPENROAD) -exit -no_init -threads 2 -python scripts/check_layout.py --level lin_slice \
	  --odb $(SLICE)/6_final.odb --lef $(ABSTRACT)/lin_slice.lef --report build/checks/layout_lin_slice.txt

check-layout-top: thaw_lin-final
	mkdir -p build/checks
	$(OPENROAD) -exit -no_init -threads 2 -python scripts/check_layout.py --level thaw_lin \
	  --odb $(TOP)/6_final.odb --report build/checks/layout_thaw_lin.txt

reset-xcheck:
	bash scripts/reset_xcheck.sh --out build/checks/reset_xcheck

check-selftest: lin_slice-abstract thaw_lin-final
	status=0; SLICE_ODB=$(SLICE)/6_final.odb TOP_ODB=$(TOP)/6_final.odb SLICE_LEF=$(ABSTRACT)/lin_slice.lef \
	  CHECKS_DIR=build/checks OPENROAD=$(OPENROAD) bash tests/checks/run.sh || status=1; \
	$(MAKE) --no-print-directory m6-negative || status=1; exit $$status

m6-negative: lin_slice-abstract
	PLACED_ODB=$(SLICE)/3_place.odb SYNTH_ODB=$(SLICE)/1_synth.odb SLICE_ODB=$(SLICE)/6_final.odb \
	  SLICE_LEF=$(ABSTRACT)/lin_slice.lef CHECKS_DIR=build/checks OPENROAD=$(OPENROAD) \
	  bash tests/checks/m6_negative.sh

# SCAN SHIFT
# A pattern through every chain of the routed netlists, the slice alone and inside the top
.PHONY: scan-shift-slice scan-shift-top scan-shift-negative
scan-shift-slice: lin_slice-final
	bash scripts/scan_shift.sh lin_slice $(SLICE)/6_final.v

scan-shift-top: thaw_lin-final
	bash scripts/scan_shift.sh thaw_lin $(TOP)/6_final.v $(SLICE)/6_final.v

scan-shift-negative: thaw_lin-final
	bash tests/checks/scan_shift_negative.sh $(SLICE)/6_final.v $(TOP)/6_final.v

# FLAT TIMING
# Both routed levels timed flat in every mode and corner, with the flat clock report
# (build/flat/summary.txt). FLAT_SLICE and FLAT_TOP may name sign-off output folders in
# place of the flow's results. FLAT_RUN names the run in the reports, beside the commit.
FLAT_SLICE ?= $(SLICE)
FLAT_TOP ?= $(TOP)
.PHONY: flat-timing flat-selftest
FLAT_RUN ?=
flat-timing: lin_slice-final thaw_lin-final
	FLAT_RUN="$(FLAT_RUN)" FLAT_COMMIT="$$(git rev-parse HEAD)" \
	  bash scripts/flat_timing.sh -o build/flat $(FLAT_SLICE) $(FLAT_TOP)

flat-selftest: lin_slice-final thaw_lin-final
	FLAT_NEGATIVE_WORK=build/flat/negative bash tests/checks/flat_negative.sh

# COEFFICIENT WINDOW
# The proofs behind the window's two-cycle paths in the SDC. The negative runs prove the same
# properties with one interlock removed from the RTL, and must fail.
.PHONY: window-proof window-proof-negative
window-proof:
	bash scripts/window_proof.sh

window-proof-negative:
	mkdir -p build/checks
	for mutant in busy staging valid done; do \
	  bash scripts/window_proof.sh --mutant $$mutant --out build/checks/window_$$mutant \
	    > build/checks/window_$$mutant.log 2>&1; \
	  test $$? -eq 1 && grep -q "task prove ended FAIL" build/checks/window_$$mutant.log \
	    || { echo "FAIL window-proof-negative: mutant $$mutant was not refuted"; exit 1; }; \
	  echo "PASS window-proof-negative: mutant $$mutant refuted"; done

# Every own check of the routed levels. Each runs, and the target fails if any failed.
OWN_CHECKS = check-layout-slice check-layout-top reset-xcheck window-proof scan-shift-slice scan-shift-top \
  flat-timing
own-checks: thaw_lin-final lin_slice-abstract
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL own check $$check"; status=1; }; done; \
	exit $$status

# The top's supply feed points under the assumed bump array, for sign-off's drop analysis
.PHONY: bump-sources
bump-sources: thaw_lin-final
	$(OPENROAD) -exit -no_init -python scripts/bump_sources.py --odb $(TOP)/6_final.odb \
	  --out signoff/thaw_lin.power.toml
