# Checks of our own for the targets that sign-off does not measure, and the
# whole sign-off run

STA ?= sta
CHECKS := $(BUILD_ROOT)/checks

.PHONY: flat_inputs flat_timing clock_check vt_check ir_split signoff

# Netlists and parasitics of both levels
# A stage of the top before its final one is timed with the router's
# estimate of its wires (make flat_inputs TOP_FLAT_STAGE=7_grt first).
TOP_FLAT_STAGE ?= 9_final
TOP_FLAT_NETLIST ?= $(TOP)/$(TOP_FLAT_STAGE).v
TOP_FLAT_SPEF ?= $(TOP)/$(TOP_FLAT_STAGE)$(if $(filter 9_final,$(TOP_FLAT_STAGE)),,_estimate).spef
SLICE_FLAT_NETLIST ?= $(SLICE)/9_final.v
SLICE_FLAT_SPEF ?= $(SLICE)/9_final.spef
FLAT_INPUTS = $(TOP_FLAT_NETLIST) $(TOP_FLAT_SPEF) $(SLICE_FLAT_NETLIST) $(SLICE_FLAT_SPEF)

$(TOP)/%_estimate.spef: $(TOP)/%.odb scripts/estimate_parasitics.tcl
	@echo "fdu: estimated parasitics of $*"
	@env $(fdu_ENV) ESTIMATE_STAGE=$* $(PNR) scripts/estimate_parasitics.tcl > $(TOP)/logs/estimate_$*.log 2>&1 || \
	  { tail -5 $(TOP)/logs/estimate_$*.log; exit 1; }

flat_inputs: $(FLAT_INPUTS)

# Flat timing, one session for each mode and corner
# The sessions don't build their inputs, so that a check never starts the
# flow. A missing file fails the session.
FLAT_DIR ?= $(CHECKS)/flat_$(TOP_FLAT_STAGE)
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_FIGURES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt)
FLAT_EXTRA_SDC ?=
flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

$(FLAT_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(FLAT_INPUTS) $(TOP_SDC) $(FLAT_EXTRA_SDC) $(MACRO_LIB) --text "$(FLAT_INPUTS) $(FLAT_EXTRA_SDC)"

$(FLAT_DIR)/%.txt: $(FLAT_DIR)/inputs.stamp scripts/flat_timing.tcl
	@echo "flat timing: $(call flat_mode,$*) mode at $(call flat_corner,$*)"
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "FAIL flat_timing $*: $$file is missing"; exit 1; }; \
	done
	@start=$$(date +%s); \
	  env FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS='$(LIBS_$(call flat_corner,$*)) $(MACRO_LIB)' FLAT_DERATED_MACRO=fakeregfile_128x64 \
	  FLAT_SDC=constraints/fdu_$(call flat_mode,$*).sdc FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' \
	  FLAT_SCAN_ENABLE=$(if $(filter shift,$(call flat_mode,$*)),scan_en) FLAT_SCAN_FLOPS='SDF*' \
	  TOP_NETLIST=$(TOP_FLAT_NETLIST) TOP_SPEF=$(TOP_FLAT_SPEF) SLICE_MASTER=fdu_slice \
	  SLICE_NETLIST=$(SLICE_FLAT_NETLIST) SLICE_SPEF=$(SLICE_FLAT_SPEF) \
	  FLAT_FIGURES=$@.part FLAT_PATHS=$(FLAT_DIR)/$*_paths.txt \
	  $(STA) -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  echo "flat timing: $* took $$(( $$(date +%s) - start )) s"; \
	  grep -q '^complete 1' $@.part || \
	  { echo "FAIL flat_timing $*: the session stopped, see $(FLAT_DIR)/$*.log"; grep -E '^Error' $(FLAT_DIR)/$*.log | tail -3; exit 1; }
	@mv $@.part $@

flat_timing: $(FLAT_FIGURES)
	@$(PYTHON) scripts/flat_check.py timing $^ --slices 8

# Insertion delay and skew of core_clk across both levels, from the same
# sessions
CLOCK_INSERTION_LIMIT_PS = 650
CLOCK_SKEW_LIMIT_PS = 120

clock_check: $(FLAT_FIGURES)
	@$(PYTHON) scripts/flat_check.py clock $^ --slices 8 \
	  --insertion $(CLOCK_INSERTION_LIMIT_PS) --skew $(CLOCK_SKEW_LIMIT_PS)

# SLVT share of the cells at each level and over the whole design
SLVT_LIMIT_PCT = 32
PHYSICAL_CELLS = FILLER* TAPCELL* DECAP*

vt_check:
	@$(PYTHON) scripts/vt_check.py --slice $(SLICE_FLAT_NETLIST) --top $(TOP_FLAT_NETLIST) \
	  --slice-master fdu_slice --macro fakeregfile_128x64 $(foreach cell,$(PHYSICAL_CELLS),--physical '$(cell)') \
	  --limit $(SLVT_LIMIT_PCT)

# Static IR drop of both levels, whose drops add up on every rail
SIGNOFF_SLICE_OUT = $(BUILD_ROOT)/signoff_fdu_slice
SIGNOFF_TOP_OUT = $(BUILD_ROOT)/signoff_fdu
IR_TOTAL_LIMIT_PCT = 3

ir_split:
	@$(PYTHON) scripts/ir_split.py --total $(IR_TOTAL_LIMIT_PCT) \
	  --level fdu_slice $(SIGNOFF_SLICE_OUT)/report.json signoff/fdu_slice.limits.toml \
	  --level fdu $(SIGNOFF_TOP_OUT)/report.json signoff/fdu.limits.toml

# Sign-off of every level and our own checks
# Every step runs even when an earlier one fails, so that one run shows all
# the work that is left. The simulations take the final netlists.
SIGNOFF_STEPS ?= slice_flow top_flow slice_signoff top_signoff scan_shift four_state \
  flat_timing clock_check vt_check ir_split
SIGNOFF_SUMMARY = $(CHECKS)/signoff_summary.txt
FINAL_NETLISTS = SLICE_SCAN_STAGE=9_final TOP_SCAN_STAGE=9_final \
  SLICE_FOUR_STATE_NETLIST=$(SLICE)/9_final.v TOP_FOUR_STATE_NETLIST=$(TOP)/9_final.v

.PHONY: $(addprefix signoff_,$(SIGNOFF_STEPS))
signoff_slice_flow: slice_final slice_views
signoff_top_flow: top_final
signoff_scan_shift signoff_four_state:
	$(MAKE) --no-print-directory $(patsubst signoff_%,%,$@) $(FINAL_NETLISTS)
signoff_flat_timing: flat_timing
signoff_clock_check: clock_check
signoff_vt_check: vt_check
signoff_ir_split: ir_split

# $(call signoff_level,CONFIGURATION,OUT,JOBS)
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves
# the main figures. The top runs two jobs at a time, because four took more
# than the machine's 47 GB.
SIGNOFF_OPTIONS ?=
TOP_SIGNOFF_JOBS ?= 2
define signoff_level
@mkdir -p $(CHECKS)
@echo "sign-off of $(1) in $(2)"
@$(SIGNOFF) run -j $(3) $(SIGNOFF_OPTIONS) $(1) --out $(2) > $(CHECKS)/$(notdir $(2)).log 2>&1; status=$$?; \
  grep -E '^(FAIL|ERROR|SIGNOFF)' $(CHECKS)/$(notdir $(2)).log; exit $$status
endef
signoff_slice_signoff:
	$(call signoff_level,signoff/fdu_slice.toml,$(SIGNOFF_SLICE_OUT),$(THREADS))
signoff_top_signoff:
	$(call signoff_level,signoff/fdu.toml,$(SIGNOFF_TOP_OUT),$(TOP_SIGNOFF_JOBS))

signoff:
	@mkdir -p $(CHECKS)
	@rm -f $(SIGNOFF_SUMMARY) $(CHECKS)/$(notdir $(SIGNOFF_SLICE_OUT)).log $(CHECKS)/$(notdir $(SIGNOFF_TOP_OUT)).log
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff_$$step; then result=PASS; else result=FAIL; fi; \
	  pending=$$(grep -qs "^$$step\b" signoff/pending && echo ", listed in signoff/pending"); \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s$$pending)" >> $(SIGNOFF_SUMMARY); \
	done
	@echo "make signoff:"; cat $(SIGNOFF_SUMMARY)
	@grep -hs '^SIGNOFF' $(CHECKS)/$(notdir $(SIGNOFF_SLICE_OUT)).log $(CHECKS)/$(notdir $(SIGNOFF_TOP_OUT)).log; true
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)
