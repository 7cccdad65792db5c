# Hand-off views of both levels and both revisions

HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_FOLDERS := a0/fdu_slice a0/fdu b1/fdu_slice b1/fdu

# The routed results are named by their absolute paths, as in flow/eco.mk, so
# that a hand-off never starts a layout stage or the B1 change. A missing one
# stops make.
handoff_dir_a0_fdu_slice := $(A0_SLICE)
handoff_dir_a0_fdu := $(A0_TOP)
handoff_dir_b1_fdu_slice := $(abspath $(B1_SLICE))
handoff_dir_b1_fdu := $(abspath $(B1_TOP))

# Sessions
# The top's timing models take the slice's typical view too, and B1 takes the
# B1 slice views throughout.
HANDOFF_TOP_ENV = $(fdu_ENV) LIBS_TT='$(LIBS_TT) $(MACRO_LIB) $(SLICE_LIB_TT)' ABSTRACT_HOOK=$(ROOT)/tools/abstract.tcl
handoff_env_a0_fdu_slice = $(fdu_slice_ENV)
handoff_env_a0_fdu = $(HANDOFF_TOP_ENV)
handoff_env_b1_fdu_slice = $(B1_SLICE_ENV)
handoff_env_b1_fdu = $(subst $(SLICE)/,$(B1_SLICE)/,$(call b1_build,$(TOP),$(B1_TOP),$(HANDOFF_TOP_ENV)))

# A top session loads the whole routed top, so it first waits until the
# machine has HANDOFF_FREE_GB free, because a sign-off run beside it can take
# most of the memory.
HANDOFF_FREE_GB ?= 10
handoff_wait = while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(HANDOFF_FREE_GB) ]; do \
  echo "waiting for $(HANDOFF_FREE_GB) GB of free memory"; sleep 60; done

# $(call handoff_session,REV,LEVEL,VIEW,SDC): flow/common/handoff.tcl writes VIEW to $@.part
define handoff_session
@mkdir -p $(@D) $(HANDOFF)/logs
@echo "$(2): $(1) hand-off $(3)"
@$(if $(filter fdu,$(2)),$(handoff_wait),true)
@env $(handoff_env_$(1)_$(2)) HANDOFF_VIEW=$(3) HANDOFF_DB=$(handoff_dir_$(1)_$(2))/9_final.odb \
  HANDOFF_SPEF=$(handoff_dir_$(1)_$(2))/9_final.spef HANDOFF_SDC=$(4) HANDOFF_OUT=$@.part \
  $(PNR) flow/common/handoff.tcl > $(HANDOFF)/logs/$(1)_$(2)_$(3).log 2>&1 || \
  { tail -5 $(HANDOFF)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef

handoff_copy = mkdir -p $(@D) && cp $< $@

# Both levels
# $(call handoff_level,REV,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(handoff_dir_$(1)_$(2))/9_final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(2)/$(2).v: $(handoff_dir_$(1)_$(2))/9_final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(2)/$(2)_pg.v: $(handoff_dir_$(1)_$(2))/9_final_pg.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(handoff_dir_$(1)_$(2))/9_final.spef
	$$(handoff_copy)

# write_sdc names the slow library in each driving cell. The name is taken
# out, so that the cell is found in whichever corner's library is loaded.
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(handoff_dir_$(1)_$(2))/9_final.odb $(handoff_dir_$(1)_$(2))/9_final.spef \
  constraints/$(2)_%.sdc flow/common/handoff.tcl
	$$(call handoff_session,$(1),$(2),$$*,constraints/$(2)_$$*.sdc)
	@sed -E 's/ -library [^ ]+//' $$@.part > $$@ && rm $$@.part
endef

# The slice's abstract and timing models are those that the top was built with.
# $(call handoff_slice,REV)
define handoff_slice
$(HANDOFF)/$(1)/fdu_slice/fdu_slice.lef: $(handoff_dir_$(1)_fdu_slice)/fdu_slice.lef
	$$(handoff_copy)
$(HANDOFF)/$(1)/fdu_slice/fdu_slice_%.lib: $(handoff_dir_$(1)_fdu_slice)/fdu_slice_%.lib
	$$(handoff_copy)
endef

# The top's abstract and timing models for the chip. Each corner is written
# in a session of its own from the functional SDC without its driving cells,
# as the slice's are.
# $(call handoff_top,REV)
define handoff_top
$(HANDOFF)/$(1)/fdu/fdu.lef: $(handoff_dir_$(1)_fdu)/9_final.odb flow/common/handoff.tcl tools/abstract.tcl
	$$(call handoff_session,$(1),fdu,lef,)
	@mv $$@.part $$@
$(HANDOFF)/$(1)/fdu/fdu_%.lib: $(handoff_dir_$(1)_fdu)/9_final.odb $(handoff_dir_$(1)_fdu)/9_final.spef \
  $(HANDOFF)/fdu_views.sdc flow/common/handoff.tcl
	$$(call handoff_session,$(1),fdu,$$*,$(HANDOFF)/fdu_views.sdc)
	@mv $$@.part $$@
endef

$(HANDOFF)/fdu_views.sdc: constraints/fdu_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(foreach rev,a0 b1,$(eval $(call handoff_level,$(rev),fdu_slice)) $(eval $(call handoff_level,$(rev),fdu)) \
  $(eval $(call handoff_slice,$(rev))) $(eval $(call handoff_top,$(rev))))

# Manifests
# $(call handoff_files,LEVEL)
handoff_files = $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1)_pg.v \
  $(1)_ss.spef $(1)_tt.spef $(1)_ff.spef $(1)_func.sdc $(1)_shift.sdc

# What a file is made from, by the end of its name, with the routed folder
# in $(1) and the file's name in $(2)
handoff_from.gds = copy of $(1)/9_final.gds
handoff_from.v = copy of $(1)/9_final.v
handoff_from_pg.v = copy of $(1)/9_final_pg.v, with supply connections
handoff_from.spef = copy of $(1)/9_final.spef
handoff_from.sdc = constraints/$(2) on $(1)/9_final.odb and 9_final.spef, written again (flow/common/handoff.tcl)
handoff_from_fdu_slice.lef = copy of $(1)/fdu_slice.lef
handoff_from_fdu_slice.lib = copy of $(1)/$(2)
handoff_from_fdu.lef = abstract of $(1)/9_final.odb (flow/common/handoff.tcl)
handoff_from_fdu.lib = timing model of $(1)/9_final.odb and 9_final.spef at the corner in its name, \
  with the slice views of the same revision, from constraints/fdu_func.sdc without driving cells \
  (flow/common/handoff.tcl)

# $(call handoff_from,REV,LEVEL,FILE)
handoff_key = $(if $(filter %_pg.v,$(3)),_pg.v,$(if $(filter %.lef %.lib,$(3)),_$(2))$(suffix $(3)))
handoff_from = $(call handoff_from$(handoff_key),$(patsubst $(ROOT)/%,%,$(handoff_dir_$(1)_$(2))),$(3))

HANDOFF_SPEF_NOTE = The parasitics of the three corners are copies of one extraction. The kit's \
  extraction rules hold a single process corner, so wire resistance and capacitance are the same at \
  SS, TT and FF, and only the cells change with the corner.
HANDOFF_SDC_NOTE = The constraints of each mode are those of constraints/, read on the routed level \
  with the clocks propagated and written out again. The port budgets then name the register whose \
  clock arrives nearest the mean on the extracted tree, and the file needs no helper script.

# $(call handoff_manifest,REV,LEVEL)
define handoff_manifest
$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_files,$(2))) \
  scripts/handoff_manifest.py flow/handoff.mk
	@echo "$(2): $(1) hand-off manifest"
	@$$(PYTHON) scripts/handoff_manifest.py $$@ \
	  --title "$(2), revision $(if $(filter a0,$(1)),A0,B1): hand-off views, written by make handoff" \
	  --note "$$(HANDOFF_SPEF_NOTE)" --note "$$(HANDOFF_SDC_NOTE)" \
	  $(foreach file,$(call handoff_files,$(2)),"$(file)=$(strip $(call handoff_from,$(1),$(2),$(file)))")
endef

$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_manifest,$(patsubst %/,%,$(dir $(folder))),$(notdir $(folder)))))

.PHONY: handoff
handoff: $(addprefix $(HANDOFF)/,$(addsuffix /manifest.txt,$(HANDOFF_FOLDERS)))
