# Scan shift through every chain, the four-state reset run and the core reset run, in the simulator

SIM_DIR := $(BUILD_ROOT)/scan_sim
SIM_OPTIONS = --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
SIM_NETLIST_OPTIONS = $(SIM_OPTIONS) -nospecify
SIM_SEED ?= 1

.PHONY: slice_scan_shift top_scan_shift four_state_rtl slice_four_state top_four_state core_reset_rtl b1_core_reset_rtl

# Cell models
# The kit's own Verilog models are RVT only, so the LVT and SLVT cells are
# written from Liberty. Clock gates and physical cells have no function there
# and come from the bench folder.
SIM_CELLS := $(SIM_DIR)/cells.v
SIM_MODELS = $(SIM_CELLS) tb/cells/asap7_extra_cells.sv tb/macro/fakeregfile_128x64.sv

$(SIM_CELLS): scripts/cell_models.py scripts/liberty.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --liberty $(LIBS_SS) -o $@ > $(SIM_DIR)/cells.log

# $(call sim_check,LOG,PASS_PATTERN): the simulator's exit status and the
# bench's closing line must both say pass.
define sim_check
status=$$?; grep -E '^(chain [0-9]+:|cycle [0-9]+:|scan shift|four-state|core reset|ERROR)' $(1) | tail -40; \
  test $$status -eq 0 && grep -q '$(2)' $(1)
endef

# Scan shift
# Each level's chains are traced from its own netlist; the top's trace takes
# the slice's chains as they are traced from the slice netlist that it runs with.
SLICE_SCAN_STAGE ?= 9_final
TOP_SCAN_STAGE ?= 5_3_dpl
SLICE_SCAN_NETLIST ?= $(SLICE)/$(SLICE_SCAN_STAGE).v
TOP_SCAN_NETLIST ?= $(TOP)/$(TOP_SCAN_STAGE).v
SLICE_SCAN_DIR = $(SIM_DIR)/fdu_slice_$(basename $(notdir $(SLICE_SCAN_NETLIST)))
TOP_SCAN_DIR = $(SIM_DIR)/fdu_$(basename $(notdir $(TOP_SCAN_NETLIST)))
SCAN_TRACE = $(PYTHON) scripts/scan_trace.py --liberty $(LIBS_SS)

$(SLICE_SCAN_DIR)/chains.json: $(SLICE_SCAN_NETLIST) scripts/scan_trace.py scripts/liberty.py
	@mkdir -p $(@D)
	@echo "fdu_slice: chains of $<"
	@$(SCAN_TRACE) --netlist $< --top fdu_slice --out $(@D) > $(@D)/trace.log; \
	  status=$$?; cat $(@D)/trace.log; test $$status -eq 0

$(SLICE_SCAN_DIR)/scan_shift.pass: $(SLICE_SCAN_DIR)/chains.json tests/scan_shift_tb.sv $(SIM_MODELS)
	@echo "fdu_slice: scan shift"
	@rm -f $@
	@start=$$(date +%s); \
	  $(SIM) $(SIM_NETLIST_OPTIONS) $(SIM_MODELS) $(SLICE_SCAN_NETLIST) tests/scan_shift_tb.sv \
	  --top scan_shift_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +chains=$(@D)/chains.txt > $(@D)/scan_shift.log 2>&1; \
	  $(call sim_check,$(@D)/scan_shift.log,^scan shift PASS); status=$$?; \
	  echo "fdu_slice: scan shift took $$(( $$(date +%s) - start )) s"; test $$status -eq 0
	@grep -h '^scan shift PASS' $(@D)/scan_shift.log > $@

slice_scan_shift: $(SLICE_SCAN_DIR)/scan_shift.pass

ifneq ($(TOP),)
$(TOP_SCAN_DIR)/chains.json: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_DIR)/chains.json scripts/scan_trace.py scripts/liberty.py
	@mkdir -p $(@D)
	@echo "fdu: chains of $<, with the slice chains of $(SLICE_SCAN_NETLIST)"
	@$(SCAN_TRACE) --netlist $< --top fdu --block fdu_slice=$(SLICE_SCAN_DIR)/chains.json --out $(@D) > $(@D)/trace.log; \
	  status=$$?; cat $(@D)/trace.log; test $$status -eq 0

$(TOP_SCAN_DIR)/scan_shift.pass: $(TOP_SCAN_DIR)/chains.json $(SLICE_SCAN_NETLIST) tests/scan_shift_tb.sv $(SIM_MODELS)
	@echo "fdu: scan shift"
	@rm -f $@
	@start=$$(date +%s); \
	  $(SIM) $(SIM_NETLIST_OPTIONS) -DSCAN_TOP $(SIM_MODELS) $(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) tests/scan_shift_tb.sv \
	  --top scan_shift_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) +chains=$(@D)/chains.txt > $(@D)/scan_shift.log 2>&1; \
	  $(call sim_check,$(@D)/scan_shift.log,^scan shift PASS); status=$$?; \
	  echo "fdu: scan shift took $$(( $$(date +%s) - start )) s"; test $$status -eq 0
	@grep -h '^scan shift PASS' $(@D)/scan_shift.log > $@

top_scan_shift: $(TOP_SCAN_DIR)/scan_shift.pass
endif

# Four-state reset run
# The bench runs on the RTL, on the RTL top with the slice netlist, and on
# the top netlist with the slice netlist. The slice netlist defines the
# modules of these RTL files, which are left out beside it.
SLICE_FOUR_STATE_NETLIST ?= $(SLICE)/1_synth.v
TOP_FOUR_STATE_NETLIST ?= $(TOP)/1_synth.v
SLICE_NETLIST_RTL = rtl/fdu_slice.sv rtl/fdu_subtable.sv rtl/fdu_slice_input.sv rtl/fdu_slice_return.sv
FOUR_STATE_BENCH = tests/four_state_tb.sv

# $(call four_state_run,NAME,OPTIONS AND FILES)
define four_state_run
@echo "four-state run: $(1)"
@mkdir -p $(@D)
@rm -f $@
@start=$$(date +%s); \
  $(SIM) $(2) $(FOUR_STATE_BENCH) --top four_state_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) > $(@D)/four_state.log 2>&1; \
  $(call sim_check,$(@D)/four_state.log,^four-state PASS); status=$$?; \
  echo "$(1): four-state run took $$(( $$(date +%s) - start )) s"; test $$status -eq 0
@grep -h '^four-state PASS' $(@D)/four_state.log > $@
endef

$(SIM_DIR)/four_state_rtl/four_state.pass: $(TOP_RTL) $(FOUR_STATE_BENCH) tb/cells/asap7_extra_cells.sv tb/macro/fakeregfile_128x64.sv
	$(call four_state_run,rtl,$(SIM_OPTIONS) $(TOP_RTL) tb/cells/asap7_extra_cells.sv tb/macro/fakeregfile_128x64.sv)

SLICE_FOUR_STATE_PASS = $(SIM_DIR)/four_state_fdu_slice_$(basename $(notdir $(SLICE_FOUR_STATE_NETLIST)))/four_state.pass
$(SLICE_FOUR_STATE_PASS): $(SLICE_FOUR_STATE_NETLIST) $(TOP_RTL) $(FOUR_STATE_BENCH) $(SIM_MODELS)
	$(call four_state_run,slice netlist,$(SIM_NETLIST_OPTIONS) $(filter-out $(SLICE_NETLIST_RTL),$(TOP_RTL)) \
	  $(SIM_MODELS) $(SLICE_FOUR_STATE_NETLIST))

four_state_rtl: $(SIM_DIR)/four_state_rtl/four_state.pass
slice_four_state: $(SLICE_FOUR_STATE_PASS)

ifneq ($(TOP),)
TOP_FOUR_STATE_PASS = $(SIM_DIR)/four_state_fdu_$(basename $(notdir $(TOP_FOUR_STATE_NETLIST)))/four_state.pass
$(TOP_FOUR_STATE_PASS): $(TOP_FOUR_STATE_NETLIST) $(SLICE_FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) $(SIM_MODELS)
	$(call four_state_run,top netlist,$(SIM_NETLIST_OPTIONS) -DNETLIST rtl/fdu_pkg.sv $(SIM_MODELS) \
	  $(SLICE_FOUR_STATE_NETLIST) $(TOP_FOUR_STATE_NETLIST))

top_four_state: $(TOP_FOUR_STATE_PASS)
endif

# Core reset alone around register accesses
# The bench looks at the register file's own reset input, so it runs on the
# RTL of each revision only.
CORE_RESET_BENCH = tests/core_reset_tb.sv
CORE_RESET_MODELS = tb/cells/asap7_extra_cells.sv tb/macro/fakeregfile_128x64.sv

# $(call core_reset_run,NAME,RTL)
define core_reset_run
@echo "core reset run: $(1)"
@mkdir -p $(@D)
@rm -f $@
@start=$$(date +%s); \
  $(SIM) $(SIM_OPTIONS) $(2) $(CORE_RESET_MODELS) $(CORE_RESET_BENCH) --top core_reset_tb --seed $(SIM_SEED) > $(@D)/core_reset.log 2>&1; \
  $(call sim_check,$(@D)/core_reset.log,^core reset PASS); status=$$?; \
  echo "$(1): core reset run took $$(( $$(date +%s) - start )) s"; test $$status -eq 0
@grep -h '^core reset PASS' $(@D)/core_reset.log > $@
endef

$(SIM_DIR)/core_reset_rtl/core_reset.pass: $(TOP_RTL) $(CORE_RESET_BENCH) $(CORE_RESET_MODELS)
	$(call core_reset_run,rtl,$(TOP_RTL))

$(SIM_DIR)/b1_core_reset_rtl/core_reset.pass: $(B1_TOP_RTL) $(CORE_RESET_BENCH) $(CORE_RESET_MODELS)
	$(call core_reset_run,b1 rtl,$(B1_TOP_RTL))

core_reset_rtl: $(SIM_DIR)/core_reset_rtl/core_reset.pass
b1_core_reset_rtl: $(SIM_DIR)/b1_core_reset_rtl/core_reset.pass
