# Top level fdu: synthesis through routing, GDS and pictures

TOP := $(BUILD_ROOT)/fdu
TOP_DESIGN ?= designs/fdu.json
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_SDC := constraints/fdu_func.sdc constraints/fdu_shift.sdc

# Abstract views of the slice
SLICE_VIEWS ?= $(SLICE)
SLICE_LEF := $(SLICE_VIEWS)/fdu_slice.lef
SLICE_LIB_SS := $(SLICE_VIEWS)/fdu_slice_ss.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/fdu_slice_ff.lib
SLICE_LIB_TT := $(SLICE_VIEWS)/fdu_slice_tt.lib

.PHONY: top_synth top_place top_cts top_grt top_drt top_final top_early top_run

# Synthesis
# The slice is a black box bound to its slow view, so its own RTL is read but
# not built.
fdu_SYNTH_ENV = BUILD=$(TOP) THREADS=$(THREADS) SYNTH_TOP=fdu \
  SYNTH_FILES='$(TOP_RTL)' SYNTH_BLACKBOXES=fdu_slice \
  SYNTH_KEEP='fdu_ingress fdu_allocator fdu_collector fdu_compactor fdu_control fdu_axi_slave fdu_clock_reset' \
  SYNTH_LIBS='$(LIBS_SS) $(SLICE_LIB_SS)' SYNTH_SDC=constraints/fdu_func.sdc \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L'

# Floorplan: clock strip and channel widths, least spine height and the
# spine's highest utilization at the start, slice halo (x y), pin layers. At
# 60% the spine was 72 um high and global routing ran 51,000 tracks over in
# the allocator and the collector. At 45% (96 um) 13,800 were left, one or two
# tracks over the held-back share on each edge, so the spine was sized at 40%
# (108 um, 400 rows), and that outline is frozen. The cells of later RTL would
# need 108.1 um at exactly 40%, which rounds up two rows and breaks the
# frozen die, so the spine keeps its 108 um as long as they fit at 41%.
TOP_FLOORPLAN = CLOCK_STRIP=12 CHANNEL_WIDTH=12 SPINE_HEIGHT=108 SPINE_UTILIZATION=41 \
  SLICE_HALO='1.0 0.54' TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L \
  PIN_LAYERS_HORIZONTAL='M4 M6' PIN_LAYERS_VERTICAL='M3 M5'

# Power grid: M7 strap pitch, M8 and M9 mesh pitch and width, bump pitch and
# size, the supply of the typical corner at which the drop is judged, and each
# slice's power for the drop estimate (the 124.4 mW that the slice's own
# sign-off run measures: 16 macros at 1.2 mW and its cells). On M8 and M9 a
# strap of 1 um or more needs 1 um to its neighbour, so at a 5.4 um pitch the
# straps can be 1.7 um wide. A 10.8 um mesh of 1.6 um straps dropped 3.69%.
TOP_PDN = PDN_M7_PITCH=5.4 PDN_MESH_PITCH=5.4 PDN_MESH_WIDTH=1.7 FEED_PITCH=50 FEED_SIZE=16 SUPPLY_VOLTS=0.7 \
  SLICE_POWER_MW=125

# Scan and spares
TOP_SCAN = SCAN_EXCLUDE='*u_*_sync.*' SPARE_TIE=TIELOx1_ASAP7_75t_L SPARE_CLOCK=core_clk \
  SPARE_FLOP=SDFHx1_ASAP7_75t_L \
  SPARE_CELLS='NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L' \
  SPARE_UNITS='u_control u_allocator' SCAN_CHAINS=16 SCAN_BAND=5 \
  SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_L SCAN_ENABLE_FANOUT=32

# Placement: density just over the spine's start, and routability-driven
# spreading, which halved the overflow left in the allocator
TOP_PLACE = PLACE_DENSITY=0.52 PLACE_ROUTABILITY_TARGET=0.9 PLACE_PAD=0 PORT_BUFFER=BUFx4_ASAP7_75t_L \
  ROUTING_LAYERS=M2-M7 INSERT_ENABLE_NETS=''

# Clock tree: the clock, the AXI4-Lite gate and its distance from the trunk
# (um); trunk cells, their greatest spacing (um), the buffers at the slice
# pins with their depth into the spine (um) and the rule on the trunk and
# H-tree nets; the spine taps with the H-tree level above the column that
# feeds them, and the cell, first delay guess (ps) and rounds of their
# padding; the leaf trees as in the slice, with the reach of a clock gate (um)
# and the buffer for registers beyond it, and the trunk layers for clock nets
# that reach no register
TOP_CTS = CTS_CLOCK_NET=core_clk CTS_GATE_PATTERN='u_clock_reset/*' CTS_GATE_OFFSET=3 \
  CTS_TRUNK_BUFFER=BUFx12f_ASAP7_75t_L CTS_TRUNK_STEP=60 \
  CTS_PIN_BUFFER=BUFx12f_ASAP7_75t_L CTS_PIN_BUFFER_DEPTH=1.5 \
  CTS_TRUNK_RULE_WIDTH='M6:M7 *2' CTS_TRUNK_RULE_SPACING='M6:M7 *2' \
  CTS_TAP_BUFFER=BUFx12f_ASAP7_75t_L CTS_TAP_LEVEL=1 \
  CTS_PAD_BUFFER=BUFx4_ASAP7_75t_L CTS_PAD_DELAY=20 CTS_PAD_ROUNDS=4 \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
  CTS_MAX_SKEW=30 CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=20 CTS_NDR=root_only \
  CTS_GATE_REACH=30 CTS_GATE_BUFFER=BUFx4_ASAP7_75t_L \
  CTS_WIRE_LAYER=M5 CTS_ROUTING_LAYERS=M6-M7

# Repair after the tree: slew and load margin (%), setup and hold margins
# (ps). At a 5 ps margin, hold at FF fell by 7.4 ps from global routing to
# extraction and one scan path ended 0.7 ps short, hence 10. The top has no
# registers that a metal-only change must find with slack in hand.
TOP_REPAIR = SLEW_MARGIN=10 SETUP_MARGIN=5 HOLD_MARGIN=10 FORWARD_REGISTERS=''

# Routing: global route capacity held back on each layer, and the spacers that
# fill the rows after the route. M2 and M3 keep a quarter for pin access, the
# layers above need less.
TOP_ROUTE = GRT_ADJUSTMENT='M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1' \
  FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL'

fdu_ENV = BUILD=$(TOP) LEVEL=fdu THREADS=$(THREADS) $(KIT_ENV) \
  MACRO_LEFS='$(MACRO_LEFS) $(SLICE_LEF)' \
  LIBS_SS='$(LIBS_SS) $(MACRO_LIB) $(SLICE_LIB_SS)' LIBS_FF='$(LIBS_FF) $(MACRO_LIB) $(SLICE_LIB_FF)' \
  SDC_FUNC=constraints/fdu_func.sdc SDC_SHIFT=constraints/fdu_shift.sdc \
  $(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_SCAN) $(TOP_PLACE) $(TOP_CTS) $(TOP_REPAIR) $(TOP_ROUTE)
fdu_SETTINGS = $(TOP_SDC) flow/top.mk $(wildcard flow/fdu/*.tcl) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)

$(eval $(call synth_stage,fdu,$(TOP_RTL) $(TOP_SDC) $(SLICE_LIB_SS)))
$(eval $(call layout_stage,fdu,2_floorplan,flow/fdu/floorplan.tcl,$(TOP)/1_synth.v))
$(eval $(call layout_stage,fdu,3_pdn,flow/fdu/pdn.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call layout_stage,fdu,4_scan,flow/common/scan.tcl,$(TOP)/3_pdn.odb))
$(eval $(call layout_stage,fdu,5_1_gpl,flow/common/global_place.tcl,$(TOP)/4_scan.odb))
$(eval $(call layout_stage,fdu,5_2_stitch,flow/fdu/stitch.tcl,$(TOP)/5_1_gpl.odb))
$(eval $(call layout_stage,fdu,5_3_dpl,flow/common/detail_place.tcl,$(TOP)/5_2_stitch.odb))

$(TOP)/placed.def: $(TOP)/5_3_dpl.odb
	@test -f $@

$(TOP)/reports/placed.png: $(TOP)/placed.def
	env $(fdu_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(TOP)/logs/image.log 2>&1

$(TOP)/reports/spine.txt: $(TOP)/5_3_dpl.odb flow/fdu/report.tcl
	env $(fdu_ENV) $(PNR) flow/fdu/report.tcl > $(TOP)/logs/report.log 2>&1

$(eval $(call layout_stage,fdu,6_cts,flow/fdu/cts.tcl,$(TOP)/5_3_dpl.odb))
$(eval $(call layout_stage,fdu,7_grt,flow/common/global_route.tcl,$(TOP)/6_cts.odb))
$(eval $(call layout_stage,fdu,8_drt,flow/common/detail_route.tcl,$(TOP)/7_grt.odb))
$(eval $(call layout_stage,fdu,9_final,flow/common/final.tcl,$(TOP)/8_drt.odb))

$(TOP)/9_final.def: $(TOP)/9_final.odb
	@test -f $@

# GDS
# Each slice takes the routed slice's own stream where one exists, and keeps
# its abstract until then.
SLICE_GDS := $(SLICE_VIEWS)/9_final.gds
TOP_GDS_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS) $(SLICE_LEF)' \
  KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fakeregfile_.*' \
  CELL_GDS='$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds' \
  BLOCK_GDS='$(SLICE_GDS)' GDS_ABSTRACT=fdu_slice

$(TOP)/9_final.gds: $(TOP)/9_final.def flow/common/stream_gds.py $(SLICE_GDS)
	@echo "fdu: GDS"
	@env $(TOP_GDS_ENV) $(KLAYOUT_PYTHON) flow/common/stream_gds.py $< $@ > $(TOP)/logs/gds.log 2>&1 || \
	  { tail -5 $(TOP)/logs/gds.log; exit 1; }

$(TOP)/reports/routed.png: $(TOP)/9_final.def
	@echo "fdu: routed picture"
	@env $(fdu_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(TOP)/logs/routed_image.log 2>&1

# Clock arrivals of a stage, one session a corner
$(TOP)/reports/clock_%.txt: $(TOP)/%.odb flow/fdu/clock_report.tcl flow/fdu/clock.tcl
	@echo "fdu: clock arrivals at $*"
	@rm -f $@
	@for corner in SS FF; do \
	  env $(fdu_ENV) CLOCK_STAGE=$* CLOCK_CORNER=$$corner CLOCK_REPORT=$@ $(PNR) flow/fdu/clock_report.tcl \
	    > $(TOP)/logs/clock_$*_$$corner.log 2>&1 || { tail -5 $(TOP)/logs/clock_$*_$$corner.log; exit 1; }; \
	done

top_synth: $(TOP)/1_synth.v
top_place: $(TOP)/placed.def $(TOP)/reports/placed.png $(TOP)/reports/spine.txt
place: top_place
top_cts: $(TOP)/6_cts.odb $(TOP)/reports/clock_6_cts.txt
top_grt: $(TOP)/7_grt.odb $(TOP)/reports/clock_7_grt.txt
top_drt: $(TOP)/8_drt.odb
top_final: $(TOP)/9_final.def $(TOP)/9_final.gds $(TOP)/reports/routed.png $(TOP)/reports/clock_9_final.txt

# Early sign-off on the placed top
# Sign-off reads the slice's typical view too.
top_early: $(TOP)/placed.def $(SLICE_LIB_TT)
	$(SIGNOFF) run signoff/fdu.toml --early $(TOP)/placed.def --out $(BUILD_ROOT)/signoff_early_top
early: top_early

# Any script in the top's environment, for looking into a stage
top_run:
	env $(fdu_ENV) $(PNR) $(SCRIPT)
