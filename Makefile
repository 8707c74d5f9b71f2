# Galop-RSMP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN := rsmp
BUILD := build/$(DESIGN)
THREADS := 8
SIGNOFF_JOBS := 4
# Memory shares in GB of the sign-off runs, which take most of the machine's memory. A run starts
# only when its share is free within 60% of the machine, which leaves room beside them for the steps
# that hold no share, such as layout stages and simulations. The shares lie above the largest
# process trees sampled in run 038 (whole run 17.1 GB, extraction 7.4, pair run 6.2). That of the
# power runs was not measured.
budget = python3 scripts/memory_budget.py $(1)
WHOLE_GB := 20
EXTRACT_GB := 8
EXTRACT_JOBS := 3
POWER_GB := 8
PAIR_GB := 8
TAPS :=

include tools/tools.mk

# Design files, from design.json, or from eco/rsmp_eco.json for the ECO's copy of the sources
DESIGN_JSON := design.json
export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export TAPS THREADS

# Kit views: LVT is the base threshold, SLVT is read for repair, and the RVT buffer drives the ports
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS := $(PLATFORM_DIR)/lef
slow_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz,$(KIT_LIBS)/asap7sc7p5t_$(group))
DRIVER_LIB := $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SYNTH_LIBS := $(call slow_libs,LVT) $(DRIVER_LIB)
export SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT) $(DRIVER_LIB)
export LAYOUT_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT)
export MACRO_LIBS := $(KIT_LIBS)/fakeregfile_32x46.lib
export TECH_LEF := $(KIT_LEFS)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS := $(KIT_LEFS)/fakeregfile_32x46.lef

# Cells kept out of synthesis: the kit's slow small sizes, flip-flops without a scan twin, latches
# and every threshold but LVT
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL

# Constraints
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_SDC := constraints/func.sdc
export FLOW_SDC := constraints/flow.sdc
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/flow.sdc

# Each stage runs again only when the content of its inputs changes. Its key is a hash of the
# input files and settings, and the stage leaves a file named after the key.
content_key = $(firstword $(shell (cat $(1) 2>/dev/null; echo '$(2)') | sha256sum))

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_BUDGET := 900
export SYNTH_STAGES := $(SYNTH_DIR)/stages
export SYNTH_NETLIST := $(SYNTH_DIR)/rsmp.v
export FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
export EQUIVALENCE_BUDGET

SYNTH_KEY = $(call content_key,$(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,\
  $(TAPS) $(SYNTH_EFFORT) $(SYNTH_BY_UNIT) $(SYNTHESIS_VERSION) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))
# Stage scripts, and the files that the 1.2288 GHz grade adds to each stage's inputs (none for the base)
FLOORPLAN_SCRIPT := flow/floorplan.tcl
PLACE_SCRIPT := flow/place.tcl
CTS_SCRIPT := flow/cts.tcl
ROUTE_SCRIPT := flow/route.tcl
GRADE_INPUTS :=
FLOORPLAN_PREPARE :=
FLOORPLAN_KEY = $(call content_key,$(SYNTH_NETLIST) $(CONSTRAINTS) flow/settings.tcl flow/libs.tcl \
  flow/timing_setup.tcl $(FLOORPLAN_SCRIPT) flow/macros.tcl flow/pins.tcl flow/regions.tcl flow/pdn.tcl flow/scan_swap.tcl \
  $(GRADE_INPUTS),\
  $(LAYOUT_VERSION) $(SLOW_LIBS) $(CELL_LEFS))
PLACE_KEY = $(call content_key,$(FLOORPLAN_DB) $(CONSTRAINTS) flow/settings.tcl flow/libs.tcl flow/timing_setup.tcl \
  $(PLACE_SCRIPT) flow/scan_stitch.tcl flow/report_place.tcl $(GRADE_INPUTS),$(LAYOUT_VERSION) $(SLOW_LIBS))
EQUIVALENCE_KEY = $(call content_key,$(PLACE_DIR)/rsmp_functional.v $(RTL_FILES) $(EQUIVALENCE),\
  $(TAPS) $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(SYNTH_LIBS) $(LAYOUT_LIBS) $(MACRO_LIBS) $(EQUIVALENCE_BUDGET))

.PHONY: xprop scan xprop-only scan-only scan-chains-only check-floorplan-only function-checks ci synth floorplan place equivalence early check-floorplan ci-flow ci unit-areas \
  synth-stage floorplan-stage place-stage equivalence-stage

# Synthesis
synth:
	@$(MAKE) --no-print-directory synth-stage
synth-stage: $(SYNTH_DIR)/key-$(SYNTH_KEY)
$(SYNTH_DIR)/key-%:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	touch $@

# Synthesis with the cells grouped by unit, for the floorplan's area table
unit-areas:
	@$(MAKE) --no-print-directory synth-stage BUILD=$(BUILD)/units SYNTH_BY_UNIT=1

# Floorplan, pins, power grid and scan flip-flops
floorplan: synth
	@$(MAKE) --no-print-directory floorplan-stage
floorplan-stage: $(FLOORPLAN_DIR)/key-$(FLOORPLAN_KEY)
$(FLOORPLAN_DIR)/key-%:
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	$(FLOORPLAN_PREPARE)
	STAGE_DIR=$(FLOORPLAN_DIR) $(LAYOUT) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	$(CHECK_LAYOUT_LOG) $(FLOORPLAN_DIR)/floorplan.log
	touch $@

# Global placement, scan stitching and repair
place: floorplan
	@$(MAKE) --no-print-directory place-stage
place-stage: $(PLACE_DIR)/key-$(PLACE_KEY)
$(PLACE_DIR)/key-%:
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) $(LAYOUT) $(PLACE_SCRIPT) 2>&1 | tee $(PLACE_DIR)/place.log
	$(CHECK_LAYOUT_LOG) $(PLACE_DIR)/place.log
	@$(MAKE) --no-print-directory scan-chains-only SCAN_STAGE=place
	touch $@

# Equivalence of the placed netlist with the RTL
equivalence: place
	@$(MAKE) --no-print-directory equivalence-stage
equivalence-stage: $(EQUIVALENCE_DIR)/key-$(EQUIVALENCE_KEY)
$(EQUIVALENCE_DIR)/key-%:
	rm -f $(EQUIVALENCE_DIR)/key-*
	$(EQUIVALENCE) $(PLACE_DIR)/rsmp_functional.v $(EQUIVALENCE_DIR) 2>&1 | tee $(BUILD)/equivalence.log
	touch $@

# Constraints and taps of the placed design against the specification's limits
early: place
	signoff run signoff/rsmp.toml --early $(PLACE_DIR)/rsmp.def -j $(SIGNOFF_JOBS)

# Own checks. Each target X builds what the check reads and then runs X-only, which checks the
# files in build/ as they stand; signoff/rsmp.toml plants its faults in those files.

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN_DEF := $(PLACE_DIR)/rsmp.def
check-floorplan: place
	@$(MAKE) --no-print-directory check-floorplan-only
check-floorplan-only:
	CHECK_DEF=$(CHECK_FLOORPLAN_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(dir $(CHECK_FLOORPLAN_DEF))check_floorplan.log

# Flow checks of every landing
ci-flow: equivalence early check-floorplan

# Four-state reset check on the RTL and the synthesized netlist
xprop: synth
	@$(MAKE) --no-print-directory xprop-only
xprop-only:
	THREADS=2 tests/xprop/run.sh --work $(BUILD)/tests/xprop

# Scan chains of a stage's DEF in shift order, for the scan check and the hand-off
SCAN_STAGE := place
scan-chains-only:
	SCAN_DEF=$(BUILD)/$(SCAN_STAGE)/rsmp.def SCAN_CHAINS=$(BUILD)/$(SCAN_STAGE)/rsmp.scan \
	  openroad -no_splash -exit scripts/scan_chains.tcl 2>&1 | tee $(BUILD)/$(SCAN_STAGE)/scan_chains.log

# Scan shift and chain order of a stage's netlist against its chain view
scan: place
	@$(MAKE) --no-print-directory scan-chains-only scan-only
SCAN_RECORD = $(PLACE_DIR)/place.log
scan-only:
	THREADS=2 tests/scan/run.sh --netlist $(BUILD)/$(SCAN_STAGE)/rsmp.v --chains $(BUILD)/$(SCAN_STAGE)/rsmp.scan \
	  --record $(SCAN_RECORD) --work $(BUILD)/tests/scan/$(SCAN_STAGE) $(SCAN_SPARES)

# Testbench, coverage, mutants and the locked limits
function-checks:
	signoff run signoff/rsmp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# Checks of every landing
ci:
	scripts/ci.sh

# Fast-corner views for the stages after placement
export FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Python with the KLayout module, for the GDS and the layout picture
PYTHON_EXE ?= python3

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
export PLACE_DB := $(PLACE_DIR)/place.odb
export CTS_DB := $(CTS_DIR)/cts.odb
export ROUTE_DB := $(ROUTE_DIR)/route.odb
export FINAL_INPUT_DB := $(ROUTE_DB)
CLOCK_STAGE := final
GDS_MERGE_OPTIONS :=

CTS_KEY = $(call content_key,$(PLACE_DB) $(CONSTRAINTS) flow/settings.tcl flow/timing_setup.tcl $(CTS_SCRIPT) \
  flow/report_stage.tcl $(GRADE_INPUTS),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS))
ROUTE_KEY = $(call content_key,$(CTS_DB) $(CONSTRAINTS) flow/settings.tcl flow/timing_setup.tcl $(ROUTE_SCRIPT) \
  flow/report_stage.tcl $(GRADE_INPUTS),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS))
FINAL_KEY = $(call content_key,$(FINAL_INPUT_DB) $(CONSTRAINTS) flow/settings.tcl flow/timing_setup.tcl flow/final.tcl \
  flow/report_stage.tcl scripts/merge_gds.py scripts/layout_picture.py $(GRADE_INPUTS),$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS) \
  $(GDS_MERGE_OPTIONS))

.PHONY: cts route final signoff signoff-base clock-report clock-report-only layout-timing cts-stage route-stage final-stage

# Clock trees and timing repair against them
cts: place
	@$(MAKE) --no-print-directory cts-stage
cts-stage: $(CTS_DIR)/key-$(CTS_KEY)
$(CTS_DIR)/key-%:
	rm -rf $(CTS_DIR)
	mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) $(LAYOUT) $(CTS_SCRIPT) 2>&1 | tee $(CTS_DIR)/cts.log
	$(CHECK_LAYOUT_LOG) $(CTS_DIR)/cts.log
	touch $@

# Global and detailed routing, antennas and fill
route: cts
	@$(MAKE) --no-print-directory route-stage
route-stage: $(ROUTE_DIR)/key-$(ROUTE_KEY)
$(ROUTE_DIR)/key-%:
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) $(LAYOUT) $(ROUTE_SCRIPT) 2>&1 | tee $(ROUTE_DIR)/route.log
	$(CHECK_LAYOUT_LOG) $(ROUTE_DIR)/route.log
	touch $@

# Final database, DEF, netlist, GDS and layout picture
final: route
	@$(MAKE) --no-print-directory final-stage
final-stage: $(FINAL_DIR)/key-$(FINAL_KEY)
$(FINAL_DIR)/key-%:
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	STAGE_DIR=$(FINAL_DIR) $(LAYOUT) flow/final.tcl 2>&1 | tee $(FINAL_DIR)/final.log
	$(CHECK_LAYOUT_LOG) $(FINAL_DIR)/final.log
	$(PYTHON_EXE) scripts/merge_gds.py $(FINAL_DIR)/rsmp.def $(FINAL_DIR)/rsmp.gds $(GDS_MERGE_OPTIONS) 2>&1 \
	  | tee $(FINAL_DIR)/merge_gds.log
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DIR)/rsmp.gds $(FINAL_DIR)/layout.png 2>&1 | tee $(FINAL_DIR)/layout_picture.log
	@$(MAKE) --no-print-directory scan-chains-only SCAN_STAGE=final
	touch $@

# Clock insertion and skew at every register and SRAM clock pin, at the slow corner
clock-report: final
	@$(MAKE) --no-print-directory clock-report-only
clock-report-only:
	CLOCK_DEF=$(BUILD)/$(CLOCK_STAGE)/rsmp.def CLOCK_REPORT=$(BUILD)/$(CLOCK_STAGE)/clock.rpt \
	  openroad -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/$(CLOCK_STAGE)/clock_report.log

# Timing checks of a layout between runs
layout-timing: final
	signoff run signoff/rsmp.toml --only slack,electrical,clocks --out build/signoff/layout-timing -j 4

# Whole sign-off of the routed design of release 1.0 and the project's own checks. The views come
# first, because the planted faults of the sign-off run time them. make signoff signs off the
# current release, 1.3, further below.
signoff-base: views
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory clock-report-only CLOCK_STAGE=final
	@$(MAKE) --no-print-directory check-size check-views pair-timing-only xprop
	@$(MAKE) --no-print-directory scan SCAN_STAGE=final

# Sign-off extraction of the routed block at every corner, for the views and the hand-off
SIGNOFF_VERSION := $(shell signoff --version | head -n 1)
SIGNOFF_CONFIG := signoff/rsmp.toml
EXTRACT_DIR := build/signoff/extract
SIGNOFF_LIMITS := signoff/rsmp.limits.toml
EXTRACT_KEY = $(call content_key,$(FINAL_DIR)/rsmp.def $(FINAL_DIR)/rsmp.gds $(SYNTH_NETLIST) $(SIGNOFF_CONFIG) \
  $(SIGNOFF_LIMITS) $(CONSTRAINTS),$(SIGNOFF_VERSION))

.PHONY: extract extract-stage
extract: final
	@$(MAKE) --no-print-directory extract-stage
extract-stage: $(EXTRACT_DIR)/key-$(EXTRACT_KEY)
$(EXTRACT_DIR)/key-%:
	$(call budget,$(EXTRACT_GB)) signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(EXTRACT_DIR) -j $(EXTRACT_JOBS)
	touch $@

# Block views: LEF abstract and Liberty at SS, TT and FF, from the sign-off extraction
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
PAIR_CORNERS := SS FF
VIEW_PARASITICS := $(EXTRACT_DIR)/parasitics
export VIEWS_DIR
export VIEW_STAGE := final
export VIEW_DEF := $(FINAL_DIR)/rsmp.def
export VIEW_NETLIST := $(FINAL_DIR)/rsmp.v
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
VIEW_SDCS := constraints/func.sdc constraints/common.sdc
VIEWS_KEY = $(call content_key,$(VIEW_DEF) $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(corner).spef) \
  $(VIEW_SDCS) flow/views.tcl $(VIEW_TIMER_HOOK),$(LAYOUT_VERSION) $(SLOW_LIBS) $(MACRO_LIBS))

.PHONY: views views-stage check-views check-size check-views-only pair-timing-only check-size-only

# Views of the routed block, each corner in a session of its own
views: extract
	@$(MAKE) --no-print-directory views-stage
views-stage: $(VIEWS_DIR)/key-$(VIEWS_KEY)
$(VIEWS_DIR)/key-%:
	diff -q <(sed '/^GROUPS/,/^END GROUPS/d' $(VIEW_PARASITICS)/../layout/final.def) \
	  <(sed '/^GROUPS/,/^END GROUPS/d' $(VIEW_DEF)) > /dev/null || \
	  { echo "views: the sign-off extraction in $(VIEW_PARASITICS) is not of $(VIEW_DEF)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_LIBS="$${SLOW_LIBS//_SS_/_$${corner}_}" VIEW_SPEF=$(VIEW_PARASITICS)/$$corner.spef \
	    $(LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$$corner.log; \
	done
	touch $@

# Liberty views against the routed block, in the sign-off timer
check-views: views
	@$(MAKE) --no-print-directory check-views-only
check-views-only:
	status=0; for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_LIBS="$${SLOW_LIBS//_SS_/_$${corner}_}" \
	    sta -threads 4 -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check_views_$$corner.log || status=1; \
	done; exit $$status

# Timing bus of two abutted copies, with the views and flat: the assembled pair of release 1.2 when
# PAIR_NETLIST and PAIR_SPEF name it (make pair-timing), else a top written by the script
PAIR_NETLIST :=
PAIR_SPEF :=
pair-timing-only:
	status=0; for corner in $(PAIR_CORNERS); do for model in liberty flat; do \
	  PAIR_CORNER=$$corner PAIR_MODEL=$$model VIEW_LIBS="$${SLOW_LIBS//_SS_/_$${corner}_}" \
	  PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SPEF=$(PAIR_SPEF) \
	    $(LAYOUT) scripts/pair_timing.tcl 2>&1 | tee $(VIEWS_DIR)/pair_$${model}_$$corner.log || status=1; \
	done; done; exit $$status

# SLVT share, utilization at placement, outline and die
check-size: final
	@$(MAKE) --no-print-directory check-size-only
SIZE_DEFS = place:$(PLACE_DIR)/rsmp.def final:$(FINAL_DIR)/rsmp.def
check-size-only:
	status=0; for entry in $(SIZE_DEFS); do stage=$${entry%%:*}; \
	  SIZE_DEF=$${entry#*:} SIZE_STAGE=$$stage openroad -threads 4 -no_splash -exit scripts/check_size.tcl 2>&1 \
	    | tee $(BUILD)/check_size_$$stage.log || status=1; \
	done; exit $$status

# Hand-off set of the signed-off block, with a manifest of sizes and checksums
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff handoff-only
handoff: views
	@$(MAKE) --no-print-directory handoff-only
handoff-only:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/rsmp.gds $(FINAL_DIR)/rsmp.v $(FINAL_DIR)/rsmp.def $(FINAL_DIR)/rsmp.scan $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/rsmp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rsmp_$(corner).lib $(VIEWS_DIR)/rsmp_$(corner).spef) \
	  $(HANDOFF_DIR)/
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(VIEWS_DIR)/rsmp_SS.spef \
	    $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/../handoff_sdc_$$mode.log; \
	done
	cd $(HANDOFF_DIR) && for file in *; do \
	  printf '%-20s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > ../handoff.manifest && mv ../handoff.manifest MANIFEST && cat MANIFEST

# Release 1.1: the saturation status, added by a functional ECO on the routed layout of release 1.0.
# The sources of 1.0 stay as they are. eco/sat_status.patch changes a copy of them, which is
# synthesized on its own, and flow/eco.tcl patches the routed database of 1.0 with the changed
# cones of that netlist.
ECO_BUILD := build/rsmp_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCH := eco/sat_status.patch
ECO_DESIGN := eco/rsmp_eco.json
ECO_COPIED := design.json rtl model tb macros tests sim
ECO_SOURCES_KEY = $(call content_key,$(ECO_PATCH) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

.PHONY: eco-sources eco-sources-stage eco-synth
eco-sources:
	@$(MAKE) --no-print-directory eco-sources-stage
eco-sources-stage: $(ECO_SOURCES)/key-$(ECO_SOURCES_KEY)
$(ECO_SOURCES)/key-%:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	touch $@

# Synthesis of the changed sources, the reference of the ECO's equivalence
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth-stage BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# Patch of the routed database of 1.0: changed cones, new flip-flops on the sample tree's leaves and
# in the scan chains, spare cells, repair and routing of the touched nets
ECO_DIR := $(ECO_BUILD)/eco
ECO_SCAN_MAP := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
ECO_KEY = $(call content_key,$(ROUTE_DB) $(FINAL_DIR)/rsmp.v $(FINAL_DIR)/rsmp.scan $(ECO_BUILD)/synth/rsmp.v \
  eco/changed.txt scripts/eco_patch.py $(CONSTRAINTS) flow/settings.tcl flow/timing_setup.tcl flow/eco.tcl \
  flow/report_stage.tcl,$(LAYOUT_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(ECO_SCAN_MAP))

ECO_PATCH_COMMAND = python3 scripts/eco_patch.py --base $(FINAL_DIR)/rsmp.v --new $(ECO_BUILD)/synth/rsmp.v \
  --libs $(SLOW_LIBS) $(MACRO_LIBS) --changed eco/changed.txt --ignore 'port:scan_out*' --scan-map '$(ECO_SCAN_MAP)'

.PHONY: eco eco-stage eco-final eco-patch-only
eco: final eco-synth
	@$(MAKE) --no-print-directory eco-stage
eco-stage: $(ECO_DIR)/key-$(ECO_KEY)
$(ECO_DIR)/key-%:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(ECO_PATCH_COMMAND) --tcl $(ECO_DIR)/patch.tcl 2>&1 | tee $(ECO_DIR)/patch.log
	STAGE_DIR=$(ECO_DIR) ECO_BASE_DB=$(ROUTE_DB) ECO_BASE_CHAINS=$(FINAL_DIR)/rsmp.scan ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	$(CHECK_LAYOUT_LOG) $(ECO_DIR)/eco.log
	touch $@

# Patch alone, into a scratch file, for the check of the changed registers
eco-patch-only:
	mkdir -p $(ECO_BUILD)/patch-check
	$(ECO_PATCH_COMMAND) --tcl $(ECO_BUILD)/patch-check/patch.tcl

# Final database, DEF, netlist, GDS and picture of the ECO layout
# The SRAM is drawn as its LEF pins in the GDS of release 1.1 (doc/floorplan.rst, "SRAM in the GDS").
eco-final: eco
	@$(MAKE) --no-print-directory final-stage BUILD=$(ECO_BUILD) FINAL_INPUT_DB=$(ECO_DIR)/eco.odb \
	  GDS_MERGE_OPTIONS=--black-box-pins

# Testbench, coverage and mutants of release 1.1, on the changed copy of the sources
.PHONY: eco-function-checks eco-xprop
eco-function-checks: eco-sources
	signoff run signoff/rsmp_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function -j $(SIGNOFF_JOBS)

# Four-state reset check of release 1.1 on its RTL and synthesized netlist
eco-xprop: eco-synth
	@$(MAKE) --no-print-directory eco-xprop-only

# Own checks of the ECO layout, each on the files in build/ as they stand
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=signoff/rsmp_eco.toml EXTRACT_DIR=build/signoff/extract_eco
.PHONY: eco-views eco-xprop-only eco-scan-only eco-clock-report-only eco-check-size-only eco-check-views-only \
  eco-pair-timing-only eco-handoff
eco-views: eco-final
	@$(ECO_MAKE) extract-stage
	@$(ECO_MAKE) views-stage
eco-xprop-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 $(ECO_SOURCES)/tests/xprop/run.sh --source $(ECO_SOURCES) \
	  --netlist $(ECO_BUILD)/synth/rsmp.v --work $(ECO_BUILD)/tests/xprop
eco-scan-only:
	@$(ECO_MAKE) scan-only SCAN_STAGE=final SCAN_RECORD=$(ECO_DIR)/eco.log SCAN_SPARES='--spares spare_' 
eco-clock-report-only:
	CLOCK_WATCH='u_regs.sat_status*/CLK u_output.dout_saturated*/CLK' CLOCK_SPARES='spare_*' \
	  $(ECO_MAKE) clock-report-only CLOCK_STAGE=final
eco-check-size-only:
	@$(ECO_MAKE) check-size-only SIZE_DEFS="place:$(PLACE_DIR)/rsmp.def final:$(ECO_BUILD)/final/rsmp.def"
eco-check-views-only:
	@$(ECO_MAKE) check-views-only
eco-pair-timing-only:
	@$(ECO_MAKE) pair-timing-only PAIR_NETLIST=$(PAIR_LAYOUT_DIR)/rsmp_pair.v PAIR_SPEF=$(PAIR_LAYOUT_DIR)/rsmp_pair.spef
eco-handoff: eco-views
	@$(ECO_MAKE) handoff-only

# Whole sign-off of release 1.1 and its own checks
.PHONY: signoff-eco
signoff-eco: eco-views
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp_eco.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory eco-clock-report-only eco-check-size-only eco-check-views-only eco-xprop-only \
	  eco-scan-only pair-test

# Release 1.2: two copies of the release 1.1 block abutted at the seam, for the qualification of the
# seam. The pair is built from the block's hand-off and adds no cell of its own.
PAIR_BUILD := build/rsmp_pair
PAIR_SYNTH_DIR := $(PAIR_BUILD)/synth
PAIR_LAYOUT_DIR := $(PAIR_BUILD)/layout
PAIR_BLOCK = $(METAL_BUILD)/handoff
PAIR_RTL := pair/rsmp_pair.sv
PAIR_SYNTH_LIBS = $(KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(PAIR_BLOCK)/rsmp_SS.lib
PAIR_SEAM_WINDOW := 19.8 95.25 23.4 96.45
PAIR_KEY = $(call content_key,$(PAIR_RTL) $(PAIR_SYNTH_LIBS) $(PAIR_BLOCK)/rsmp.lef $(PAIR_BLOCK)/rsmp.gds \
  flow/pair.tcl scripts/merge_pair_gds.py scripts/pair_pictures.py tools/tools.mk,\
  $(SYNTHESIS_VERSION) $(LAYOUT_VERSION) $(PAIR_SEAM_WINDOW))
export PAIR_SYNTH_DIR

.PHONY: pair pair-stage
pair: metal-handoff
	@$(MAKE) --no-print-directory pair-stage
pair-stage: $(PAIR_BUILD)/key-$(PAIR_KEY)
$(PAIR_BUILD)/key-%:
	rm -rf $(PAIR_BUILD)/key-* $(PAIR_SYNTH_DIR) $(PAIR_LAYOUT_DIR)
	mkdir -p $(PAIR_SYNTH_DIR) $(PAIR_LAYOUT_DIR)
	$(SYNTHESIZE_PAIR) $(PAIR_RTL) 2>&1 | tee $(PAIR_SYNTH_DIR)/synth.log
	PAIR_DIR=$(PAIR_LAYOUT_DIR) PAIR_NETLIST=$(PAIR_SYNTH_DIR)/rsmp_pair.v PAIR_BLOCK_LEF=$(PAIR_BLOCK)/rsmp.lef \
	  PAIR_BLOCK_LIB=$(PAIR_BLOCK)/rsmp_SS.lib $(LAYOUT) flow/pair.tcl 2>&1 | tee $(PAIR_LAYOUT_DIR)/pair.log
	$(PYTHON_EXE) scripts/merge_pair_gds.py $(PAIR_LAYOUT_DIR)/rsmp_pair.def $(PAIR_BLOCK)/rsmp.lef $(PAIR_BLOCK)/rsmp.gds \
	  $(PAIR_LAYOUT_DIR)/rsmp_pair.gds 2>&1 | tee $(PAIR_LAYOUT_DIR)/merge_gds.log
	$(PYTHON_EXE) scripts/pair_pictures.py $(PAIR_LAYOUT_DIR)/rsmp_pair.gds $(PAIR_LAYOUT_DIR)/pair.png \
	  $(PAIR_LAYOUT_DIR)/seam.png $(PAIR_SEAM_WINDOW) 2>&1 | tee $(PAIR_LAYOUT_DIR)/pictures.log
	touch $@

# Timing bus of the assembled pair, each copy by its view and flat, at SS and FF
.PHONY: pair-timing
pair-timing: pair
	@$(MAKE) --no-print-directory metal-pair-timing-only

# Whole sign-off of the pair as a top over the block's hand-off, and its layout checks alone for
# work on the assembly
PAIR_CHECKS := macros,placement,routing,grid,drc,lvs,goals
PAIR_NAME := rsmp_pair
PAIR_CONFIG := signoff/$(PAIR_NAME).toml
# With the whole run's own draw, seeds 2 to 5 take in 29 of the 44 windows at the seam, and 8, 9, 10,
# 11 and 17 the other 15. These are the grade's pair's seeds, which take the same windows on both
# pairs, since the two hold the same cells on one grid.
PAIR_SEEDS := 2 3 4 5 8 9 10 11 17
PAIR_SEED_JOBS := 5
PAIR_RECORD :=
PAIR_JOBS := 3
.PHONY: pair-signoff pair-signoff-only pair-budgets-only pair-netlist-only pair-checks pair-checks-only pair-drc-seeds pair-drc-seeds-only pair-seam-only
pair-signoff: pair
	@$(MAKE) --no-print-directory pair-signoff-only
pair-signoff-only:
	$(call budget,$(PAIR_GB)) signoff run $(PAIR_CONFIG) -j $(PAIR_JOBS) $(PAIR_RECORD)
pair-checks: pair
	@$(MAKE) --no-print-directory pair-checks-only

# Port budgets of the pair's whole run, counted from the copies' mean clock arrival that the block's
# views record, in place of the command's sdc items, which count them from the pair's own registers
pair-budgets-only:
	python3 scripts/pair_budgets.py $(PAIR_CONFIG) build/signoff/$(PAIR_NAME) $(patsubst %/handoff,%/views,$(PAIR_BLOCK))

# Pin connections of both copies in the pair's synthesized, assembled and final netlists against its
# RTL, in place of the command's rtl check, which can't read the copies' RTL at this level
pair-netlist-only:
	python3 scripts/pair_netlist.py $(PAIR_RTL) $(PAIR_SYNTH_DIR)/rsmp_pair.v $(PAIR_LAYOUT_DIR)/rsmp_pair.v \
	  build/signoff/$(PAIR_NAME)/layout/final.v
pair-checks-only:
	$(call budget,$(PAIR_GB)) signoff run $(PAIR_CONFIG) --only $(PAIR_CHECKS) --out build/signoff/$(PAIR_NAME)-checks -j $(PAIR_JOBS)

# Further draws of the deck's windows, side by side, and the seam windows that all draws checked
pair-drc-seeds: pair
	@$(MAKE) --no-print-directory pair-drc-seeds-only
pair-drc-seeds-only:
	mkdir -p build/signoff
	printf '%s\n' $(PAIR_SEEDS) | xargs -P $(PAIR_SEED_JOBS) -I SEED sh -c \
	  'signoff run $(PAIR_CONFIG) --only drc --seed SEED --out build/signoff/$(PAIR_NAME)-drc-SEED -j 2 \
	    > build/signoff/$(PAIR_NAME)-drc-SEED.log 2>&1'; status=$$?; \
	for seed in $(PAIR_SEEDS); do tail -n 3 build/signoff/$(PAIR_NAME)-drc-$$seed.log; done; exit $$status
pair-seam-only:
	$(PYTHON_EXE) scripts/seam_windows.py build/signoff/$(PAIR_NAME) $(foreach seed,$(PAIR_SEEDS),build/signoff/$(PAIR_NAME)-drc-$(seed)) \
	  | tee $(PAIR_BUILD)/seam_windows.txt
	$(PYTHON_EXE) scripts/seam_spacing.py $(PAIR_LAYOUT_DIR)/rsmp_pair.gds | tee $(PAIR_BUILD)/seam_spacing.txt

# Two-copy testbench on the sources of release 1.1, bus joined at the seam
.PHONY: pair-test
pair-test: eco-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 tests/pair/run.sh --source $(ECO_SOURCES) --work $(PAIR_BUILD)/tests/pair

# Release 1.3: the metal revision in CAPS and two electrical repairs, as a metal-only change on the
# spare cells of release 1.1. eco/metal_rev.patch changes the copy of the sources after the patch of
# release 1.1, and flow/metal.tcl joins spare cells and routes the changed nets on the routed
# database of 1.1, with no cell added, removed, moved or resized.
METAL_BUILD := build/rsmp_metal
METAL_SOURCES := $(METAL_BUILD)/src
METAL_PATCHES := $(ECO_PATCH) eco/metal_rev.patch
METAL_DESIGN := eco/rsmp_metal.json
METAL_SOURCES_KEY = $(call content_key,$(METAL_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

.PHONY: metal-sources metal-sources-stage metal-synth
metal-sources:
	@$(MAKE) --no-print-directory metal-sources-stage
metal-sources-stage: $(METAL_SOURCES)/key-$(METAL_SOURCES_KEY)
$(METAL_SOURCES)/key-%:
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(ECO_COPIED) $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the sources of 1.3, the reference of the metal change's proofs and of equivalence
metal-synth: metal-sources
	@$(MAKE) --no-print-directory synth-stage BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN)

# Metal change on the routed layout of 1.1: the mapping is proved against the synthesized sources of
# 1.3, the pins are joined, the changed nets are routed with every other wire held, and their routes
# are spliced into the patched DEF
METAL_DIR := $(METAL_BUILD)/metal
METAL_MAP := eco/metal_rev.map
METAL_CLOCK_MOVES := eco/clock_moves.map
METAL_JOINS := $(METAL_MAP) $(METAL_CLOCK_MOVES)
METAL_BASE_DB := $(ECO_BUILD)/final/final.odb
METAL_PROOF_COMMAND = python3 scripts/eco_patch.py --base $(ECO_BUILD)/final/rsmp.v --new $(METAL_BUILD)/synth/rsmp.v \
  --libs $(SLOW_LIBS) $(MACRO_LIBS) --map $(METAL_MAP) --ignore 'port:scan_out* spare_*'
METAL_KEY = $(call content_key,$(METAL_BASE_DB) $(ECO_BUILD)/final/rsmp.v $(METAL_BUILD)/synth/rsmp.v $(METAL_JOINS) \
  scripts/eco_patch.py scripts/splice_def.py $(CONSTRAINTS) flow/settings.tcl flow/timing_setup.tcl \
  flow/metal_edit.tcl flow/metal_route.tcl flow/metal_finish.tcl,$(LAYOUT_VERSION) $(SLOW_LIBS))

.PHONY: metal metal-stage metal-proof-only metal-final
metal: eco-final metal-synth
	@$(MAKE) --no-print-directory metal-stage
metal-stage: $(METAL_DIR)/key-$(METAL_KEY)
$(METAL_DIR)/key-%:
	rm -rf $(METAL_DIR)
	mkdir -p $(METAL_DIR)
	$(METAL_PROOF_COMMAND) 2>&1 | tee $(METAL_DIR)/proof.log
	STAGE_DIR=$(METAL_DIR) METAL_BASE_DB=$(METAL_BASE_DB) METAL_JOINS="$(METAL_JOINS)" \
	  $(LAYOUT) flow/metal_edit.tcl 2>&1 | tee $(METAL_DIR)/edit.log
	$(CHECK_LAYOUT_LOG) $(METAL_DIR)/edit.log
	STAGE_DIR=$(METAL_DIR) $(LAYOUT) flow/metal_route.tcl 2>&1 | tee $(METAL_DIR)/route.log
	$(CHECK_LAYOUT_LOG) $(METAL_DIR)/route.log
	python3 scripts/splice_def.py $(METAL_DIR)/patched.def $(METAL_DIR)/routed.def $(METAL_DIR)/changed_nets.txt \
	  $(METAL_DIR)/spliced.def 2>&1 | tee $(METAL_DIR)/splice.log
	STAGE_DIR=$(METAL_DIR) $(LAYOUT) flow/metal_finish.tcl 2>&1 | tee $(METAL_DIR)/finish.log
	$(CHECK_LAYOUT_LOG) $(METAL_DIR)/finish.log
	touch $@

# Timed trial of the clock moves: candidate leaves near each flip-flop of 1.1 on the crowded leaf,
# routed as the metal change routes them and timed at SS and FF; the moves that keep hold at or above
# 0 are written to eco/clock_moves.map. The same flip-flops are then timed on the metal layout without
# the candidates, for comparison.
TRIAL_DIR := $(METAL_BUILD)/clock_trial
.PHONY: metal-clock-trial
metal-clock-trial: eco-final metal-synth
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	METAL_BASE_DB=$(METAL_BASE_DB) CANDIDATES=$(TRIAL_DIR)/candidates.map \
	  $(LAYOUT) flow/clock_candidates.tcl 2>&1 | tee $(TRIAL_DIR)/candidates.log
	@$(MAKE) --no-print-directory metal-stage METAL_DIR=$(TRIAL_DIR)/metal METAL_CLOCK_MOVES=$(TRIAL_DIR)/candidates.map
	STAGE_DIR=$(TRIAL_DIR) TRIAL_DB=$(TRIAL_DIR)/metal/metal.odb TRIAL_MOVES=$(TRIAL_DIR)/candidates.map \
	  TRIAL_KEPT=$(METAL_CLOCK_MOVES) $(LAYOUT) flow/clock_trial.tcl 2>&1 | tee $(TRIAL_DIR)/trial.log
	@$(MAKE) --no-print-directory metal-stage
	mkdir -p $(TRIAL_DIR)/baseline
	STAGE_DIR=$(TRIAL_DIR)/baseline TRIAL_DB=$(METAL_DIR)/metal.odb TRIAL_MOVES=$(TRIAL_DIR)/candidates.map TRIAL_KEPT= \
	  $(LAYOUT) flow/clock_trial.tcl 2>&1 | tee $(TRIAL_DIR)/baseline.log

# Checks of the spliced layout alone, for the planted fault of a missing router report
.PHONY: metal-finish-only
metal-finish-only:
	STAGE_DIR=$(METAL_DIR) $(LAYOUT) flow/metal_finish.tcl 2>&1 | tee $(METAL_DIR)/finish_check.log

# Proof of the mapping alone, for its planted fault
metal-proof-only:
	$(METAL_PROOF_COMMAND)

# Final database, DEF, netlist, GDS and picture of the metal change
metal-final: metal
	@$(MAKE) --no-print-directory final-stage BUILD=$(METAL_BUILD) FINAL_INPUT_DB=$(METAL_DIR)/metal.odb \
	  GDS_MERGE_OPTIONS=--black-box-pins

# Own checks of the metal layout, each on the files in build/ as they stand
METAL_MAKE := $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) \
  SIGNOFF_CONFIG=signoff/rsmp_metal.toml EXTRACT_DIR=build/signoff/extract_metal
.PHONY: metal-views metal-xprop metal-xprop-only metal-scan-only metal-clock-report-only metal-check-size-only \
  metal-check-views-only metal-pair-timing-only metal-handoff metal-pair-test metal-function-checks metal-windows-only
metal-views: metal-final
	@$(METAL_MAKE) extract-stage
	@$(METAL_MAKE) views-stage
metal-xprop: metal-synth
	@$(MAKE) --no-print-directory metal-xprop-only
metal-xprop-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 $(METAL_SOURCES)/tests/xprop/run.sh --source $(METAL_SOURCES) \
	  --netlist $(METAL_BUILD)/synth/rsmp.v --work $(METAL_BUILD)/tests/xprop
metal-scan-only:
	@$(METAL_MAKE) scan-only SCAN_STAGE=final SCAN_RECORD=$(ECO_DIR)/eco.log SCAN_SPARES='--spares spare_'
metal-clock-report-only:
	CLOCK_WATCH='u_regs.sat_status*/CLK u_output.dout_saturated*/CLK' CLOCK_SPARES='spare_*' \
	  $(METAL_MAKE) clock-report-only CLOCK_STAGE=final
metal-check-size-only:
	@$(METAL_MAKE) check-size-only SIZE_DEFS="place:$(PLACE_DIR)/rsmp.def final:$(METAL_BUILD)/final/rsmp.def"
metal-check-views-only:
	@$(METAL_MAKE) check-views-only
metal-pair-timing-only:
	@$(METAL_MAKE) pair-timing-only PAIR_NETLIST=$(PAIR_LAYOUT_DIR)/rsmp_pair.v PAIR_SPEF=$(PAIR_LAYOUT_DIR)/rsmp_pair.spef
metal-handoff: metal-views
	@$(METAL_MAKE) handoff-only
metal-function-checks: metal-sources
	signoff run signoff/rsmp_metal.toml --only lock,design,bench,coverage,mutants --out build/signoff/metal-function -j $(SIGNOFF_JOBS)

# Two-copy testbench on the sources of release 1.3
metal-pair-test: metal-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 tests/pair/run.sh --source $(METAL_SOURCES) --work $(PAIR_BUILD)/tests/pair

# Windows of the block that hold changed shapes, and the deck runs that checked them
# With the whole run's own draw, these draws take in each of the 10 windows that the metal change
# touches. Seeds 2 to 5 left c2r5 and c20r6, and seed 12 is the first of 6 to 23 that draws both.
METAL_SEEDS := 2 3 4 5 12
METAL_SEED_JOBS := 5
.PHONY: metal-drc-seeds-only metal-pictures-only
metal-drc-seeds-only:
	mkdir -p build/signoff
	printf '%s\n' $(METAL_SEEDS) | xargs -P $(METAL_SEED_JOBS) -I SEED sh -c \
	  'signoff run signoff/rsmp_metal.toml --only drc --seed SEED --out build/signoff/rsmp_metal-drc-SEED -j 2 \
	    > build/signoff/rsmp_metal-drc-SEED.log 2>&1'; status=$$?; \
	for seed in $(METAL_SEEDS); do tail -n 3 build/signoff/rsmp_metal-drc-$$seed.log; done; exit $$status
metal-pictures-only:
	$(PYTHON_EXE) scripts/metal_pictures.py --base $(ECO_BUILD)/final/rsmp.gds --new $(METAL_BUILD)/final/rsmp.gds \
	  --out $(METAL_BUILD)/pictures | tee $(METAL_BUILD)/metal_pictures.log
metal-windows-only:
	$(PYTHON_EXE) scripts/metal_windows.py --base $(ECO_BUILD)/final/rsmp.gds --new $(METAL_BUILD)/final/rsmp.gds \
	  build/signoff/rsmp_metal $(foreach seed,$(METAL_SEEDS),build/signoff/rsmp_metal-drc-$(seed)) \
	  | tee $(METAL_BUILD)/metal_windows.txt

# Whole sign-off of release 1.3, the windows of its new metal, the pair rebuilt on it, and the
# project's own checks. The line of releases runs the pair's whole run after release 1.0's.
.PHONY: signoff-metal
signoff-metal: metal-views pair
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp_metal.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory metal-pictures-only
	@$(MAKE) --no-print-directory metal-clock-report-only metal-check-size-only metal-check-views-only \
	  metal-pair-timing-only metal-xprop-only metal-scan-only metal-pair-test

# Release 2.0: the 1.2288 GHz speed grade rsmp_fast, a new mask set with the function, registers,
# pins, outline and latency of release 1.1, closed at an sclk period of 813.80 ps. It is built from
# a copy of the frozen sources with the patch of release 1.1 (and the grade's own patches after
# it), with its own constraints and the layout settings of flow/fast/ beside the base's.
GRADE_BUILD := build/rsmp_fast
GRADE_SOURCES := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCH)
GRADE_DESIGN := fast/rsmp_fast.json
GRADE_CONSTRAINTS := constraints/fast/func.sdc constraints/fast/shift.sdc constraints/fast/common.sdc \
  constraints/fast/flow.sdc
GRADE_BASE_FLOORPLAN := $(FLOORPLAN_DIR)/floorplan.def
export GRADE_FLOORPLAN_TABLE := $(GRADE_BUILD)/floorplan/base_floorplan.tcl
GRADE_FLOORPLAN_QUERY := python3 scripts/floorplan_query.py $(GRADE_BASE_FLOORPLAN) fakeregfile_32x46 $(GRADE_FLOORPLAN_TABLE)
GRADE_FLOW_INPUTS := flow/fast/settings.tcl flow/fast/floorplan_query.tcl scripts/floorplan_query.py $(GRADE_BASE_FLOORPLAN)
GRADE_SOURCES_KEY = $(call content_key,$(GRADE_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)
GRADE_MAKE := $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) \
  CONSTRAINTS="$(GRADE_CONSTRAINTS)" SYNTH_SDC=constraints/fast/func.sdc FLOW_SDC=constraints/fast/flow.sdc \
  FLOORPLAN_SCRIPT=flow/fast/floorplan.tcl PLACE_SCRIPT=flow/fast/place.tcl CTS_SCRIPT=flow/fast/cts.tcl \
  ROUTE_SCRIPT=flow/fast/route.tcl GRADE_INPUTS="$(GRADE_FLOW_INPUTS)" FLOORPLAN_PREPARE='$(GRADE_FLOORPLAN_QUERY)' \
  SIGNOFF_CONFIG=signoff/rsmp_fast.toml SIGNOFF_LIMITS=signoff/rsmp_fast.limits.toml EXTRACT_DIR=build/signoff/extract_fast \
  FUNC_SDC=constraints/fast/func.sdc SHIFT_SDC=constraints/fast/shift.sdc GDS_MERGE_OPTIONS=--black-box-pins \
  VIEW_SDCS="constraints/fast/func.sdc constraints/fast/common.sdc"

.PHONY: fast-sources fast-sources-stage fast-synth
fast-sources:
	@$(MAKE) --no-print-directory fast-sources-stage
fast-sources-stage: $(GRADE_SOURCES)/key-$(GRADE_SOURCES_KEY)
$(GRADE_SOURCES)/key-%:
	rm -rf $(GRADE_SOURCES)
	mkdir -p $(GRADE_SOURCES)
	cp -r $(ECO_COPIED) $(GRADE_SOURCES)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the grade at 813.80 ps
fast-synth: fast-sources
	@$(GRADE_MAKE) synth-stage

# Floorplan on release 1.0's pins and SRAM positions, and placement with the spare clusters
.PHONY: fast-floorplan fast-place
fast-floorplan: fast-synth floorplan
	@$(GRADE_MAKE) floorplan-stage
fast-place: fast-floorplan
	@$(GRADE_MAKE) place-stage

# Clock trees, routing and the final database, GDS and picture of the grade
.PHONY: fast-cts fast-route fast-final
fast-cts: fast-place
	@$(GRADE_MAKE) cts-stage
fast-route: fast-cts
	@$(GRADE_MAKE) route-stage
fast-final: fast-route
	@$(GRADE_MAKE) final-stage

# Equivalence of the grade's placed netlist with its sources, and its early sign-off
.PHONY: fast-equivalence fast-early fast-function-checks fast-check-floorplan fast-check-floorplan-only
fast-equivalence: fast-place
	@$(GRADE_MAKE) equivalence-stage
fast-early: fast-place
	signoff run signoff/rsmp_fast.toml --early $(GRADE_BUILD)/place/rsmp.def -j $(SIGNOFF_JOBS)

# Floorplan and scan targets of the grade's placed design
fast-check-floorplan: fast-place
	@$(MAKE) --no-print-directory fast-check-floorplan-only
fast-check-floorplan-only:
	@CHECK_SPARES='spare_*' $(GRADE_MAKE) check-floorplan-only

# Sign-off extraction, views at SS, TT and FF timed at 813.80 ps, and the hand-off set with its manifest
.PHONY: fast-extract fast-views fast-handoff fast-handoff-only fast-layout-timing
fast-extract: fast-final
	@$(GRADE_MAKE) extract-stage
fast-views: fast-extract
	@$(GRADE_MAKE) views-stage
fast-handoff: fast-views
	@$(MAKE) --no-print-directory fast-handoff-only
fast-handoff-only:
	@$(GRADE_MAKE) handoff-only

# Timing checks of the grade's layout between runs
fast-layout-timing: fast-final
	signoff run signoff/rsmp_fast.toml --only slack,electrical,clocks --out build/signoff/fast-layout-timing -j 4

# Pair of the grade: two copies abutted, from the grade's hand-off
# With the whole run's own draw and seeds 2 to 5, the draws of seeds 8, 9, 10, 11 and 17 take in each
# of the 44 windows that touch the seam. They were found by starting seeds 6 to 17 until their
# window clips stood.
FAST_PAIR_SEEDS := 2 3 4 5 8 9 10 11 17
FAST_PAIR_MAKE := $(MAKE) --no-print-directory PAIR_BUILD=build/rsmp_fast_pair PAIR_BLOCK=$(GRADE_BUILD)/handoff \
  PAIR_NAME=rsmp_fast_pair PAIR_SEEDS="$(FAST_PAIR_SEEDS)" PAIR_SEED_JOBS=5
.PHONY: fast-pair fast-pair-stage fast-pair-signoff-only fast-pair-checks-only fast-pair-drc-seeds-only fast-pair-seam-only
fast-pair: fast-handoff
	@$(MAKE) --no-print-directory fast-pair-stage
fast-pair-stage:
	@$(FAST_PAIR_MAKE) pair-stage
fast-pair-signoff-only:
	@$(FAST_PAIR_MAKE) pair-signoff-only
	@$(FAST_PAIR_MAKE) pair-budgets-only pair-netlist-only
fast-pair-checks-only:
	@$(FAST_PAIR_MAKE) pair-checks-only
fast-pair-drc-seeds-only:
	@$(FAST_PAIR_MAKE) pair-drc-seeds-only
fast-pair-seam-only:
	@$(FAST_PAIR_MAKE) pair-seam-only

# Worst setup path of each class: on the placed design with estimated wires, or on the final layout
# with the sign-off extraction at SS
.PHONY: fast-path-classes-only
fast-path-classes-only:
	CLASS_DEF=$(GRADE_BUILD)/place/rsmp.def FUNC_SDC=constraints/fast/func.sdc openroad -threads 4 -no_splash -exit \
	  scripts/path_classes.tcl 2>&1 | tee $(GRADE_BUILD)/place/path_classes.log
	CLASS_DEF=$(GRADE_BUILD)/final/rsmp.def CLASS_SPEF=build/signoff/extract_fast/parasitics/SS.spef \
	  FUNC_SDC=constraints/fast/func.sdc openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 \
	  | tee $(GRADE_BUILD)/final/path_classes.log

# Own checks of the grade, each on the files in build/ as they stand. A clock leaf of the grade may
# carry at most 20 sinks and 20 fF of pins and wire (doc/floorplan.rst, "Release 2.0").
.PHONY: fast-clock-report-only fast-check-size-only fast-check-views-only fast-pair-timing-only \
  fast-xprop fast-xprop-only fast-scan-only fast-pair-test
fast-clock-report-only:
	CLOCK_LEAF_SINKS=20 CLOCK_LEAF_LOAD=20 CLOCK_SPARES='spare_*' $(GRADE_MAKE) clock-report-only CLOCK_STAGE=final
fast-check-size-only:
	SIZE_UTILIZATION=53.0 SIZE_UTILIZATION_TOLERANCE=1.0 $(GRADE_MAKE) check-size-only
fast-check-views-only:
	@$(GRADE_MAKE) check-views-only
fast-pair-timing-only:
	PAIR_PERIOD=813.80 PAIR_SETUP_UNCERTAINTY=24.5 $(GRADE_MAKE) pair-timing-only \
	  PAIR_NETLIST=build/rsmp_fast_pair/layout/rsmp_pair.v PAIR_SPEF=build/rsmp_fast_pair/layout/rsmp_pair.spef
fast-xprop: fast-synth
	@$(MAKE) --no-print-directory fast-xprop-only
fast-xprop-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 $(GRADE_SOURCES)/tests/xprop/run.sh --source $(GRADE_SOURCES) \
	  --netlist $(GRADE_BUILD)/synth/rsmp.v --work $(GRADE_BUILD)/tests/xprop --period 0.8138
fast-scan-only:
	@$(GRADE_MAKE) scan-only SCAN_STAGE=final SCAN_RECORD=$(GRADE_BUILD)/place/place.log SCAN_SPARES='--spares spare_'
fast-pair-test: fast-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 tests/pair/run.sh --source $(GRADE_SOURCES) \
	  --work $(GRADE_BUILD)/tests/pair --period 0.8138

# Locked testbench of release 1.1 at the grade's period, coverage and mutants
fast-function-checks: fast-sources
	signoff run signoff/rsmp_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/fast-function -j $(SIGNOFF_JOBS)

# Whole sign-off of the grade and of its pair, and the own checks of the grade. The pair's run
# takes the grade's report of the run before, and the frozen check takes release 1.0's routed layout.
.PHONY: signoff-fast
signoff-fast: fast-pair final
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp_fast.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory fast-clock-report-only fast-check-size-only fast-check-views-only \
	  fast-pair-timing-only fast-xprop-only fast-scan-only fast-pair-test fast-path-classes-only
	@$(MAKE) --no-print-directory fast-pair-signoff-only

# Release 3.0: the eight-tap derivative rsmp8, a new mask set at TAPS 8 with eight bank SRAMs on an
# outline of its own, at the base grade's clocks and constraints. It is built from a copy of the
# frozen sources with the patch of release 1.1 and its own patch after it, and with the layout
# settings of flow/rsmp8/ beside the base's.
RSMP8_BUILD := build/rsmp8
RSMP8_SOURCES := $(RSMP8_BUILD)/src
RSMP8_PATCHES := $(ECO_PATCH) rsmp8/taps8.patch
RSMP8_DESIGN := rsmp8/rsmp8.json
RSMP8_FLOW_INPUTS := flow/rsmp8/settings.tcl
RSMP8_SOURCES_KEY = $(call content_key,$(RSMP8_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)
RSMP8_MAKE := $(MAKE) --no-print-directory BUILD=$(RSMP8_BUILD) DESIGN_JSON=$(RSMP8_DESIGN) \
  FLOORPLAN_SCRIPT=flow/rsmp8/floorplan.tcl PLACE_SCRIPT=flow/rsmp8/place.tcl CTS_SCRIPT=flow/rsmp8/cts.tcl \
  ROUTE_SCRIPT=flow/rsmp8/route.tcl GRADE_INPUTS="$(RSMP8_FLOW_INPUTS)" \
  SIGNOFF_CONFIG=signoff/rsmp8.toml SIGNOFF_LIMITS=signoff/rsmp8.limits.toml EXTRACT_DIR=build/signoff/extract_rsmp8 \
  GDS_MERGE_OPTIONS=--black-box-pins

.PHONY: rsmp8-sources rsmp8-sources-stage rsmp8-synth
rsmp8-sources:
	@$(MAKE) --no-print-directory rsmp8-sources-stage
rsmp8-sources-stage: $(RSMP8_SOURCES)/key-$(RSMP8_SOURCES_KEY)
$(RSMP8_SOURCES)/key-%:
	rm -rf $(RSMP8_SOURCES)
	mkdir -p $(RSMP8_SOURCES)
	cp -r $(ECO_COPIED) $(RSMP8_SOURCES)/
	for patch in $(RSMP8_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(RSMP8_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the derivative
rsmp8-synth: rsmp8-sources
	@$(RSMP8_MAKE) synth-stage

# Floorplan on the derivative's outline, and placement with the spare clusters of release 1.1
.PHONY: rsmp8-floorplan rsmp8-place rsmp8-equivalence rsmp8-early
rsmp8-floorplan: rsmp8-synth
	@$(RSMP8_MAKE) floorplan-stage
rsmp8-place: rsmp8-floorplan
	@$(RSMP8_MAKE) place-stage

# Equivalence of the derivative's placed netlist with its sources, and its early sign-off
rsmp8-equivalence: rsmp8-place
	@$(RSMP8_MAKE) equivalence-stage
rsmp8-early: rsmp8-place
	signoff run signoff/rsmp8.toml --early $(RSMP8_BUILD)/place/rsmp.def -j $(SIGNOFF_JOBS)

# Clock trees, routing and the final database, GDS and picture of the derivative
.PHONY: rsmp8-cts rsmp8-route rsmp8-final
rsmp8-cts: rsmp8-place
	@$(RSMP8_MAKE) cts-stage
rsmp8-route: rsmp8-cts
	@$(RSMP8_MAKE) route-stage
rsmp8-final: rsmp8-route
	@$(RSMP8_MAKE) final-stage

# Worst setup path of each class: on the placed design with estimated wires, or on the final layout
# with the sign-off extraction at SS
.PHONY: rsmp8-path-classes-only
rsmp8-path-classes-only:
	CLASS_DEF=$(RSMP8_BUILD)/place/rsmp.def openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 \
	  | tee $(RSMP8_BUILD)/place/path_classes.log
	CLASS_DEF=$(RSMP8_BUILD)/final/rsmp.def CLASS_SPEF=build/signoff/extract_rsmp8/parasitics/SS.spef \
	  openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 | tee $(RSMP8_BUILD)/final/path_classes.log

# Worst hold path of each class on the final layout at FF, the SRAM inputs and the scan hops among
# them, with the sign-off extraction
.PHONY: rsmp8-hold-classes-only
rsmp8-hold-classes-only:
	CLASS_DEF=$(RSMP8_BUILD)/final/rsmp.def CLASS_SPEF=build/signoff/extract_rsmp8/parasitics/FF.spef CLASS_DELAY=min \
	  CLASS_CORNER=FF openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 \
	  | tee $(RSMP8_BUILD)/final/hold_classes.log

# Floorplan and scan targets of the derivative's placed design, on its outline fixed at RTL freeze
RSMP8_DIE_WIDTH := 202.554
RSMP8_DIE_HEIGHT := 92.070
.PHONY: rsmp8-check-floorplan rsmp8-check-floorplan-only
rsmp8-check-floorplan: rsmp8-place
	@$(MAKE) --no-print-directory rsmp8-check-floorplan-only
rsmp8-check-floorplan-only:
	@CHECK_SETTINGS=flow/rsmp8/settings.tcl CHECK_DIE_WIDTH=$(RSMP8_DIE_WIDTH) CHECK_DIE_HEIGHT=$(RSMP8_DIE_HEIGHT) \
	  CHECK_BANKS=8 CHECK_SPARES='spare_*' $(RSMP8_MAKE) check-floorplan-only

# Sign-off extraction and the views at SS, TT and FF
.PHONY: rsmp8-extract rsmp8-views rsmp8-layout-timing
rsmp8-extract: rsmp8-final
	@$(RSMP8_MAKE) extract-stage
rsmp8-views: rsmp8-extract
	@$(RSMP8_MAKE) views-stage

# Hand-off set of the derivative, as that of release 2.0
.PHONY: rsmp8-handoff rsmp8-handoff-only
rsmp8-handoff: rsmp8-views
	@$(MAKE) --no-print-directory rsmp8-handoff-only
rsmp8-handoff-only:
	@$(RSMP8_MAKE) handoff-only

# Pair of the derivative: two copies abutted, from its hand-off. The seam lies at y = 92.070 um, and
# the bus pins stand at the base's x positions. With the whole run's own draw, the draws of these seeds
# take in each of the 21 windows at the seam. They were chosen from the window clips of seeds 2 to
# 21, each draw stopped once its clips stood.
RSMP8_PAIR_BUILD := build/rsmp8_pair
RSMP8_PAIR_SEEDS := 3 6 9 10 11 17
RSMP8_PAIR_MAKE := $(MAKE) --no-print-directory PAIR_BUILD=$(RSMP8_PAIR_BUILD) PAIR_BLOCK=$(RSMP8_BUILD)/handoff \
  PAIR_NAME=rsmp8_pair PAIR_SEEDS="$(RSMP8_PAIR_SEEDS)" PAIR_SEED_JOBS=5 PAIR_SEAM_WINDOW="19.8 91.47 23.4 92.67"
.PHONY: rsmp8-pair rsmp8-pair-stage rsmp8-pair-signoff-only rsmp8-pair-checks-only rsmp8-pair-drc-seeds-only rsmp8-pair-seam-only
rsmp8-pair: rsmp8-handoff
	@$(MAKE) --no-print-directory rsmp8-pair-stage
rsmp8-pair-stage:
	@$(RSMP8_PAIR_MAKE) pair-stage
rsmp8-pair-signoff-only:
	@$(RSMP8_PAIR_MAKE) pair-signoff-only
	@$(RSMP8_PAIR_MAKE) pair-budgets-only pair-netlist-only
rsmp8-pair-checks-only:
	@$(RSMP8_PAIR_MAKE) pair-checks-only
rsmp8-pair-drc-seeds-only:
	@$(RSMP8_PAIR_MAKE) pair-drc-seeds-only

# Seam windows of the pair's grid (21 columns of 9.645 um, 19 rows of 9.692 um), where row 9 holds
# the seam, and the spacing across it
rsmp8-pair-seam-only:
	$(PYTHON_EXE) scripts/drc_windows.py --top rsmp_pair --width 202.554 --height 184.140 --columns 21 --rows 19 \
	  --of-interest 9 --label seam build/signoff/rsmp8_pair \
	  $(foreach seed,$(RSMP8_PAIR_SEEDS),build/signoff/rsmp8_pair-drc-$(seed)) | tee $(RSMP8_PAIR_BUILD)/seam_windows.txt
	$(PYTHON_EXE) scripts/seam_spacing.py $(RSMP8_PAIR_BUILD)/layout/rsmp_pair.gds | tee $(RSMP8_PAIR_BUILD)/seam_spacing.txt

# Timing checks of the derivative's layout between runs
rsmp8-layout-timing: rsmp8-final
	signoff run signoff/rsmp8.toml --only slack,electrical,clocks --out build/signoff/rsmp8-layout-timing -j 4

# Own checks of the derivative, each on the files in build/ as they stand. A clock leaf may carry at
# most 20 sinks and 20 fF of pins and wire, as in release 2.0, and a clock gate's own net counts as
# a leaf.
.PHONY: rsmp8-clock-report-only rsmp8-check-size-only rsmp8-check-views-only rsmp8-pair-timing-only \
  rsmp8-xprop rsmp8-xprop-only rsmp8-scan-only rsmp8-pair-test
rsmp8-clock-report-only:
	CLOCK_LEAF_SINKS=20 CLOCK_LEAF_LOAD=20 CLOCK_GATE_LEAVES=1 CLOCK_SPARES='spare_*' \
	  $(RSMP8_MAKE) clock-report-only CLOCK_STAGE=final
rsmp8-check-size-only:
	SIZE_DIE_WIDTH=$(RSMP8_DIE_WIDTH) SIZE_DIE_HEIGHT=$(RSMP8_DIE_HEIGHT) SIZE_UTILIZATION=53.0 \
	  SIZE_UTILIZATION_TOLERANCE=1.0 $(RSMP8_MAKE) check-size-only
rsmp8-check-views-only:
	@$(RSMP8_MAKE) check-views-only
rsmp8-pair-timing-only:
	@$(RSMP8_MAKE) pair-timing-only PAIR_NETLIST=$(RSMP8_PAIR_BUILD)/layout/rsmp_pair.v \
	  PAIR_SPEF=$(RSMP8_PAIR_BUILD)/layout/rsmp_pair.spef
rsmp8-xprop: rsmp8-synth
	@$(MAKE) --no-print-directory rsmp8-xprop-only
rsmp8-xprop-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 $(RSMP8_SOURCES)/tests/xprop/run.sh --source $(RSMP8_SOURCES) \
	  --netlist $(RSMP8_BUILD)/synth/rsmp.v --work $(RSMP8_BUILD)/tests/xprop
rsmp8-scan-only:
	@$(RSMP8_MAKE) scan-only SCAN_STAGE=final SCAN_RECORD=$(RSMP8_BUILD)/place/place.log SCAN_SPARES='--spares spare_'
rsmp8-pair-test: rsmp8-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 tests/pair/run.sh --source $(RSMP8_SOURCES) \
	  --work $(RSMP8_BUILD)/tests/pair

# Locked testbench of release 1.1 at TAPS 8, coverage and mutants
.PHONY: rsmp8-function-checks
rsmp8-function-checks: rsmp8-sources
	signoff run signoff/rsmp8.toml --only lock,design,bench,coverage,mutants --out build/signoff/rsmp8-function -j $(SIGNOFF_JOBS)

# Release 4.0: the low-power mask set rsmp_lp of the base grade, whose SRAM clock pins are gated by
# need. It is built from a copy of the frozen sources with the patch of release 1.1 and its own RTL
# patch after it, on release 1.0's pins, SRAM positions and straps by query, with the base's
# constraints and the layout settings of flow/lp/ beside the base's.
LP_BUILD := build/rsmp_lp
LP_SOURCES := $(LP_BUILD)/src
LP_PATCHES := $(ECO_PATCH) lp/sram_clock_gates.patch
LP_DESIGN := lp/rsmp_lp.json
LP_FLOORPLAN_TABLE := $(LP_BUILD)/floorplan/base_floorplan.tcl
LP_FLOW_INPUTS := flow/lp/settings.tcl flow/fast/floorplan_query.tcl scripts/floorplan_query.py $(GRADE_BASE_FLOORPLAN) \
  lp/sram_clock_aims.tcl
LP_SOURCES_KEY = $(call content_key,$(LP_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)
LP_MAKE := $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_DESIGN) \
  FLOORPLAN_SCRIPT=flow/lp/floorplan.tcl PLACE_SCRIPT=flow/lp/place.tcl CTS_SCRIPT=flow/lp/cts.tcl \
  ROUTE_SCRIPT=flow/lp/route.tcl GRADE_INPUTS="$(LP_FLOW_INPUTS)" GRADE_FLOORPLAN_TABLE=$(LP_FLOORPLAN_TABLE) \
  FLOORPLAN_PREPARE='python3 scripts/floorplan_query.py $(GRADE_BASE_FLOORPLAN) fakeregfile_32x46 $(LP_FLOORPLAN_TABLE)' \
  SIGNOFF_CONFIG=signoff/rsmp_lp.toml SIGNOFF_LIMITS=signoff/rsmp_lp.limits.toml EXTRACT_DIR=build/signoff/extract_lp \
  GDS_MERGE_OPTIONS=--black-box-pins

.PHONY: lp-sources lp-sources-stage lp-synth
lp-sources:
	@$(MAKE) --no-print-directory lp-sources-stage
lp-sources-stage: $(LP_SOURCES)/key-$(LP_SOURCES_KEY)
$(LP_SOURCES)/key-%:
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r $(ECO_COPIED) $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the mask set
lp-synth: lp-sources
	@$(LP_MAKE) synth-stage

# Floorplan on release 1.0's pins, SRAM positions and straps, and placement with the spare clusters
# and the SRAM clock gates beside their pins
.PHONY: lp-floorplan lp-place lp-equivalence lp-early
lp-floorplan: lp-synth floorplan
	@$(LP_MAKE) floorplan-stage
lp-place: lp-floorplan
	@$(LP_MAKE) place-stage

# Equivalence of the mask set's placed netlist with its sources, and its early sign-off
lp-equivalence: lp-place
	@$(LP_MAKE) equivalence-stage
lp-early: lp-place
	signoff run signoff/rsmp_lp.toml --early $(LP_BUILD)/place/rsmp.def -j $(SIGNOFF_JOBS)

# Clock trees, routing and the final database, GDS and picture of the mask set
.PHONY: lp-cts lp-route lp-final
lp-cts: lp-place
	@$(LP_MAKE) cts-stage
lp-route: lp-cts
	@$(LP_MAKE) route-stage
lp-final: lp-route
	@$(LP_MAKE) final-stage

# Arrivals of release 1.1 at its SRAM clock pins at SS, with its sign-off extraction: the aims of the
# mask set's SRAM clock gates. lp/sram_clock_aims.tcl is generated by this target and committed.
.PHONY: lp-sram-aims lp-sram-clocks-only
lp-sram-aims: eco-views
	SRAM_DEF=$(ECO_BUILD)/final/rsmp.def SRAM_SPEF=build/signoff/extract_eco/parasitics/SS.spef SRAM_CORNER=SS \
	  SRAM_WRITE_AIMS=lp/sram_clock_aims.tcl openroad -no_splash -exit scripts/sram_clocks.tcl 2>&1 \
	  | tee $(ECO_BUILD)/final/sram_clocks.log

# Each SRAM clock pin of the mask set against release 1.1's arrival at SS (within 10 ps), and its
# clock slew at TT (under 60 ps), with the sign-off extraction
lp-sram-clocks-only:
	status=0; \
	SRAM_DEF=$(LP_BUILD)/final/rsmp.def SRAM_SPEF=build/signoff/extract_lp/parasitics/SS.spef SRAM_CORNER=SS \
	  SRAM_AIMS=lp/sram_clock_aims.tcl SRAM_TOLERANCE=10 openroad -no_splash -exit scripts/sram_clocks.tcl 2>&1 \
	  | tee $(LP_BUILD)/final/sram_clocks_SS.log || status=1; \
	SRAM_DEF=$(LP_BUILD)/final/rsmp.def SRAM_SPEF=build/signoff/extract_lp/parasitics/TT.spef SRAM_CORNER=TT \
	  SRAM_SLEW_LIMIT=60 openroad -no_splash -exit scripts/sram_clocks.tcl 2>&1 \
	  | tee $(LP_BUILD)/final/sram_clocks_TT.log || status=1; \
	exit $$status

# Worst setup path of each class at SS and worst hold path of each class at FF, the SRAM read into the
# accumulator and the SRAM input hold among them: at placement (estimated wires, ideal clocks), after
# the clock trees (estimated wires, built trees) and at sign-off (sign-off extraction)
.PHONY: lp-path-classes-only
lp-path-classes-only:
	for stage in place cts; do \
	  CLASS_DEF=$(LP_BUILD)/$$stage/rsmp.def CLASS_CLOCKS=$$stage openroad -threads 4 -no_splash -exit \
	    scripts/path_classes.tcl 2>&1 | tee $(LP_BUILD)/$$stage/path_classes.log || exit 1; \
	  CLASS_DEF=$(LP_BUILD)/$$stage/rsmp.def CLASS_CLOCKS=$$stage CLASS_DELAY=min CLASS_CORNER=FF openroad -threads 4 \
	    -no_splash -exit scripts/path_classes.tcl 2>&1 | tee $(LP_BUILD)/$$stage/hold_classes.log || exit 1; \
	done
	CLASS_DEF=$(LP_BUILD)/final/rsmp.def CLASS_SPEF=build/signoff/extract_lp/parasitics/SS.spef \
	  openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 | tee $(LP_BUILD)/final/path_classes.log
	CLASS_DEF=$(LP_BUILD)/final/rsmp.def CLASS_SPEF=build/signoff/extract_lp/parasitics/FF.spef CLASS_DELAY=min \
	  CLASS_CORNER=FF openroad -threads 4 -no_splash -exit scripts/path_classes.tcl 2>&1 \
	  | tee $(LP_BUILD)/final/hold_classes.log

# Floorplan and scan targets of the mask set's placed design
.PHONY: lp-check-floorplan lp-check-floorplan-only
lp-check-floorplan: lp-place
	@$(MAKE) --no-print-directory lp-check-floorplan-only
lp-check-floorplan-only:
	@CHECK_SPARES='spare_*' $(LP_MAKE) check-floorplan-only

# Sign-off extraction, views at SS, TT and FF, and the hand-off set with its manifest
.PHONY: lp-extract lp-views lp-handoff lp-handoff-only lp-layout-timing
lp-extract: lp-final
	@$(LP_MAKE) extract-stage
lp-views: lp-extract
	@$(LP_MAKE) views-stage
lp-handoff: lp-views
	@$(MAKE) --no-print-directory lp-handoff-only
lp-handoff-only:
	@$(LP_MAKE) handoff-only

# Timing checks of the mask set's layout between runs
lp-layout-timing: lp-final
	signoff run signoff/rsmp_lp.toml --only slack,electrical,clocks --out build/signoff/lp-layout-timing -j 4

# Pair of the mask set: two copies abutted, from its hand-off. With the pair run's own draw, the
# seeds of the other pairs take in every one of the 44 windows at the seam here too, as the window
# clips of started draws showed.
LP_PAIR_BUILD := build/rsmp_lp_pair
LP_PAIR_SEEDS := 2 3 4 5 8 9 10 11 17
LP_PAIR_MAKE := $(MAKE) --no-print-directory PAIR_BUILD=$(LP_PAIR_BUILD) PAIR_BLOCK=$(LP_BUILD)/handoff \
  PAIR_NAME=rsmp_lp_pair PAIR_SEEDS="$(LP_PAIR_SEEDS)" PAIR_SEED_JOBS=5
.PHONY: lp-pair lp-pair-stage lp-pair-signoff-only lp-pair-checks-only lp-pair-drc-seeds-only lp-pair-seam-only
lp-pair: lp-handoff
	@$(MAKE) --no-print-directory lp-pair-stage
lp-pair-stage:
	@$(LP_PAIR_MAKE) pair-stage
lp-pair-signoff-only:
	@$(LP_PAIR_MAKE) pair-signoff-only
	@$(LP_PAIR_MAKE) pair-budgets-only pair-netlist-only
lp-pair-checks-only:
	@$(LP_PAIR_MAKE) pair-checks-only
lp-pair-drc-seeds-only:
	@$(LP_PAIR_MAKE) pair-drc-seeds-only
lp-pair-seam-only:
	@$(LP_PAIR_MAKE) pair-seam-only

# Own checks of the mask set, each on the files in build/ as they stand. A clock leaf or a clock
# gate's net may carry at most 20 sinks and 20 fF of pins and wire, as in releases 2.0 and 3.0; the
# net of an SRAM clock gate holds one 25 fF SRAM pin alone and is left out of that cap.
.PHONY: lp-clock-report-only lp-check-size-only lp-check-views-only lp-pair-timing-only \
  lp-xprop lp-xprop-only lp-scan-only lp-pair-test lp-function-checks lp-bench-only
lp-clock-report-only:
	CLOCK_LEAF_SINKS=20 CLOCK_LEAF_LOAD=20 CLOCK_GATE_LEAVES=1 CLOCK_SPARES='spare_*' \
	  $(LP_MAKE) clock-report-only CLOCK_STAGE=final
lp-check-size-only:
	SIZE_UTILIZATION=53.0 SIZE_UTILIZATION_TOLERANCE=1.0 $(LP_MAKE) check-size-only
lp-check-views-only:
	@$(LP_MAKE) check-views-only
lp-pair-timing-only:
	@$(LP_MAKE) pair-timing-only PAIR_NETLIST=$(LP_PAIR_BUILD)/layout/rsmp_pair.v PAIR_SPEF=$(LP_PAIR_BUILD)/layout/rsmp_pair.spef
lp-xprop: lp-synth
	@$(MAKE) --no-print-directory lp-xprop-only
lp-xprop-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 $(LP_SOURCES)/tests/xprop/run.sh --source $(LP_SOURCES) \
	  --netlist $(LP_BUILD)/synth/rsmp.v --work $(LP_BUILD)/tests/xprop
lp-scan-only:
	@$(LP_MAKE) scan-only SCAN_STAGE=final SCAN_RECORD=$(LP_BUILD)/place/place.log SCAN_SPARES='--spares spare_'
lp-pair-test: lp-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 tests/pair/run.sh --source $(LP_SOURCES) --work $(LP_BUILD)/tests/pair

# Locked testbench of release 1.1 on the mask set, coverage and mutants
lp-function-checks: lp-sources
	signoff run signoff/rsmp_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/lp-function -j $(SIGNOFF_JOBS)

# One run of the locked testbench on the mask set's sources in the simulator, for the planted faults
# of the SRAM clock gates: LP_TEST names the run
LP_TEST := schedules
lp-bench-only: lp-sources
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 lp/bench.sh --source $(LP_SOURCES) --test $(LP_TEST) \
	  --work $(LP_BUILD)/tests/bench_$(LP_TEST)

# Deck draws of a layout beyond its whole run's own, side by side: DRAW_CONFIG with each seed of
# DRAW_SEEDS, into build/signoff/DRAW_NAME-drc-SEED. A draw depends on the seed, the window grid and
# the layout's content, so seeds are chosen on the layout that they check.
DRAW_JOBS := 6
.PHONY: drc-draws-only
drc-draws-only:
	mkdir -p build/signoff
	printf '%s\n' $(DRAW_SEEDS) | xargs -P $(DRAW_JOBS) -I SEED sh -c \
	  'signoff run $(DRAW_CONFIG) --only drc --seed SEED --out build/signoff/$(DRAW_NAME)-drc-SEED -j 2 \
	    > build/signoff/$(DRAW_NAME)-drc-SEED.log 2>&1'; status=$$?; \
	for seed in $(DRAW_SEEDS); do tail -n 3 build/signoff/$(DRAW_NAME)-drc-$$seed.log; done; exit $$status

# Whole-die deck coverage of the derivative (21 x 10 windows of 9.645 x 9.207 um). The draw favours
# windows with many cells, so the seeds were chosen from the window clips of started draws, each
# stopped once its clips stood, and with the whole run's own draw they take in every window of the
# die.
RSMP8_DIE_SEEDS := 6 10 11 15 32 41 47 50 51 65 69 73 74 76 77 84 85 88 89 108 115 130 227 413 5024
RSMP8_GRID := --top rsmp --width $(RSMP8_DIE_WIDTH) --height $(RSMP8_DIE_HEIGHT) --columns 21 --rows 10
.PHONY: rsmp8-die-drc-only rsmp8-die-windows-only
rsmp8-die-drc-only:
	@$(MAKE) --no-print-directory drc-draws-only DRAW_CONFIG=signoff/rsmp8.toml DRAW_NAME=rsmp8 DRAW_SEEDS="$(RSMP8_DIE_SEEDS)"
rsmp8-die-windows-only:
	$(PYTHON_EXE) scripts/drc_windows.py $(RSMP8_GRID) build/signoff/rsmp8 \
	  $(foreach seed,$(RSMP8_DIE_SEEDS),build/signoff/rsmp8-drc-$(seed)) | tee $(RSMP8_BUILD)/die_windows.txt

# Whole-die deck coverage of releases 1.3 and 2.0 (22 x 10 windows of 9.585 um) from their whole
# runs' draws and further seeds. A seed takes other windows on each, though both share one outline,
# and the whole run's draw is the draw of seed 0. The seeds after 12 were chosen as the fewest that
# take in every window that 38 started draws on each layout reached (seeds 0 to 5 and 12 to 42). The
# listings fail while a window of the die stays unchecked.
BASE_GRID := --top rsmp --width 210.870 --height 95.850 --columns 22 --rows 10
METAL_DIE_SEEDS := 2 3 4 5 12 13 15 17 19 21 22 24 32 34 35 40 42
FAST_DIE_SEEDS := 2 3 4 5 12 13 18 19 21 22 29 32 34 38 40 41 42
.PHONY: metal-die-drc-only metal-die-windows-only fast-die-drc-only fast-die-windows-only
metal-die-drc-only:
	@$(MAKE) --no-print-directory drc-draws-only DRAW_CONFIG=signoff/rsmp_metal.toml DRAW_NAME=rsmp_metal \
	  DRAW_SEEDS="$(METAL_DIE_SEEDS)"
metal-die-windows-only:
	$(PYTHON_EXE) scripts/drc_windows.py $(BASE_GRID) build/signoff/rsmp_metal \
	  $(foreach seed,$(METAL_DIE_SEEDS),build/signoff/rsmp_metal-drc-$(seed)) | tee $(METAL_BUILD)/die_windows.txt
fast-die-drc-only:
	@$(MAKE) --no-print-directory drc-draws-only DRAW_CONFIG=signoff/rsmp_fast.toml DRAW_NAME=rsmp_fast \
	  DRAW_SEEDS="$(FAST_DIE_SEEDS)"
fast-die-windows-only:
	$(PYTHON_EXE) scripts/drc_windows.py $(BASE_GRID) build/signoff/rsmp_fast \
	  $(foreach seed,$(FAST_DIE_SEEDS),build/signoff/rsmp_fast-drc-$(seed)) | tee $(GRADE_BUILD)/die_windows.txt

# Whole sign-off of the derivative and of its pair, and the own checks of the derivative. The
# pair's run takes the derivative's report of the run before, and the frozen check takes release
# 1.0's routed layout.
.PHONY: signoff-rsmp8
signoff-rsmp8: rsmp8-pair final
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp8.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory rsmp8-clock-report-only rsmp8-check-size-only rsmp8-check-views-only \
	  rsmp8-pair-timing-only rsmp8-xprop-only rsmp8-scan-only rsmp8-pair-test rsmp8-path-classes-only \
	  rsmp8-hold-classes-only
	@$(MAKE) --no-print-directory rsmp8-pair-signoff-only

# Power of release 1.1 and of the mask set over the same windows of the locked testbench, one
# configuration of signoff/power/ for each level and window, with that window's run as the workload
POWER_LEVELS := eco lp
POWER_WINDOWS := workload round_robin tone one_in_four
POWER_RUNS := $(foreach level,$(POWER_LEVELS),$(foreach window,$(POWER_WINDOWS),$(level)-$(window)))
POWER_JOBS := 2
.PHONY: lp-power-runs lp-power-table-only
lp-power-runs:
	mkdir -p build/signoff
	printf '%s\n' $(POWER_RUNS) | xargs -P $(POWER_JOBS) -n 1 sh -c \
	  '$(call budget,$(POWER_GB)) signoff run signoff/power/$${1%%-*}_$${1#*-}.toml --only power --out build/signoff/power-$$1 -j 2 \
	    > build/signoff/power-$$1.log 2>&1' sh; status=$$?; \
	for run in $(POWER_RUNS); do tail -n 3 build/signoff/power-$$run.log; done; exit $$status
lp-power-table-only:
	$(PYTHON_EXE) scripts/power_table.py --out $(LP_BUILD)/power_table.txt

# SRAM clock gate monitor around the locked testbench, in the simulator: each SRAM clock pin must
# pulse exactly in the cycles in which its bank needs the access
.PHONY: lp-gate-bench lp-gate-bench-only
lp-gate-bench: lp-sources
	@$(MAKE) --no-print-directory lp-gate-bench-only
lp-gate-bench-only:
	SIMULATE=$(CURDIR)/tools/simulate.sh THREADS=2 lp/gate_bench.sh --source $(LP_SOURCES) \
	  --work $(LP_BUILD)/tests/gate_bench

# Whole-die deck coverage of the mask set (22 x 10 windows of 9.585 um), from its whole run's draw and
# the draws of these seeds. The first 18 are the fewest that take in the windows that 110 started
# draws (seeds 1 to 110) reached on the mask set's layout, and 113, 130 and 147 took one more window
# each in started draws of seeds 111 to 152. Windows c15r0 and c7r9 came up in none of them.
LP_DIE_SEEDS := 5 6 8 13 27 31 42 48 55 56 59 67 77 80 89 92 100 108 113 130 147
.PHONY: lp-die-drc-only lp-die-windows-only
lp-die-drc-only:
	@$(MAKE) --no-print-directory drc-draws-only DRAW_CONFIG=signoff/rsmp_lp.toml DRAW_NAME=rsmp_lp DRAW_SEEDS="$(LP_DIE_SEEDS)"
lp-die-windows-only:
	$(PYTHON_EXE) scripts/drc_windows.py $(BASE_GRID) build/signoff/rsmp_lp \
	  $(foreach seed,$(LP_DIE_SEEDS),build/signoff/rsmp_lp-drc-$(seed)) | tee $(LP_BUILD)/die_windows.txt

# Whole sign-off of the mask set and of its pair, and the own checks of the mask set. The pair's
# run takes the mask set's report of the run before, and the frozen check takes release
# 1.0's routed layout.
.PHONY: signoff-lp
signoff-lp: lp-pair final eco-final
	$(call budget,$(WHOLE_GB)) signoff run signoff/rsmp_lp.toml $(WHOLE_JOBS)
	@$(MAKE) --no-print-directory lp-clock-report-only lp-check-size-only lp-check-views-only \
	  lp-pair-timing-only lp-xprop-only lp-scan-only lp-pair-test lp-path-classes-only lp-sram-clocks-only \
	  lp-gate-bench-only
	@$(MAKE) --no-print-directory lp-power-runs
	@$(MAKE) --no-print-directory lp-power-table-only
	@$(MAKE) --no-print-directory lp-pair-signoff-only

# Clock gate nets of the released layouts counted as clock-tree leaves, at TT (level, layout,
# extraction, SDC). The nets over 20 sinks are listed and not judged, because these layouts stay
# as released.
GATE_RELEASES := 1.0,rsmp,extract,func 1.1,rsmp_eco,extract_eco,func 1.3,rsmp_metal,extract_metal,func \
  2.0,rsmp_fast,extract_fast,fast/func
.PHONY: released-gate-leaves released-gate-leaves-only
released-gate-leaves: extract eco-views metal-views fast-extract
	@$(MAKE) --no-print-directory released-gate-leaves-only
released-gate-leaves-only:
	mkdir -p build/gate_leaves
	status=0; for release in $(GATE_RELEASES); do IFS=, read level layout extract sdc <<< "$$release"; \
	  GATE_LEVEL=$$level GATE_DEF=build/$$layout/final/rsmp.def GATE_SPEF=build/signoff/$$extract/parasitics/TT.spef \
	    GATE_REPORT=build/gate_leaves/$$level.rpt FUNC_SDC=constraints/$$sdc.sdc \
	    openroad -threads 4 -no_splash -exit scripts/gate_leaves.tcl 2>&1 | tee build/gate_leaves/$$level.log || status=1; \
	done; exit $$status

# Every level from a clean checkout: releases 1.3, 1.1 and 1.0 of the base grade with the pair on
# 1.3, the 1.2288 GHz grade with its pair, the eight-tap derivative with its pair, and the low-power
# mask set with its pair. Release 1.0's and 1.1's layouts come first, since every level reads 1.0's
# and the mask set's power table reads 1.1's. The four lines of levels then run side by side, each
# with its log in build/logs/. Their sign-off runs wait for their memory shares, the whole runs of
# the blocks on 5 threads each, so that the machine's memory in use stays under three quarters of its size.
# scripts/memory_watch.sh samples it from the start to the end and fails the target if the peak
# reaches three quarters. The gate nets of the released layouts are listed last.
SIGNOFF_LINES := signoff-releases signoff-fast signoff-rsmp8 signoff-lp
WHOLE_JOBS :=
.PHONY: signoff signoff-releases
signoff:
	mkdir -p build/logs
	rm -f build/logs/memory.stop
	status=0; started=$$SECONDS; \
	scripts/memory_watch.sh build/logs/memory.log build/logs/memory.stop > /dev/null & watcher=$$!; \
	$(MAKE) --no-print-directory final eco-final || status=1; \
	if [ $$status -eq 0 ]; then \
	  pids=; for line in $(SIGNOFF_LINES); do \
	    $(MAKE) --no-print-directory $$line WHOLE_JOBS='-j 5' > build/logs/$$line.log 2>&1 & pids="$$pids $$!"; \
	  done; for pid in $$pids; do wait $$pid || status=1; done; \
	  for line in $(SIGNOFF_LINES); do \
	    echo "signoff: $$line, log build/logs/$$line.log"; grep -E '^SIGNOFF |FAIL' build/logs/$$line.log || true; \
	  done; \
	fi; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory released-gate-leaves || status=1; fi; \
	touch build/logs/memory.stop; wait $$watcher || status=1; \
	echo "signoff: ended after $$(( (SECONDS - started) / 60 )) min with status $$status"; \
	cat build/logs/memory.log; exit $$status
signoff-releases:
	@$(MAKE) --no-print-directory signoff-metal
	@$(MAKE) --no-print-directory signoff-eco
	@$(MAKE) --no-print-directory signoff-base
	@$(MAKE) --no-print-directory pair-signoff-only pair-budgets-only pair-netlist-only

# Deck draws beyond each whole run's own, on the layouts that make signoff built and with its whole
# runs' reports in place: the windows of the pairs' seams, the windows that the metal change of 1.3
# touched, and every window of the dies of releases 1.3, 2.0, 3.0 and 4.0. The listings of the
# derivative and of the mask set fail while a window of interest stays unchecked or a draw leaves a
# judged marker, and so do those of the dies of 1.3 and 2.0, whose rarest windows stay unchecked.
.PHONY: drc-coverage
drc-coverage:
	@$(MAKE) --no-print-directory pair-drc-seeds-only
	@$(MAKE) --no-print-directory metal-drc-seeds-only
	@$(MAKE) --no-print-directory fast-pair-drc-seeds-only
	@$(MAKE) --no-print-directory rsmp8-pair-drc-seeds-only
	@$(MAKE) --no-print-directory rsmp8-die-drc-only
	@$(MAKE) --no-print-directory lp-pair-drc-seeds-only
	@$(MAKE) --no-print-directory lp-die-drc-only
	@$(MAKE) --no-print-directory metal-die-drc-only
	@$(MAKE) --no-print-directory fast-die-drc-only
	@$(MAKE) --no-print-directory pair-seam-only metal-windows-only fast-pair-seam-only rsmp8-pair-seam-only \
	  rsmp8-die-windows-only lp-pair-seam-only lp-die-windows-only
	@$(MAKE) --no-print-directory metal-die-windows-only fast-die-windows-only

print-%:
	@echo $($*)
