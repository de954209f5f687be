# HAND-OFF VIEWS
# Each level's views are written from one final database into VIEWS_DIR/LEVEL. REVISION base takes
# the flow's own databases, and any other revision takes BUILD/REVISION/LEVEL/9_final.odb. A level's
# database can be named on its own with VIEWS_ODB_LEVEL, and its GDS is the file of the same name
# beside it unless VIEWS_GDS_LEVEL names another. The SDCs are read from VIEWS_CONSTRAINTS.
REVISION ?= base
VIEWS_CONSTRAINTS ?= constraints
VIEWS_DIR ?= $(abspath $(BUILD))/views$(if $(filter base,$(REVISION)),,/$(REVISION))
final_odb = $(if $(filter base,$(REVISION)),$(call level_build,$(1))/$(1)/9_final.odb,$(BUILD)/$(REVISION)/$(1)/9_final.odb)
$(foreach level,$(LEVELS),$(eval VIEWS_ODB_$(level) ?= $$(call final_odb,$(level))))
$(foreach level,$(LEVELS),$(eval VIEWS_GDS_$(level) ?= $$(basename $$(VIEWS_ODB_$(level))).gds))

# SPARE MAPS
# The map places the spare groups of each level's base database. Each LABEL=DATABASE entry of
# SPARE_CHANGES_LEVEL marks the spares that database has taken and the entries before it have
# not: changes A and B of the bank from the respin build, where B is made on A's result, and the
# revision's own database of each other level in a respin.
$(foreach level,$(LEVELS),$(eval SPARE_BASE_$(level) ?= $$(call level_build,$(level))/$(level)/9_final.odb))
spare_changes = $(if $(filter rsq_bank,$(1)),A=$(RESPIN_DIR)/change_a/eco.odb B=$(RESPIN_DIR)/9_final.odb,$(if $(filter base,$(REVISION)),,$(REVISION)=$(VIEWS_ODB_$(1))))
$(foreach level,$(LEVELS),$(eval SPARE_CHANGES_$(level) ?= $$(call spare_changes,$(level))))
change_files = $(foreach change,$(1),$(word 2,$(subst =, ,$(change))))

# A level's SDC of one mode can be named on its own with VIEWS_SDC_LEVEL_MODE.
views_sdc = $(or $(VIEWS_SDC_$(1)_$(2)),$(VIEWS_CONSTRAINTS)/$(1)_$(2).sdc)

view_names = $(1).gds $(1).lef $(1).v $(1)_physical.v inputs.sha1 \
  $(foreach view,slow typical fast,$(1)_$(view).lib $(1)_$(view).spef $(1)_func_$(view).sdc $(1)_shift_$(view).sdc)
views_scripts := flow/common.tcl flow/views_common.tcl flow/views_physical.tcl flow/views_sdc.tcl flow/views_timing.tcl flow/model_checks.tcl

.PHONY: views spare_map views_sta model_margins

# The views of REVISION timed in OpenSTA against the sign-off runs of the same revision, in the
# functional mode at each corner.
views_sta:
	VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) VIEWS_REVISION=$(REVISION) $(STA) -no_splash -exit scripts/views_sta.tcl

# The setup and hold arcs of the views of REVISION against the margins that each level's session
# gives with its SDC's derates and without them, at the slow and fast corners.
model_margins:
	VIEWS_DIR=$(VIEWS_DIR) $(STA) -no_splash -exit scripts/model_margins.tcl

# The keys hash the final databases and GDS files, so they are worked out only when views or
# spare_map is named on the command line. A target that needs the views runs $(MAKE) views.
ifneq ($(filter views spare_map,$(MAKECMDGOALS)),)

define view_keys
$(1)_views_key := $$(call content_key,$(1) $(2),$$(VIEWS_ODB_$(1)) $$(VIEWS_GDS_$(1)) $(views_scripts) $(VIEWS_CONSTRAINTS)/$(1)_*.sdc $$(VIEWS_SDC_$(1)_func) $$(VIEWS_SDC_$(1)_shift))
$(1)_spares_key := $$(call content_key,$(1) $$(SPARE_CHANGES_$(1)),$$(SPARE_BASE_$(1)) $$(call change_files,$$(SPARE_CHANGES_$(1))) scripts/spare_map.tcl eco/common.tcl)
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_keys,$(level))))
$(eval $(call view_keys,rsq_top,$(foreach partition,$(PARTITIONS),$($(partition)_views_key))))

view_stamp = $(VIEWS_DIR)/stamps/$(1).$(2).$($(1)_$(2)_key)

# Runs one openroad session of a level's views, with its log and time.
define view_session
	@echo "$(1): $(2)"
	@LEVEL=$(1) VIEW_ODB=$(abspath $(VIEWS_ODB_$(1))) VIEW_DIR=$(VIEWS_DIR)/$(1) PARTITION_BUILD=$(VIEWS_DIR) THREADS=$(THREADS) $(3) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" -o $(VIEWS_DIR)/$(1)/logs/$(2).time \
	  $(call openroad_run,$(4)) > $(VIEWS_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)/logs/$(2).log; exit 1; }
	@cat $(VIEWS_DIR)/$(1)/logs/$(2).time
endef

# A missing database or GDS stops the level before anything is written. The top's timing views
# read the partitions' views of the same revision.
define view_rules
$(call view_stamp,$(1),views): $(2) | $(VIEWS_NEEDS)
	@rm -f $(VIEWS_DIR)/stamps/$(1).views.* $(addprefix $(VIEWS_DIR)/$(1)/,$(call view_names,$(1)))
	@for file in $(VIEWS_ODB_$(1)) $(VIEWS_GDS_$(1)); do \
	  [ -f "$$$$file" ] || { echo "views: $(1): $$$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)/stamps $(VIEWS_DIR)/$(1)/logs
	@sha1sum $(abspath $(VIEWS_ODB_$(1)) $(VIEWS_GDS_$(1))) > $(VIEWS_DIR)/$(1)/inputs.sha1
	@cp $(VIEWS_GDS_$(1)) $(VIEWS_DIR)/$(1)/$(1).gds
	$(call view_session,$(1),physical,,flow/views_physical.tcl)
	$(call view_session,$(1),sdc_func_slow,MODE=func CORNER=slow VIEW_SDC=$(call views_sdc,$(1),func),flow/views_sdc.tcl)
	$(call view_session,$(1),sdc_func_typical,MODE=func CORNER=typical VIEW_SDC=$(call views_sdc,$(1),func),flow/views_sdc.tcl)
	$(call view_session,$(1),sdc_func_fast,MODE=func CORNER=fast VIEW_SDC=$(call views_sdc,$(1),func),flow/views_sdc.tcl)
	$(call view_session,$(1),sdc_shift_slow,MODE=shift CORNER=slow VIEW_SDC=$(call views_sdc,$(1),shift),flow/views_sdc.tcl)
	$(call view_session,$(1),sdc_shift_typical,MODE=shift CORNER=typical VIEW_SDC=$(call views_sdc,$(1),shift),flow/views_sdc.tcl)
	$(call view_session,$(1),sdc_shift_fast,MODE=shift CORNER=fast VIEW_SDC=$(call views_sdc,$(1),shift),flow/views_sdc.tcl)
	$(call view_session,$(1),timing_slow,CORNER=slow,flow/views_timing.tcl)
	$(call view_session,$(1),timing_typical,CORNER=typical,flow/views_timing.tcl)
	$(call view_session,$(1),timing_fast,CORNER=fast,flow/views_timing.tcl)
	@touch $$@

$(call view_stamp,$(1),spares):
	@rm -f $(VIEWS_DIR)/stamps/$(1).spares.* $(VIEWS_DIR)/$(1)/$(1)_spares.csv
	@mkdir -p $(VIEWS_DIR)/stamps $(VIEWS_DIR)/$(1)/logs
	@echo "$(1): spare map"
	@LEVEL=$(1) SPARE_BASE=$(abspath $(SPARE_BASE_$(1))) SPARE_OUT=$(VIEWS_DIR)/$(1)/$(1)_spares.csv \
	  SPARE_CHANGES="$(SPARE_CHANGES_$(1))" $(call openroad_run,scripts/spare_map.tcl) \
	  > $(VIEWS_DIR)/$(1)/logs/spare_map.log 2>&1; status=$$$$?; \
	  grep '^spare_map:' $(VIEWS_DIR)/$(1)/logs/spare_map.log || tail -5 $(VIEWS_DIR)/$(1)/logs/spare_map.log; \
	  exit $$$$status
	@touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
$(eval $(call view_rules,rsq_top,$(foreach partition,$(PARTITIONS),$(call view_stamp,$(partition),views))))

views: $(foreach level,$(LEVELS),$(call view_stamp,$(level),views) $(call view_stamp,$(level),spares))
	@echo "views: $(REVISION) views of $(LEVELS) in $(VIEWS_DIR)"

spare_map: $(foreach level,$(LEVELS),$(call view_stamp,$(level),spares))

endif
