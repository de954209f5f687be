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

# Synthesis reads only the RTL, so its key takes the base RTL and the patches' hunks under rtl/,
# and a change to a patch's bench or documents leaves the changed databases as they are.
respin_rtl_key = $(firstword $(shell (echo '$(1)'; cat $(sort $(wildcard rtl/*.v)) $(wildcard designs/rsq_bank.json flow/synth.tcl); \
  for patch in $(wildcard $(2)); do awk '/^diff --git /{keep = index($$3, "a/rtl/") == 1} keep' $$patch; done) | sha1sum))

define respin_tree_keys
respin_tree_$(1)_key := $$(call respin_key,$(respin_source_key) $(1),$(respin_patches_$(1)))
respin_synth_$(1)_key := $$(call respin_rtl_key,synth $(1),$(respin_patches_$(1)))
endef
$(foreach tree,a ab,$(eval $(call respin_tree_keys,$(tree))))

respin_change_a_key := $(call respin_key,$(respin_base_key) $(respin_synth_a_key),$(respin_eco_scripts))
# Change B's flag reaches the top's status register, which had no hold repair on it in the base,
# so six spare inverters delay it at the bank's port (runs/2026-12-23-respin.rst).
respin_delay_b = eco_out[0] 6
respin_change_b_key := $(call respin_key,$(respin_change_a_key) $(respin_synth_ab_key) delay=$(respin_delay_b),$(respin_eco_scripts))
respin_timing_key := $(call respin_key,$(respin_change_b_key),$(respin_timing_scripts))
respin_finish_key := $(call respin_key,$(respin_change_b_key),flow/common.tcl flow/corners.tcl flow/finish.tcl flow/stream.py)
respin_abstract_key := $(call respin_key,$(respin_finish_key),flow/common.tcl flow/abstract.tcl)
respin_scan_key := $(call respin_key,$(respin_finish_key),scripts/scan_shift.tcl)

respin_stamp = $(RESPIN_DIR)/stamps/$(1).$(respin_$(1)_key)

# Runs a respin step like a flow stage: old stamps go first, the log and time stay beside it. The
# bank's steps keep their files in RESPIN_DIR, and the other levels' steps in their own folders.
define respin_step
	@mkdir -p $(or $(3),$(RESPIN_DIR))/stamps
	@rm -f $(or $(3),$(RESPIN_DIR))/stamps/$(1).*
	@echo "$(notdir $(or $(3),$(RESPIN_DIR))) respin: $(1) ($(respin_$(1)_key))"
	@TIMEFORMAT="respin $(1): %R s"; { time { ( $(2) ) > $(or $(3),$(RESPIN_DIR))/$(1).log 2>&1; }; } 2> $(or $(3),$(RESPIN_DIR))/$(1).time \
	  || { cat $(or $(3),$(RESPIN_DIR))/$(1).time; tail -20 $(or $(3),$(RESPIN_DIR))/$(1).log; exit 1; }
	@cat $(or $(3),$(RESPIN_DIR))/$(1).time
	@touch $@
endef

respin_run = LEVEL=rsq_bank BUILD=$(abspath $(BUILD))/respin THREADS=$(THREADS) FUNC_SDC=constraints/rsq_bank_func.sdc

# BASE
# The frozen start of the sign-off run is this copy of the base's final database.
$(call respin_stamp,base):
	$(if $(RESPIN_BASE),,@$(MAKE) --no-print-directory finish LEVEL=rsq_bank)
	$(call respin_step,base,mkdir -p $(RESPIN_DIR)/base && cp $(foreach file,9_final.odb 9_final.v 9_final.spef,$(respin_base_dir)/$(file)) $(RESPIN_DIR)/base/)

# PATCHED SOURCES AND THEIR SYNTHESIS
# The sign-off runs of the bank and the top read the tree's design files, whose paths are made to
# point into the tree, and the top's names its respin SDC.
define respin_tree_rules
$(call respin_stamp,tree_$(1)):
	$$(call respin_step,tree_$(1),rm -rf $(RESPIN_DIR)/tree_$(1) && mkdir -p $(RESPIN_DIR)/tree_$(1) \
	  && cp -r $(RESPIN_SOURCES) $(RESPIN_DIR)/tree_$(1)/ \
	  && for patch in $(respin_patches_$(1)); do patch -d $(RESPIN_DIR)/tree_$(1) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done \
	  && for level in rsq_bank rsq_top; do \
	    sed -e 's#"\(rtl\|tb\|tests\)\([/"]\)#"$(RESPIN_DIR)/tree_$(1)/\1\2#g' -e 's#constraints/rsq_top_func.sdc#constraints/rsq_top_respin_func.sdc#' \
	      $(RESPIN_DIR)/tree_$(1)/designs/$$$$level.json > $(RESPIN_DIR)/tree_$(1)/designs/$$$${level}_respin.json || exit 1; \
	  done)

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
	  ECO_TARGET=$(RESPIN_DIR)/synth_ab/rsq_bank/1_synth.v ECO_RENAMED=$(RESPIN_DIR)/change_a/renamed.txt ECO_PORT_DELAY='$(respin_delay_b)' \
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

# SEQUENCER AND TOP
# The sequencer has no change, so its respin is a copy of its finished base and its views. The
# top keeps its base database and is finished again on the respin partitions, so that its GDS
# holds the respin bank's layout. Its SDC leaves free the status bits that change B drives.
RESPIN_SEQ_BASE ?=
RESPIN_TOP_BASE ?=
respin_seq_dir = $(BUILD)/respin/rsq_seq
respin_top_dir = $(BUILD)/respin/rsq_top
respin_seq_base_dir := $(or $(RESPIN_SEQ_BASE),$(or $(PARTITION_BUILD),$(abspath $(BUILD)))/rsq_seq)
respin_top_base_dir := $(or $(RESPIN_TOP_BASE),$(abspath $(BUILD))/rsq_top)
respin_seq_files = 1_synth.v 9_final.odb 9_final.gds 9_final.v rsq_seq.lef $(foreach view,slow typical fast,rsq_seq_$(view).lib)
respin_top_files = 1_synth.v 9_final.odb

respin_seq_base_key := $(call respin_key,seq,$(foreach file,$(respin_seq_files),$(respin_seq_base_dir)/$(file)))
respin_top_base_key := $(call respin_key,top,$(foreach file,$(respin_top_files),$(respin_top_base_dir)/$(file)))
respin_top_finish_key := $(call respin_key,$(respin_top_base_key) $(respin_seq_base_key) $(respin_abstract_key),\
  flow/common.tcl flow/corners.tcl flow/finish.tcl flow/stream.py constraints/rsq_top_func.sdc constraints/rsq_top_respin_func.sdc)
respin_seq_scan_key := $(call respin_key,$(respin_seq_base_key),scripts/scan_shift.tcl)
respin_top_scan_key := $(call respin_key,$(respin_top_finish_key) $(respin_scan_key) $(respin_seq_scan_key),scripts/scan_shift.tcl)

respin_seq_stamp = $(respin_seq_dir)/stamps/$(1).$(respin_$(1)_key)
respin_top_stamp = $(respin_top_dir)/stamps/$(1).$(respin_$(1)_key)
respin_level_run = BUILD=$(abspath $(BUILD))/respin PARTITION_BUILD=$(abspath $(BUILD))/respin THREADS=$(THREADS)

$(call respin_seq_stamp,seq_base):
	$(if $(RESPIN_SEQ_BASE),,@$(MAKE) --no-print-directory finish abstract LEVEL=rsq_seq)
	$(call respin_step,seq_base,mkdir -p $(respin_seq_dir)/base \
	  && cp $(foreach file,$(respin_seq_files),$(respin_seq_base_dir)/$(file)) $(respin_seq_dir)/ \
	  && cp $(respin_seq_dir)/9_final.odb $(respin_seq_dir)/base/,$(respin_seq_dir))

$(call respin_seq_stamp,seq_scan): | $(call respin_seq_stamp,seq_base)
	$(call respin_step,seq_scan,LEVEL=rsq_seq $(respin_level_run) SCAN_ODB=$(respin_seq_dir)/9_final.odb \
	  $(call openroad_run,scripts/scan_shift.tcl),$(respin_seq_dir))

$(call respin_top_stamp,top_base):
	$(if $(RESPIN_TOP_BASE),,@$(MAKE) --no-print-directory finish LEVEL=rsq_top)
	$(call respin_step,top_base,mkdir -p $(respin_top_dir)/base \
	  && cp $(foreach file,$(respin_top_files),$(respin_top_base_dir)/$(file)) $(respin_top_dir)/base/,$(respin_top_dir))

# The finishing stage writes the database again unchanged, with the netlists, GDS and SPEF.
$(call respin_top_stamp,top_finish): | $(call respin_top_stamp,top_base) $(call respin_seq_stamp,seq_base) $(call respin_stamp,abstract)
	$(call respin_step,top_finish,cp $(respin_top_dir)/base/9_final.odb $(respin_top_dir)/8_eco.odb \
	  && cp $(respin_top_dir)/base/1_synth.v $(respin_top_dir)/ \
	  && LEVEL=rsq_top $(respin_level_run) FUNC_SDC=constraints/rsq_top_respin_func.sdc $(call openroad_run,flow/finish.tcl),$(respin_top_dir))

$(call respin_top_stamp,top_scan): | $(call respin_top_stamp,top_finish) $(call respin_stamp,scan) $(call respin_seq_stamp,seq_scan)
	$(call respin_step,top_scan,LEVEL=rsq_top $(respin_level_run) SCAN_ODB=$(respin_top_dir)/9_final.odb \
	  $(call openroad_run,scripts/scan_shift.tcl),$(respin_top_dir))

.PHONY: respin respin_changes respin_levels respin_signoff eco_sim_a eco_sim_b eco_sim_ab

respin_changes: $(call respin_stamp,change_b)
respin: $(foreach step,timing finish abstract scan,$(call respin_stamp,$(step)))
	@grep -h '^eco: change' $(RESPIN_DIR)/change_a.log $(RESPIN_DIR)/change_b.log
	@grep -h '^timing:' $(RESPIN_DIR)/timing/*.rpt
	@grep -h '^scan_shift:' $(RESPIN_DIR)/scan.log

# Neither change reaches the databases of the sequencer and the top, so each must equal its base.
respin_levels: respin $(call respin_seq_stamp,seq_scan) $(call respin_top_stamp,top_scan)
	@grep -h '^scan_shift: \(PASS\|FAIL\)' $(respin_seq_dir)/seq_scan.log $(respin_top_dir)/top_scan.log
	@for dir in $(respin_seq_dir) $(respin_top_dir); do \
	  cmp $$dir/9_final.odb $$dir/base/9_final.odb || exit 1; \
	  echo "respin: $$(basename $$dir) database equals its base"; \
	done

# The sign-off runs of the respin, every level after the one it stands on. As in make signoff,
# the verdict line decides. A change alone is judged with -D odb=change_a/eco.odb -D tree=a on
# the bank's configuration.
RESPIN_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
respin_signoff: respin_levels
	@status=0; failed=""; \
	  for level in rsq_bank rsq_seq rsq_top; do \
	    $(SIGNOFF) run signoff/$${level}_respin.toml --out $(RESPIN_SIGNOFF_OUT)/$${level}_respin -j $(THREADS) $(SIGNOFF_FLAGS) \
	      $$([ $$level = rsq_top ] && echo -D reports=$(RESPIN_SIGNOFF_OUT)) | tee $(BUILD)/$${level}_respin.signoff.log; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/$${level}_respin.signoff.log || { status=1; failed="$$failed $${level}_respin"; }; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "respin sign-off: PASS"; else echo "respin sign-off: FAIL:$$failed"; fi; \
	  exit $$status

# RESPIN VIEWS
# make views REVISION=respin builds what the respin lacks first, writes the top's SDC views from
# its respin SDC, and maps the spares on the base copies that the respin started from.
ifeq ($(REVISION),respin)
VIEWS_SDC_rsq_top_func ?= constraints/rsq_top_respin_func.sdc
VIEWS_SDC_rsq_top_shift ?= constraints/rsq_top_respin_shift.sdc
VIEWS_NEEDS ?= respin_levels
SPARE_BASE_rsq_bank ?= $(RESPIN_DIR)/base/9_final.odb
SPARE_BASE_rsq_seq ?= $(respin_seq_dir)/base/9_final.odb
SPARE_BASE_rsq_top ?= $(respin_top_dir)/base/9_final.odb
endif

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
