# Checks of our own for the targets that sign-off does not measure, and the
# whole sign-off run

STA ?= sta
CHECKS := $(BUILD_ROOT)/checks

.PHONY: flat_inputs flat_timing clock_check clock_arrival_check vt_check ir_split eco_taps signoff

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

# Clock arrival at every register clock pin, each level in each mode
# The top takes the slice as a partition with the slow view that sits beside
# the slice netlist, and its core_clk pins count as register clock pins.
ARRIVAL_DIR ?= $(FLAT_DIR)/clock_arrival
ARRIVAL_LEVELS ?= fdu_slice fdu
ARRIVAL_MODES ?= func shift
arrival_netlist.fdu_slice = $(SLICE_FLAT_NETLIST)
arrival_netlist.fdu = $(TOP_FLAT_NETLIST)
arrival_libs.fdu_slice = $(LIBS_SS) $(MACRO_LIB)
arrival_libs.fdu = $(LIBS_SS) $(MACRO_LIB) $(dir $(SLICE_FLAT_NETLIST))fdu_slice_ss.lib
arrival_partitions.fdu = fdu_slice core_clk

# $(call arrival_session,LEVEL,MODE)
define arrival_session
log=$(ARRIVAL_DIR)/$(1)_$(2).log; \
  env ARRIVAL_LEVEL=$(1) ARRIVAL_MODE=$(2) ARRIVAL_NETLIST=$(arrival_netlist.$(1)) \
  ARRIVAL_LIBS='$(arrival_libs.$(1))' ARRIVAL_SDC=constraints/$(1)_$(2).sdc \
  ARRIVAL_PARTITION_CLOCKS='$(arrival_partitions.$(1))' \
  ARRIVAL_PHYSICAL='$(PHYSICAL_CELLS)' \
  $(STA) -no_splash -threads $(THREADS) -exit scripts/clock_arrival.tcl > $$log 2>&1; \
  session=$$?; grep -E '^(PASS|FAIL) clock_arrival_check' $$log; \
  if [ $$session -ne 0 ] || ! grep -q '^PASS clock_arrival_check' $$log; then \
    grep -q '^FAIL clock_arrival_check' $$log || \
      echo "FAIL clock_arrival_check $(1) $(2): the session stopped, see $$log"; \
    status=1; \
  fi;
endef

clock_arrival_check:
	@mkdir -p $(ARRIVAL_DIR)
	@status=0; \
	  $(foreach level,$(ARRIVAL_LEVELS),$(foreach mode,$(ARRIVAL_MODES),$(call arrival_session,$(level),$(mode)))) \
	  exit $$status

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

# Nets and registers that the B1 changes tap, by name in the routed netlists
ECO_TAP_NETS = '*u_subtable/window_all_current=4' '*u_subtable/insert_enable=4'
ECO_TAP_REGISTERS = 'u_allocator/evt_credit_hold=1' 'u_control/credit_hold_event=1'

eco_taps:
	@mkdir -p $(CHECKS)
	@status=0; \
	  $(PYTHON) scripts/eco_taps.py $(SLICE)/9_final.v $(addprefix --net ,$(ECO_TAP_NETS)) > $(CHECKS)/eco_taps_slice.txt || status=1; \
	  $(PYTHON) scripts/eco_taps.py $(TOP)/9_final.v $(addprefix --register ,$(ECO_TAP_REGISTERS)) > $(CHECKS)/eco_taps_top.txt || status=1; \
	  grep -h -E '^(PASS|FAIL)' $(CHECKS)/eco_taps_slice.txt $(CHECKS)/eco_taps_top.txt; exit $$status

# Sign-off of every level of both revisions, and our own checks
# Each step runs once its inputs are built, whether or not an earlier check
# passed, so one run shows all the work that is left. Steps that only read
# built files run beside the long sign-off runs. A top's run reads its slice
# run's power, so it starts after it. The two slice runs go side by side
# first, then the two top runs one after the other: each top run holds about
# 28 GB in its main process, and two would not fit the machine. With
# TOP_SIDE_BY_SIDE=1 the B1 top run starts without waiting for A0's; that
# needs a swap file of about 56 GB on this machine, and measured there it
# was slower than one run after the other (runs/signoff_timetable). The own
# checks of each revision run one after another, to keep memory free for the
# top runs. The simulations take the final netlists.
SIGNOFF_SUMMARY = $(CHECKS)/signoff_summary.txt
SIGNOFF_MEMORY = $(CHECKS)/signoff_memory.txt
SIGNOFF_DONE = $(CHECKS)/done
FINAL_NETLISTS = SLICE_SCAN_STAGE=9_final TOP_SCAN_STAGE=9_final \
  SLICE_FOUR_STATE_NETLIST=$(SLICE)/9_final.v TOP_FOUR_STATE_NETLIST=$(TOP)/9_final.v

# B1 runs the same own checks on its own netlists, parasitics and sign-off
# folders. Its simulations get a folder of their own, since the folders
# below it are named after the netlist files, which B1 shares with A0.
SIGNOFF_SLICE_B1_OUT = $(BUILD_ROOT)/signoff_fdu_slice_b1
SIGNOFF_TOP_B1_OUT = $(BUILD_ROOT)/signoff_fdu_b1
B1_FLAT = TOP_FLAT_NETLIST=$(B1_TOP)/9_final.v TOP_FLAT_SPEF=$(B1_TOP)/9_final.spef \
  SLICE_FLAT_NETLIST=$(B1_SLICE)/9_final.v SLICE_FLAT_SPEF=$(B1_SLICE)/9_final.spef \
  FLAT_DIR=$(CHECKS)/b1_flat_9_final
B1_NETLISTS = SIM_DIR=$(BUILD_ROOT)/scan_sim_b1 \
  SLICE_SCAN_NETLIST=$(B1_SLICE)/9_final.v TOP_SCAN_NETLIST=$(B1_TOP)/9_final.v \
  SLICE_FOUR_STATE_NETLIST=$(B1_SLICE)/9_final.v TOP_FOUR_STATE_NETLIST=$(B1_TOP)/9_final.v \
  TOP_RTL='$(B1_TOP_RTL)' SLICE_NETLIST_RTL='$(filter $(B1)/rtl/fdu_slice%.sv $(B1)/rtl/fdu_subtable.sv,$(B1_TOP_RTL))'

# Steps and the steps that each waits for
A0_STEPS = slice_flow top_flow slice_signoff top_signoff \
  slice_scan_shift slice_four_state four_state_rtl core_reset_rtl \
  floorplan_check vt_check eco_taps flat_timing clock_check clock_arrival_check top_scan_shift top_four_state ir_split
B1_STEPS = b1_slice_flow b1_top_flow b1_slice_signoff b1_top_signoff b1_record b1_equiv b1_xor \
  b1_slice_scan_shift b1_slice_four_state b1_four_state_rtl b1_core_reset_rtl \
  b1_vt_check b1_flat_timing b1_clock_check b1_clock_arrival_check b1_top_scan_shift b1_top_four_state b1_ir_split
SIGNOFF_STEPS = $(A0_STEPS) $(B1_STEPS)
after_top_flow = slice_flow
after_slice_signoff = slice_flow
after_top_signoff = top_flow slice_signoff b1_slice_signoff
after_slice_scan_shift = slice_flow
after_slice_four_state = slice_scan_shift
after_four_state_rtl = slice_four_state
after_floorplan_check = top_flow
after_core_reset_rtl = four_state_rtl
after_vt_check = floorplan_check
after_eco_taps = vt_check
after_flat_timing = eco_taps
after_clock_check = flat_timing
after_clock_arrival_check = clock_check
after_top_scan_shift = clock_arrival_check
after_top_four_state = top_scan_shift
after_ir_split = slice_signoff top_signoff
after_b1_slice_flow = slice_flow
after_b1_top_flow = top_flow b1_slice_flow
after_b1_slice_signoff = b1_slice_flow
TOP_SIDE_BY_SIDE ?= 0
after_b1_top_signoff = b1_top_flow b1_slice_signoff $(if $(filter 1,$(TOP_SIDE_BY_SIDE)),,top_signoff)
after_b1_record = b1_top_flow top_four_state
after_b1_equiv = b1_record
after_b1_xor = b1_equiv
after_b1_slice_scan_shift = b1_xor
after_b1_slice_four_state = b1_slice_scan_shift
after_b1_four_state_rtl = b1_slice_four_state
after_b1_core_reset_rtl = b1_four_state_rtl
after_b1_vt_check = b1_core_reset_rtl
after_b1_flat_timing = b1_vt_check
after_b1_clock_check = b1_flat_timing
after_b1_clock_arrival_check = b1_clock_check
after_b1_top_scan_shift = b1_clock_arrival_check
after_b1_top_four_state = b1_top_scan_shift
after_b1_ir_split = b1_slice_signoff b1_top_signoff

.PHONY: $(addprefix signoff_,$(SIGNOFF_STEPS))
signoff_slice_flow: slice_final slice_views
signoff_top_flow: top_final
signoff_slice_scan_shift signoff_top_scan_shift signoff_slice_four_state signoff_top_four_state signoff_four_state_rtl:
	$(MAKE) --no-print-directory $(patsubst signoff_%,%,$@) $(FINAL_NETLISTS)
signoff_floorplan_check: floorplan_check
signoff_flat_timing: flat_timing
signoff_clock_check: clock_check
signoff_clock_arrival_check: clock_arrival_check
signoff_core_reset_rtl: core_reset_rtl
signoff_b1_core_reset_rtl: b1_core_reset_rtl
signoff_vt_check: vt_check
signoff_ir_split: ir_split
signoff_eco_taps: eco_taps
signoff_b1_slice_flow: b1_slice_synth b1_slice_eco b1_slice_views
signoff_b1_top_flow: b1_top_synth b1_top_eco
signoff_b1_record: b1_slice_record b1_top_record
signoff_b1_equiv: b1_equiv
signoff_b1_xor: b1_xor
signoff_b1_slice_scan_shift signoff_b1_top_scan_shift signoff_b1_slice_four_state signoff_b1_top_four_state signoff_b1_four_state_rtl:
	$(MAKE) --no-print-directory $(patsubst signoff_b1_%,%,$@) $(B1_NETLISTS)
signoff_b1_vt_check signoff_b1_flat_timing signoff_b1_clock_check signoff_b1_clock_arrival_check:
	$(MAKE) --no-print-directory $(patsubst signoff_b1_%,%,$@) $(B1_FLAT)
signoff_b1_ir_split:
	$(MAKE) --no-print-directory ir_split SIGNOFF_SLICE_OUT=$(SIGNOFF_SLICE_B1_OUT) SIGNOFF_TOP_OUT=$(SIGNOFF_TOP_B1_OUT)

# $(call signoff_level,CONFIGURATION,OUT,CORES)
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves
# the main figures. TOP_SIGNOFF_JOBS sets the cores of each top run, whose
# memory is the limit (runs/signoff_timetable).
SIGNOFF_OPTIONS ?=
SLICE_SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 2
define signoff_level
@mkdir -p $(CHECKS)
@echo "sign-off of $(1) in $(2)"
@$(SIGNOFF) run -j $(3) $(SIGNOFF_OPTIONS) $(1) --out $(2) > $(CHECKS)/$(notdir $(2)).log 2>&1; status=$$?; \
  grep -E '^(FAIL|ERROR|SIGNOFF)' $(CHECKS)/$(notdir $(2)).log; exit $$status
endef
signoff_slice_signoff:
	$(call signoff_level,signoff/fdu_slice.toml,$(SIGNOFF_SLICE_OUT),$(SLICE_SIGNOFF_JOBS))
signoff_top_signoff:
	$(call signoff_level,signoff/fdu.toml,$(SIGNOFF_TOP_OUT),$(TOP_SIGNOFF_JOBS))
signoff_b1_slice_signoff:
	$(call signoff_level,signoff/fdu_slice_b1.toml,$(SIGNOFF_SLICE_B1_OUT),$(SLICE_SIGNOFF_JOBS))
signoff_b1_top_signoff:
	$(call signoff_level,signoff/fdu_b1.toml,$(SIGNOFF_TOP_B1_OUT),$(TOP_SIGNOFF_JOBS))

# A step's mark is written when it ends, passed or not, with its times.
$(SIGNOFF_DONE)/%: | $(SIGNOFF_DONE)
	@start=$$(date +%s); echo "$* started"; \
	  if $(MAKE) --no-print-directory -j1 signoff_$* > $(CHECKS)/step_$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  end=$$(date +%s); \
	  echo "$$result $* $$start $$end" > $@; \
	  echo "$$result $* ($$(( end - start )) s)"; \
	  test $$result = PASS || tail -15 $(CHECKS)/step_$*.log
$(foreach step,$(SIGNOFF_STEPS),$(eval $(SIGNOFF_DONE)/$(step): $(addprefix $(SIGNOFF_DONE)/,$(after_$(step)))))

$(SIGNOFF_DONE):
	@mkdir -p $@

SIGNOFF_PARALLEL ?= 4
SIGNOFF_LOGS = $(foreach out,$(SIGNOFF_SLICE_OUT) $(SIGNOFF_TOP_OUT) $(SIGNOFF_SLICE_B1_OUT) $(SIGNOFF_TOP_B1_OUT),$(CHECKS)/$(notdir $(out)).log)
signoff:
	@rm -rf $(SIGNOFF_DONE) $(SIGNOFF_SUMMARY) $(SIGNOFF_MEMORY) $(CHECKS)/step_*.log $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_DONE)
	@$(PYTHON) scripts/memory_log.py --out $(SIGNOFF_MEMORY) --until $(SIGNOFF_DONE)/finished \
	  --folder slice_signoff=$(SIGNOFF_SLICE_OUT) --folder top_signoff=$(SIGNOFF_TOP_OUT) \
	  --folder b1_slice_signoff=$(SIGNOFF_SLICE_B1_OUT) --folder b1_top_signoff=$(SIGNOFF_TOP_B1_OUT) & \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix $(SIGNOFF_DONE)/,$(SIGNOFF_STEPS)); \
	  touch $(SIGNOFF_DONE)/finished; wait; \
	  cat $(addprefix $(SIGNOFF_DONE)/,$(SIGNOFF_STEPS)) > $(SIGNOFF_SUMMARY); \
	  echo "make signoff took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/signoff_timetable.py $(SIGNOFF_SUMMARY) $(SIGNOFF_MEMORY) --pending signoff/pending \
	  > $(CHECKS)/signoff_timetable.txt
	@cat $(CHECKS)/signoff_timetable.txt
	@grep -hs '^SIGNOFF' $(SIGNOFF_LOGS); true
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)
