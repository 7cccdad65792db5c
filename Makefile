# Sogamoso-FDU implementation flow
#
# Conventions shared by both levels (flow/slice.mk, flow/top.mk):
# - Each level builds in build/LEVEL/ (fdu_slice, fdu), with logs in logs/ and
#   reports in reports/ below it.
# - Stage results have fixed names: 1_synth.v, 2_floorplan.odb, 3_pdn.odb,
#   4_scan.odb, 5_1_gpl.odb, 5_2_stitch.odb, 5_3_dpl.odb with placed.def, and
#   later 6_cts, 7_grt, 8_drt, 9_final. Only the router reads its .odb files, so
#   a stage writes a DEF wherever another tool reads its result.
# - Stage scripts are flow/common/*.tcl and flow/LEVEL/*.tcl. They read all
#   inputs and settings from the environment in LEVEL_ENV: BUILD, LEVEL, THREADS,
#   the kit (KIT_ENV: PLATFORM_DIR, TECH_LEF, CELL_LEFS, MACRO_LEFS, LIBS_SS,
#   LIBS_FF, DONT_USE), SDC_FUNC, SDC_SHIFT and the level's own settings.
#   flow/common/kit.tcl gives load_netlist, load_stage NAME and save_stage NAME.
# - $(call synth_stage,LEVEL,INPUTS) makes build/LEVEL/1_synth.v with the
#   synthesis script and LEVEL_SYNTH_ENV (SYNTH_TOP, SYNTH_FILES, SYNTH_LIBS,
#   SYNTH_SDC, SYNTH_BLACKBOXES and the rest, see tools/README.rst).
# - $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT) makes build/LEVEL/STAGE.odb
#   from INPUT. LEVEL_SETTINGS lists the files besides the scripts that the
#   stages read.
# - A stage is redone when the content of its inputs, scripts, settings files
#   or LEVEL_ENV changes, not their dates: its stamp file is rewritten only then.
# - Tool commands come from tools/tools.mk (SYNTH, PNR, SIM, EQUIV). THREADS
#   defaults to 4 and is given to every run.
# - place, early, equiv and ci collect both levels; flow/top.mk adds the top's
#   targets to them. tools/equiv.mk proves each level's last netlist (the
#   stage in SLICE_EQUIV_STAGE or TOP_EQUIV_STAGE) equal to its RTL.

ROOT := $(CURDIR)
BUILD_ROOT := build
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
STAMP := $(PYTHON) scripts/stamp.py

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all place early ci FORCE

all: place

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(PLATFORM_DIR)/lef
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef
MACRO_LIB := $(KIT_LIB)/fakeregfile_128x64.lib

# LVT first: it gives the flops, clock buffers and tie cells, SLVT only speed.
kit_libs = $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)

# DFFHQx4 has no scan twin, the scan flops are put in by the flow, and the
# other sequential cells have no place in a full-scan, rising-edge design.
# DFFASRHQN stays usable: the reset synchronizers need its asynchronous clear.
DONT_USE := DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* *DC_ASAP7*
LAYOUT_DONT_USE := DFFHQx4_* DFFLQ* DHLx* DLLx* *DC_ASAP7*

KIT_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' LIBS_SS='$(LIBS_SS) $(MACRO_LIB)' LIBS_FF='$(LIBS_FF) $(MACRO_LIB)' \
  DONT_USE='$(LAYOUT_DONT_USE)'

# Scripts that every stage may source. A script that no stage reads, such
# as a picture's, stays out of this list, or it would redo every stage.
FLOW_COMMON := $(addprefix flow/common/,cts.tcl detail_place.tcl detail_route.tcl final.tcl \
  global_place.tcl global_route.tcl image.tcl kit.tcl netlist.tcl report.tcl route_check.tcl \
  scan.tcl spares.tcl stitch.tcl views.tcl)

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT)
define layout_stage
$(BUILD_ROOT)/$(1)/$(2).stamp: $(4) $(3) $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) --text "$$($(1)_ENV)"
$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/$(2).stamp
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "$(1): $(2) ($(3))"
	@env $$($(1)_ENV) $(PNR) $(3) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -5 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }
endef

# $(call synth_stage,LEVEL,INPUTS)
define synth_stage
$(BUILD_ROOT)/$(1)/1_synth.stamp: $(2) $(SYNTH_SCRIPT) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) --text "$$($(1)_SYNTH_ENV)"
$(BUILD_ROOT)/$(1)/1_synth.v: $(BUILD_ROOT)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "$(1): 1_synth"
	@env $$($(1)_SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD_ROOT)/$(1)/logs/1_synth.log 2>&1 || \
	  { tail -5 $(BUILD_ROOT)/$(1)/logs/1_synth.log; exit 1; }
endef

include flow/slice.mk
-include flow/top.mk
include tools/equiv.mk
include flow/b1.mk
include flow/eco.mk
include flow/handoff.mk
include flow/pictures.mk

# Function checks at both levels: lock, design, bench, coverage and mutants
# for A0 on the RTL. B1 runs lock, design, bench and mutants on its patched
# copy at the top, where the bench and the drawn mutants cover both patches.
# Coverage and the slice's own draw of mutants are left to the whole runs.
.PHONY: bench bench_top bench_slice bench_b1 bench_b1_slice floorplan_check slice_floorplan_check top_floorplan_check
bench: bench_top bench_slice
bench_top:
	$(SIGNOFF) run -j $(THREADS) signoff/fdu.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff_bench_top
bench_slice:
	$(SIGNOFF) run -j $(THREADS) signoff/fdu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff_bench_slice
bench_b1: b1_rtl
	$(SIGNOFF) run -j $(THREADS) signoff/fdu_b1.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/signoff_bench_top_b1
bench_b1_slice: b1_rtl
	$(SIGNOFF) run -j $(THREADS) signoff/fdu_slice_b1.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/signoff_bench_slice_b1

# Floorplan and scan targets of each placed level
# $(call floorplan_check,LEVEL,PLACED_DEF,SETTINGS,MACRO_LEFS)
define floorplan_check
	env TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(4)' \
	  $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(1) $(2) $(3) \
	  > $(BUILD_ROOT)/$(1)/reports/floorplan_check.txt 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS|note)' $(BUILD_ROOT)/$(1)/reports/floorplan_check.txt; exit $$status
endef
floorplan_check: slice_floorplan_check top_floorplan_check
slice_floorplan_check: $(SLICE)/placed.def
	$(call floorplan_check,fdu_slice,$(SLICE)/placed.def,flow/slice.mk,$(MACRO_LEFS))
top_floorplan_check: $(TOP)/placed.def
	$(call floorplan_check,fdu,$(TOP)/placed.def,flow/top.mk,$(MACRO_LEFS) $(SLICE_LEF))

# Routed levels against the landing rules: slack at both corners, router
# violations, legal placement, joined supplies and routed nets
.PHONY: flow_check
$(SLICE)/reports/route_check.txt: $(SLICE)/9_final.odb flow/common/route_check.tcl
	env $(fdu_slice_ENV) $(PNR) flow/common/route_check.tcl > $(SLICE)/logs/route_check.log 2>&1
$(TOP)/reports/route_check.txt: $(TOP)/9_final.odb flow/common/route_check.tcl
	env $(fdu_ENV) $(PNR) flow/common/route_check.tcl > $(TOP)/logs/route_check.log 2>&1
flow_check: $(SLICE)/reports/route_check.txt $(TOP)/reports/route_check.txt
	status=0; \
	$(PYTHON) scripts/check_flow_results.py fdu_slice $(SLICE) signoff/pending || status=1; \
	$(PYTHON) scripts/check_flow_results.py fdu $(TOP) signoff/pending || status=1; \
	exit $$status

# The landing checks. A top-level mutant check first builds its proof model
# from the flattened RTL, which takes up to 19 GB for most of its first 45
# minutes, so only one runs at a time: A0's top runs beside the flow, and
# A0's slice and B1's top follow the flow. The B1 copy of the RTL is made
# first, because both branches read it.
CI_LOGS = $(BUILD_ROOT)/ci_bench_top.log $(BUILD_ROOT)/ci_bench_rest.log
ci: b1_rtl
	$(MAKE) bench_top > $(BUILD_ROOT)/ci_bench_top.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) place early floorplan_check slice_final top_final equiv flow_check b1 core_reset_rtl b1_core_reset_rtl || status=1; \
	$(MAKE) bench_slice bench_b1 > $(BUILD_ROOT)/ci_bench_rest.log 2>&1 || { tail -20 $(BUILD_ROOT)/ci_bench_rest.log; status=1; }; \
	wait $$bench || { tail -20 $(BUILD_ROOT)/ci_bench_top.log; status=1; }; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $(CI_LOGS); \
	exit $$status

# Scan shift through every chain of both levels, and the four-state reset run
include tools/sim.mk
.PHONY: scan_shift four_state
scan_shift: slice_scan_shift $(if $(TOP),top_scan_shift)
four_state: four_state_rtl slice_four_state $(if $(TOP),top_four_state)

# Our own checks of the targets that sign-off does not measure, and make signoff
include flow/checks.mk

FORCE:
