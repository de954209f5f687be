# RESPIN
# The metal-only respin of the bank runs on its routed base database. Change A is made first and
# change B on its result, each by scripts/eco_change.tcl against the flow's synthesis of the
# sources with the patches up to that change applied. The base is the flow's own finished bank,
# or the folder that RESPIN_BASE names (its 9_final.odb, 9_final.v and 9_final.spef).
RESPIN_DIR = $(BUILD)/respin/rsq_bank
RESPIN_BASE ?=
respin_base_dir := $(or $(RESPIN_BASE),$(or $(PARTITION_BUILD),$(abspath $(BUILD)))/rsq_bank)

RESPIN_SOURCES = rtl tb designs tests doc
respin_patches_a = eco/change_a.patch
respin_patches_ab = eco/change_a.patch eco/change_b.patch

# CONTENT KEYS
# This file is read before mk/flow.mk, so it keys its steps itself, the same way, and the base
# by the content of its files.
respin_key = $(firstword $(shell (echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null) | sha1sum))
respin_base_key := $(call respin_key,base,$(foreach file,9_final.odb 9_final.v 9_final.spef,$(respin_base_dir)/$(file)))
respin_source_key := $(call respin_key,sources,rtl/*.v tb/*.sv tb/*.svh designs/*.json tests/cases/*)
respin_eco_scripts = flow/common.tcl flow/corners.tcl eco/common.tcl scripts/eco_change.tcl scripts/eco_patch.py
respin_timing_scripts = flow/common.tcl flow/corners.tcl flow/extract.tcl scripts/respin_timing.tcl constraints/rsq_bank_func.sdc

define respin_tree_keys
respin_tree_$(1)_key := $$(call respin_key,$(respin_source_key) $(1),$(respin_patches_$(1)))
respin_synth_$(1)_key := $$(call respin_key,$$(respin_tree_$(1)_key),flow/synth.tcl)
endef
$(foreach tree,a ab,$(eval $(call respin_tree_keys,$(tree))))

respin_change_a_key := $(call respin_key,$(respin_base_key) $(respin_synth_a_key),$(respin_eco_scripts))
respin_change_b_key := $(call respin_key,$(respin_change_a_key) $(respin_synth_ab_key),$(respin_eco_scripts))
respin_timing_key := $(call respin_key,$(respin_change_b_key),$(respin_timing_scripts))
respin_finish_key := $(call respin_key,$(respin_change_b_key),flow/common.tcl flow/corners.tcl flow/finish.tcl flow/stream.py)
respin_abstract_key := $(call respin_key,$(respin_finish_key),flow/common.tcl flow/abstract.tcl)
respin_scan_key := $(call respin_key,$(respin_finish_key),scripts/scan_shift.tcl)

respin_stamp = $(RESPIN_DIR)/stamps/$(1).$(respin_$(1)_key)

# Runs a respin step like a flow stage: old stamps go first, the log and time stay beside it.
define respin_step
	@mkdir -p $(RESPIN_DIR)/stamps
	@rm -f $(RESPIN_DIR)/stamps/$(1).*
	@echo "rsq_bank respin: $(1) ($(respin_$(1)_key))"
	@TIMEFORMAT="respin $(1): %R s"; { time { ( $(2) ) > $(RESPIN_DIR)/$(1).log 2>&1; }; } 2> $(RESPIN_DIR)/$(1).time \
	  || { cat $(RESPIN_DIR)/$(1).time; tail -20 $(RESPIN_DIR)/$(1).log; exit 1; }
	@cat $(RESPIN_DIR)/$(1).time
	@touch $@
endef

respin_run = LEVEL=rsq_bank BUILD=$(abspath $(BUILD))/respin THREADS=$(THREADS) FUNC_SDC=constraints/rsq_bank_func.sdc

# BASE
# The frozen start of the sign-off run is this copy of the base's final database.
$(call respin_stamp,base):
	$(if $(RESPIN_BASE),,@$(MAKE) --no-print-directory finish LEVEL=rsq_bank)
	$(call respin_step,base,mkdir -p $(RESPIN_DIR)/base && cp $(foreach file,9_final.odb 9_final.v 9_final.spef,$(respin_base_dir)/$(file)) $(RESPIN_DIR)/base/)

# PATCHED SOURCES AND THEIR SYNTHESIS
# The signoff run reads the tree's design file, whose paths are made to point into the tree.
define respin_tree_rules
$(call respin_stamp,tree_$(1)):
	$$(call respin_step,tree_$(1),rm -rf $(RESPIN_DIR)/tree_$(1) && mkdir -p $(RESPIN_DIR)/tree_$(1) \
	  && cp -r $(RESPIN_SOURCES) $(RESPIN_DIR)/tree_$(1)/ \
	  && for patch in $(respin_patches_$(1)); do patch -d $(RESPIN_DIR)/tree_$(1) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done \
	  && sed 's#"\(rtl\|tb\|tests\)\([/"]\)#"$(RESPIN_DIR)/tree_$(1)/\1\2#g' $(RESPIN_DIR)/tree_$(1)/designs/rsq_bank.json \
	    > $(RESPIN_DIR)/tree_$(1)/designs/rsq_bank_respin.json)

$(call respin_stamp,synth_$(1)): | $(call respin_stamp,tree_$(1))
	$$(call respin_step,synth_$(1),cd $(RESPIN_DIR)/tree_$(1) && LEVEL=rsq_bank BUILD=$(abspath $(RESPIN_DIR))/synth_$(1) \
	  $$(YOSYS) -q -c $(CURDIR)/flow/synth.tcl)
endef
$(foreach tree,a ab,$(eval $(call respin_tree_rules,$(tree))))

# CHANGES
$(call respin_stamp,change_a): | $(call respin_stamp,base) $(call respin_stamp,synth_a)
	$(call respin_step,change_a,$(respin_run) CHANGE=a ECO_START=$(RESPIN_DIR)/base/9_final.odb \
	  ECO_TARGET=$(RESPIN_DIR)/synth_a/rsq_bank/1_synth.v ECO_DIR=$(RESPIN_DIR)/change_a $(call openroad_run,scripts/eco_change.tcl))

$(call respin_stamp,change_b): | $(call respin_stamp,change_a) $(call respin_stamp,synth_ab)
	$(call respin_step,change_b,$(respin_run) CHANGE=b ECO_START=$(RESPIN_DIR)/change_a/eco.odb \
	  ECO_TARGET=$(RESPIN_DIR)/synth_ab/rsq_bank/1_synth.v ECO_RENAMED=$(RESPIN_DIR)/change_a/renamed.txt \
	  ECO_DIR=$(RESPIN_DIR)/change_b $(call openroad_run,scripts/eco_change.tcl))

# TIMING
# The base and each change are timed at both corners, at the placement estimate (for a change,
# once connected and before its routing) and on the extraction of the routed database.
respin_extract = $(respin_run) EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2) $(call openroad_run,flow/extract.tcl) > $(2).log 2>&1
respin_time = $(respin_run) TIMING_ODB=$(1) TIMING_SPEF=$(2) TIMING_NETS=$(3) TIMING_LABEL=$(4) TIMING_REPORT=$(5) \
  $(call openroad_run,scripts/respin_timing.tcl) > $(5).log 2>&1 && grep '^timing:' $(5)

$(call respin_stamp,timing): | $(call respin_stamp,change_b)
	$(call respin_step,timing,set -e; timing=$(RESPIN_DIR)/timing; mkdir -p $$timing; \
	  $(call respin_extract,$(RESPIN_DIR)/base/9_final.odb,$$timing/base.spef); \
	  $(call respin_time,$(RESPIN_DIR)/base/9_final.odb,,$(RESPIN_DIR)/change_a/changed_nets.txt,base,$$timing/base_estimate.rpt); \
	  $(call respin_time,$(RESPIN_DIR)/base/9_final.odb,$$timing/base.spef,$(RESPIN_DIR)/change_a/changed_nets.txt,base,$$timing/base_extracted.rpt); \
	  for change in a b; do \
	    $(call respin_extract,$(RESPIN_DIR)/change_$$change/eco.odb,$$timing/change_$$change.spef); \
	    $(call respin_time,$(RESPIN_DIR)/change_$$change/connected.odb,,$(RESPIN_DIR)/change_$$change/changed_nets.txt,change_$$change,$$timing/change_$${change}_estimate.rpt); \
	    $(call respin_time,$(RESPIN_DIR)/change_$$change/eco.odb,$$timing/change_$$change.spef,$(RESPIN_DIR)/change_$$change/changed_nets.txt,change_$$change,$$timing/change_$${change}_extracted.rpt); \
	  done)

# FINISHING AND VIEWS
# The routed respin goes through the flow's own finishing stage (database, DEF, netlists, SDC, GDS
# and SPEF) and its abstract stage, one session a corner.
$(call respin_stamp,finish): | $(call respin_stamp,change_b)
	$(call respin_step,finish,cp $(RESPIN_DIR)/change_b/eco.odb $(RESPIN_DIR)/8_eco.odb && $(respin_run) $(call openroad_run,flow/finish.tcl))

$(call respin_stamp,abstract): | $(call respin_stamp,finish)
	$(call respin_step,abstract,$(foreach view,slow fast typical,$(respin_run) CORNER=$(view) $(call openroad_run,flow/abstract.tcl) &&) true)

# The chains are shifted through the finished respin database.
$(call respin_stamp,scan): | $(call respin_stamp,finish)
	$(call respin_step,scan,$(respin_run) SCAN_ODB=$(RESPIN_DIR)/9_final.odb $(call openroad_run,scripts/scan_shift.tcl))

.PHONY: respin respin_changes respin_signoff eco_sim_a eco_sim_b eco_sim_ab

respin_changes: $(call respin_stamp,change_b)
respin: $(foreach step,timing finish abstract scan,$(call respin_stamp,$(step)))
	@grep -h '^eco: change' $(RESPIN_DIR)/change_a.log $(RESPIN_DIR)/change_b.log
	@grep -h '^timing:' $(RESPIN_DIR)/timing/*.rpt
	@grep -h '^scan_shift:' $(RESPIN_DIR)/scan.log

# The sign-off run of the respin; a change alone is judged with -D odb=change_a/eco.odb -D tree=a.
RESPIN_SIGNOFF_OUT ?= $(BUILD)/signoff_respin
respin_signoff: respin
	$(SIGNOFF) run signoff/rsq_bank_respin.toml --out $(RESPIN_SIGNOFF_OUT) -j $(THREADS)

# SIMULATION
# The patches go to a copy of the sources, and the copy runs the testbench. The respin that
# carries both changes applies B on top of A.
ECO_DIR = $(BUILD)/eco
ECO_CHANGES_a = a
ECO_CHANGES_b = b
ECO_CHANGES_ab = a b

eco_sim_a eco_sim_b eco_sim_ab: eco_sim_%:
	rm -rf $(ECO_DIR)/tree_$*
	mkdir -p $(ECO_DIR)/tree_$*
	cp -r rtl tb designs mk tests doc Makefile $(ECO_DIR)/tree_$*/
	for change in $(ECO_CHANGES_$*); do \
	  patch -d $(ECO_DIR)/tree_$* -p1 --no-backup-if-mismatch < eco/change_$$change.patch || exit 1; \
	done
	$(MAKE) -C $(ECO_DIR)/tree_$* sim BUILD=$(abspath $(ECO_DIR))/tree_$*/build
