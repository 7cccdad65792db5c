# Slice partition fdu_slice: synthesis through detailed placement, and its views

SLICE := $(BUILD_ROOT)/fdu_slice
SLICE_DESIGN ?= designs/fdu_slice.json
SLICE_RTL := $(shell $(PYTHON) scripts/design_files.py $(SLICE_DESIGN))
SLICE_SDC := constraints/fdu_slice_func.sdc constraints/fdu_slice_shift.sdc

.PHONY: slice_synth slice_place slice_views slice_early slice_run

# Synthesis
fdu_slice_SYNTH_ENV = BUILD=$(SLICE) THREADS=$(THREADS) SYNTH_TOP=fdu_slice \
  SYNTH_FILES='$(SLICE_RTL)' SYNTH_RESETS=rst_n SYNTH_KEEP='fdu_slice_input fdu_subtable fdu_slice_return' \
  SYNTH_LIBS='$(LIBS_SS) $(MACRO_LIB)' SYNTH_SDC=constraints/fdu_slice_func.sdc \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L'

# Floorplan: utilization at the start, band under the tiles, macro halo (x y),
# pin layer, and the name pattern that gives each macro's sub-table and index
SLICE_FLOORPLAN = CORE_UTILIZATION=62 BAND_HEIGHT=15.6 MACRO_HALO='1.0 1.08' \
  TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_L PIN_LAYER=M3 \
  MACRO_TILE_PATTERN='g_subtable\[(\d+)\].*g_macro\[(\d+)\]'

# Power grid: M5 and M6 strap pitch
SLICE_PDN = PDN_PITCH=5.4

# Scan and spares: plain synchronizer stages, spare group cells (AO22 stands in
# for the mux, which ASAP7 lacks), chains and the band height of their walk
SLICE_SCAN = SCAN_EXCLUDE='*u_sync*' SPARE_TIE=TIELOx1_ASAP7_75t_L SPARE_CLOCK=core_clk \
  SPARE_FLOP=SDFHx1_ASAP7_75t_L \
  SPARE_CELLS='NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L' \
  SCAN_CHAINS=8 SCAN_BAND=5

# Placement
SLICE_PLACE = PLACE_DENSITY=0.55 PLACE_PAD=0 PORT_BUFFER=BUFx2_ASAP7_75t_L SCAN_ENABLE_BUFFER=BUFx4_ASAP7_75t_L ROUTING_LAYERS=M2-M6 INSERT_ENABLE_NETS='*insert_enable'

fdu_slice_ENV = BUILD=$(SLICE) LEVEL=fdu_slice THREADS=$(THREADS) $(KIT_ENV) \
  SDC_FUNC=constraints/fdu_slice_func.sdc SDC_SHIFT=constraints/fdu_slice_shift.sdc \
  $(SLICE_FLOORPLAN) $(SLICE_PDN) $(SLICE_SCAN) $(SLICE_PLACE)
fdu_slice_SETTINGS = $(SLICE_SDC) $(wildcard flow/fdu_slice/*.tcl)

$(eval $(call synth_stage,fdu_slice,$(SLICE_RTL) $(SLICE_SDC)))
$(eval $(call layout_stage,fdu_slice,2_floorplan,flow/fdu_slice/floorplan.tcl,$(SLICE)/1_synth.v))
$(eval $(call layout_stage,fdu_slice,3_pdn,flow/fdu_slice/pdn.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call layout_stage,fdu_slice,4_scan,flow/common/scan.tcl,$(SLICE)/3_pdn.odb))
$(eval $(call layout_stage,fdu_slice,5_1_gpl,flow/common/global_place.tcl,$(SLICE)/4_scan.odb))
$(eval $(call layout_stage,fdu_slice,5_2_stitch,flow/common/stitch.tcl,$(SLICE)/5_1_gpl.odb))
$(eval $(call layout_stage,fdu_slice,5_3_dpl,flow/common/detail_place.tcl,$(SLICE)/5_2_stitch.odb))

$(SLICE)/placed.def: $(SLICE)/5_3_dpl.odb
	@test -f $@

$(SLICE)/reports/placed.png: $(SLICE)/placed.def
	@echo "fdu_slice: picture"
	@env $(fdu_slice_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(SLICE)/logs/image.log 2>&1

slice_synth: $(SLICE)/1_synth.v
slice_place: $(SLICE)/placed.def $(SLICE)/reports/placed.png
place: slice_place

# Views for the top
# Each view is written in a session of its own with one corner loaded, from the
# functional SDC without its driving cells, which would count the spine's
# driver into every arc of the model.
$(SLICE)/views.sdc: constraints/fdu_slice_func.sdc
	grep -v set_driving_cell $< > $@

$(SLICE)/fdu_slice.lef: $(SLICE)/5_3_dpl.odb $(SLICE)/views.sdc flow/common/views.tcl
	@echo "fdu_slice: abstract"
	@env $(fdu_slice_ENV) VIEW=lef VIEW_SDC=$(SLICE)/views.sdc $(PNR) flow/common/views.tcl > $(SLICE)/logs/view_lef.log 2>&1

$(SLICE)/fdu_slice_%.lib: $(SLICE)/5_3_dpl.odb $(SLICE)/views.sdc flow/common/views.tcl
	@echo "fdu_slice: timing model $*"
	@env $(fdu_slice_ENV) VIEW=$* VIEW_SDC=$(SLICE)/views.sdc $(PNR) flow/common/views.tcl > $(SLICE)/logs/view_$*.log 2>&1

slice_views: $(SLICE)/fdu_slice.lef $(SLICE)/fdu_slice_ss.lib $(SLICE)/fdu_slice_ff.lib

# Early sign-off on the placed slice
slice_early: $(SLICE)/placed.def
	$(SIGNOFF) run -j $(THREADS) signoff/fdu_slice.toml --early $(SLICE)/placed.def --out $(BUILD_ROOT)/signoff_early_slice
early: slice_early

# Any script in the slice's environment, for looking into a stage
slice_run:
	env $(fdu_slice_ENV) $(PNR) $(SCRIPT)
