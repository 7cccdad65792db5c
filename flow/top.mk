# Top level fdu: synthesis through detailed placement

TOP := $(BUILD_ROOT)/fdu
TOP_DESIGN ?= designs/fdu.json
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN))
TOP_SDC := constraints/fdu_func.sdc constraints/fdu_shift.sdc

# Abstract views of the slice
SLICE_VIEWS ?= $(SLICE)
SLICE_LEF := $(SLICE_VIEWS)/fdu_slice.lef
SLICE_LIB_SS := $(SLICE_VIEWS)/fdu_slice_ss.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/fdu_slice_ff.lib

.PHONY: top_synth top_place top_early

# Synthesis
# The slice is a black box bound to its slow view, so its own RTL is read but
# not built.
fdu_SYNTH_ENV = BUILD=$(TOP) THREADS=$(THREADS) SYNTH_TOP=fdu \
  SYNTH_FILES='$(TOP_RTL)' SYNTH_BLACKBOXES=fdu_slice \
  SYNTH_KEEP='fdu_ingress fdu_allocator fdu_collector fdu_compactor fdu_control fdu_axi_slave fdu_clock_reset' \
  SYNTH_LIBS='$(LIBS_SS) $(SLICE_LIB_SS)' SYNTH_SDC=constraints/fdu_func.sdc \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L'

# Floorplan: clock strip and channel widths, least spine height for the
# crossbar wires and the spine's utilization at the start, slice halo (x y),
# pin layers
TOP_FLOORPLAN = CLOCK_STRIP=12 CHANNEL_WIDTH=12 SPINE_HEIGHT=50 SPINE_UTILIZATION=60 \
  SLICE_HALO='1.0 0.54' TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L \
  PIN_LAYERS_HORIZONTAL='M4 M6' PIN_LAYERS_VERTICAL='M3 M5'

# Power grid: M7 strap pitch, M8 and M9 mesh pitch and width, bump pitch and
# size, the supply of the typical corner at which the drop is judged, and each
# slice's power for the drop estimate (16 macros at 1.2 mW and its cells)
TOP_PDN = PDN_M7_PITCH=5.4 PDN_MESH_PITCH=10.8 PDN_MESH_WIDTH=1.6 FEED_PITCH=50 FEED_SIZE=16 SUPPLY_VOLTS=0.7 \
  SLICE_POWER_MW=35

# Scan and spares
TOP_SCAN = SCAN_EXCLUDE='*u_*_sync.*' SPARE_TIE=TIELOx1_ASAP7_75t_L SPARE_CLOCK=core_clk \
  SPARE_FLOP=SDFHx1_ASAP7_75t_L \
  SPARE_CELLS='NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L' \
  SPARE_UNITS='u_control u_allocator' SCAN_CHAINS=16 SCAN_BAND=5 \
  SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_L SCAN_ENABLE_FANOUT=32

# Placement
TOP_PLACE = PLACE_DENSITY=0.62 PLACE_PAD=0 PORT_BUFFER=BUFx4_ASAP7_75t_L ROUTING_LAYERS=M2-M7 INSERT_ENABLE_NETS=''

fdu_ENV = BUILD=$(TOP) LEVEL=fdu THREADS=$(THREADS) $(KIT_ENV) \
  MACRO_LEFS='$(MACRO_LEFS) $(SLICE_LEF)' \
  LIBS_SS='$(LIBS_SS) $(MACRO_LIB) $(SLICE_LIB_SS)' LIBS_FF='$(LIBS_FF) $(MACRO_LIB) $(SLICE_LIB_FF)' \
  SDC_FUNC=constraints/fdu_func.sdc SDC_SHIFT=constraints/fdu_shift.sdc \
  $(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_SCAN) $(TOP_PLACE)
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

top_synth: $(TOP)/1_synth.v
top_place: $(TOP)/placed.def $(TOP)/reports/placed.png $(TOP)/reports/spine.txt
place: top_place

# Early sign-off on the placed top
top_early: $(TOP)/placed.def
	$(SIGNOFF) run signoff/fdu.toml --early $(TOP)/placed.def --out $(BUILD_ROOT)/signoff_early_top
early: top_early
