# Slice partition fdu_slice: synthesis through detailed placement, and its views

SLICE := $(BUILD_ROOT)/fdu_slice
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_DESIGN ?= designs/fdu_slice.json
SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py $(SLICE_DESIGN))
SLICE_SDC := constraints/fdu_slice_func.sdc constraints/fdu_slice_shift.sdc

.PHONY: slice_synth slice_place slice_cts slice_grt slice_drt slice_final slice_views slice_early slice_run

# Synthesis
fdu_slice_SYNTH_ENV = BUILD=$(SLICE) THREADS=$(THREADS) SYNTH_TOP=fdu_slice \
  SYNTH_FILES='$(SLICE_RTL)' SYNTH_RESETS=rst_n SYNTH_KEEP='fdu_slice_input fdu_subtable fdu_slice_return' \
  SYNTH_LIBS='$(LIBS_SS) $(MACRO_LIB)' SYNTH_SDC=constraints/fdu_slice_func.sdc \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L'

# Floorplan: utilization at the start, band under the tiles, macro halo (x y),
# the macros' pin layer with its track pitch and the depth of the via keep-out
# behind the pins (um), the spine pin layer, and the name pattern that gives
# each macro's sub-table and index
SLICE_FLOORPLAN = CORE_UTILIZATION=62 BAND_HEIGHT=15.6 MACRO_HALO='1.0 1.08' \
  MACRO_PIN_LAYER=M4 MACRO_PIN_PITCH=0.048 MACRO_VIA_KEEPOUT=0.1 \
  TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L PIN_LAYER=M3 \
  MACRO_TILE_PATTERN='g_subtable\[(\d+)\].*g_macro\[(\d+)\]'

# Power grid: M5 and M6 strap pitch (um)
SLICE_PDN = PDN_M5_PITCH=2.16 PDN_M6_PITCH=5.4

# Scan and spares: plain synchronizer stages, spare group cells (AO22 stands in
# for the mux, which ASAP7 lacks), chains and the band height of their walk
SLICE_SCAN = SCAN_EXCLUDE='*u_sync*' SPARE_TIE=TIELOx1_ASAP7_75t_L SPARE_CLOCK=core_clk \
  SPARE_FLOP=SDFHx1_ASAP7_75t_L \
  SPARE_CELLS='NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L' \
  SCAN_CHAINS=8 SCAN_BAND=5

# Placement
SLICE_PLACE = PLACE_DENSITY=0.55 PLACE_PAD=0 PORT_BUFFER=BUFx2_ASAP7_75t_L SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_L ROUTING_LAYERS=M2-M6 INSERT_ENABLE_NETS='*insert_enable'

# Clock tree: skew bound (ps), cells, sink clusters (count, um), the layer its
# wires are estimated on and the layers of its trunk, rules on the root nets,
# and the macros' clock buffer with the tree level it hangs from
SLICE_CTS = CTS_CLOCK_NET=core_clk CTS_MAX_SKEW=30 CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
  CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=20 CTS_WIRE_LAYER=M5 CTS_ROUTING_LAYERS=M5-M6 \
  CTS_NDR=root_only CTS_MACRO_BUFFER=BUFx12f_ASAP7_75t_L CTS_MACRO_LEVEL=1

# Repair after the tree: slew and load margin (%), setup and hold margins
# (ps). The macros' own 50 ps of hold comes from their Liberty and its 10%
# derate. The forward registers of each sub-table are repaired against 27 + 80
# ps of setup uncertainty, which keeps the 80 ps that the B1 change needs, and
# the nets that it gates keep their names.
SLICE_REPAIR = SLEW_MARGIN=10 SETUP_MARGIN=5 HOLD_MARGIN=5 \
  FORWARD_REGISTERS='*u_subtable/insert_*' FORWARD_UNCERTAINTY=107 \
  KEPT_NETS='*insert_enable *window_all_current'

# Routing: global route capacity held back on every layer, and the spacers
# that fill the rows after the route
SLICE_ROUTE = GRT_ADJUSTMENT=0.25 \
  FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL'

fdu_slice_ENV = BUILD=$(SLICE) LEVEL=fdu_slice THREADS=$(THREADS) $(KIT_ENV) \
  SDC_FUNC=constraints/fdu_slice_func.sdc SDC_SHIFT=constraints/fdu_slice_shift.sdc \
  $(SLICE_FLOORPLAN) $(SLICE_PDN) $(SLICE_SCAN) $(SLICE_PLACE) $(SLICE_CTS) $(SLICE_REPAIR) $(SLICE_ROUTE)
fdu_slice_SETTINGS = $(SLICE_SDC) $(wildcard flow/fdu_slice/*.tcl)

$(eval $(call synth_stage,fdu_slice,$(SLICE_RTL) $(SLICE_SDC)))
$(eval $(call layout_stage,fdu_slice,2_floorplan,flow/fdu_slice/floorplan.tcl,$(SLICE)/1_synth.v))
$(eval $(call layout_stage,fdu_slice,3_pdn,flow/fdu_slice/pdn.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call layout_stage,fdu_slice,4_scan,flow/common/scan.tcl,$(SLICE)/3_pdn.odb))
$(eval $(call layout_stage,fdu_slice,5_1_gpl,flow/common/global_place.tcl,$(SLICE)/4_scan.odb))
$(eval $(call layout_stage,fdu_slice,5_2_stitch,flow/common/stitch.tcl,$(SLICE)/5_1_gpl.odb))
$(eval $(call layout_stage,fdu_slice,5_3_dpl,flow/common/detail_place.tcl,$(SLICE)/5_2_stitch.odb))

$(eval $(call layout_stage,fdu_slice,6_cts,flow/common/cts.tcl,$(SLICE)/5_3_dpl.odb))
$(eval $(call layout_stage,fdu_slice,7_grt,flow/common/global_route.tcl,$(SLICE)/6_cts.odb))
$(eval $(call layout_stage,fdu_slice,8_drt,flow/common/detail_route.tcl,$(SLICE)/7_grt.odb))
$(eval $(call layout_stage,fdu_slice,9_final,flow/common/final.tcl,$(SLICE)/8_drt.odb))

$(SLICE)/9_final.def: $(SLICE)/9_final.odb
	@test -f $@

# GDS
# The macro has no layout of its own in the kit, so its cell stays empty.
SLICE_GDS_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fakeregfile_.*' \
  CELL_GDS='$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds'

$(SLICE)/9_final.gds: $(SLICE)/9_final.def flow/common/stream_gds.py
	@echo "fdu_slice: GDS"
	@env $(SLICE_GDS_ENV) $(KLAYOUT_PYTHON) flow/common/stream_gds.py $< $@ > $(SLICE)/logs/gds.log 2>&1 || \
	  { tail -5 $(SLICE)/logs/gds.log; exit 1; }

$(SLICE)/reports/routed.png: $(SLICE)/9_final.def
	@echo "fdu_slice: routed picture"
	@env $(fdu_slice_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(SLICE)/logs/routed_image.log 2>&1

$(SLICE)/placed.def: $(SLICE)/5_3_dpl.odb
	@test -f $@

$(SLICE)/reports/placed.png: $(SLICE)/placed.def
	@echo "fdu_slice: picture"
	@env $(fdu_slice_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(SLICE)/logs/image.log 2>&1

slice_synth: $(SLICE)/1_synth.v
slice_place: $(SLICE)/placed.def $(SLICE)/reports/placed.png
place: slice_place
slice_cts: $(SLICE)/6_cts.odb
slice_grt: $(SLICE)/7_grt.odb
slice_drt: $(SLICE)/8_drt.odb
slice_final: $(SLICE)/9_final.def $(SLICE)/9_final.gds $(SLICE)/reports/routed.png

# Views for the top
# Each view is written from the routed database in a session of its own with
# one corner loaded, from the functional SDC without its driving cells, which
# would count the spine's driver into every arc of the model.
SLICE_VIEW_ENV = ABSTRACT_HOOK=$(ROOT)/tools/abstract.tcl LIBS_TT='$(LIBS_TT) $(MACRO_LIB)' VIEW_STAGE=9_final VIEW_SPEF=$(SLICE)/9_final.spef VIEW_SDC=$(SLICE)/views.sdc

$(SLICE)/views.sdc: constraints/fdu_slice_func.sdc
	grep -v set_driving_cell $< > $@

$(SLICE)/fdu_slice.lef: $(SLICE)/9_final.odb flow/common/views.tcl tools/abstract.tcl
	@echo "fdu_slice: abstract"
	@env $(fdu_slice_ENV) $(SLICE_VIEW_ENV) VIEW=lef $(PNR) flow/common/views.tcl > $(SLICE)/logs/view_lef.log 2>&1

$(SLICE)/fdu_slice_%.lib: $(SLICE)/9_final.odb $(SLICE)/views.sdc flow/common/views.tcl
	@echo "fdu_slice: timing model $*"
	@env $(fdu_slice_ENV) $(SLICE_VIEW_ENV) VIEW=$* $(PNR) flow/common/views.tcl > $(SLICE)/logs/view_$*.log 2>&1

slice_views: $(SLICE)/fdu_slice.lef $(SLICE)/fdu_slice_ss.lib $(SLICE)/fdu_slice_tt.lib $(SLICE)/fdu_slice_ff.lib

# Early sign-off on the placed slice
slice_early: $(SLICE)/placed.def
	$(SIGNOFF) run -j $(THREADS) signoff/fdu_slice.toml --early $(SLICE)/placed.def --out $(BUILD_ROOT)/signoff_early_slice
early: slice_early

# Any script in the slice's environment, for looking into a stage
slice_run:
	env $(fdu_slice_ENV) $(PNR) $(SCRIPT)
