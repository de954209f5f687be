# FLOW SETTINGS
LEVEL ?= rsq_bank
THREADS ?= 4
SCAN ?= 1
PLACE_DENSITY ?= 0.62
REPAIR_SETUP ?= 1
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)
PARTITIONS := rsq_bank rsq_seq
LEVELS := $(PARTITIONS) rsq_top
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# The partitions are built in PARTITION_BUILD and the top in BUILD, so a top trial in another
# folder runs on the partitions' own abstracts.
PARTITION_BUILD ?= $(abspath $(BUILD))
export PARTITION_BUILD
level_build = $(if $(filter rsq_top,$(1)),$(BUILD),$(PARTITION_BUILD))

# CONTENT KEYS
# Each stage is named by a hash of its scripts, its sources, its settings and the key of the
# stage before it. A checkout laid anew keeps every key, so make reruns a stage only when the
# content behind it changed, never for a file's date.
content_key = $(firstword $(shell (echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null) | sha1sum))

floorplan_script = flow/floorplan_$(patsubst rsq_%,%,$(1)).tcl
pdn_script = $(if $(filter rsq_top,$(1)),flow/pdn_top.tcl,flow/pdn_partition.tcl)

# Synthesis reads the sources that the level's design file lists, so its key takes those alone.
design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

define level_keys
$(1)_synth_key := $$(call content_key,$(1),designs/$(1).json $(call design_sources,$(1)) flow/synth.tcl)
$(1)_floorplan_key := $$(call content_key,$$($(1)_synth_key) $(2),flow/common.tcl $(call floorplan_script,$(1)) $(if $(filter rsq_top,$(1)),flow/wake_terms.tcl))
$(1)_scan_key := $$(call content_key,$$($(1)_floorplan_key) scan=$(SCAN),flow/common.tcl flow/scan.tcl)
$(1)_pdn_key := $$(call content_key,$$($(1)_scan_key),flow/common.tcl $(call pdn_script,$(1)))
$(1)_place_key := $$(call content_key,$$($(1)_pdn_key) density=$(PLACE_DENSITY) repair=$(REPAIR_SETUP),flow/common.tcl flow/place.tcl flow/spares.tcl flow/scan_chains.tcl constraints/$(1)_func.sdc)
endef

# STAGES AFTER PLACEMENT
define route_keys
$(1)_cts_key := $$(call content_key,$$($(1)_place_key),flow/common.tcl flow/corners.tcl flow/cts.tcl $(if $(filter rsq_top,$(1)),flow/cts_top.tcl flow/clock_leaves.tcl))
$(1)_grt_key := $$(call content_key,$$($(1)_cts_key),flow/common.tcl flow/corners.tcl flow/grt.tcl flow/congestion.py $(if $(filter rsq_top,$(1)),flow/grt_top.tcl))
$(1)_route_key := $$(call content_key,$$($(1)_grt_key),flow/common.tcl flow/corners.tcl flow/route.tcl)
$(1)_eco_key := $$(call content_key,$$($(1)_route_key),flow/common.tcl flow/corners.tcl flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/clock_leaves.tcl $(if $(filter rsq_top,$(1)),flow/eco_top.tcl flow/partition_registers.tcl))
$(1)_finish_key := $$(call content_key,$$($(1)_eco_key),flow/common.tcl flow/corners.tcl flow/finish.tcl flow/stream.py)
$(1)_abstract_key := $$(call content_key,$$($(1)_finish_key),flow/common.tcl flow/abstract.tcl)
$(1)_picture_key := $$(call content_key,$$($(1)_finish_key),flow/picture.py)
endef

# The top is built on the routed partitions, so its keys follow their abstracts.
$(foreach level,$(PARTITIONS),$(eval $(call level_keys,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call route_keys,$(level))))
$(eval $(call level_keys,rsq_top,$(rsq_bank_abstract_key) $(rsq_seq_abstract_key)))
$(eval $(call route_keys,rsq_top))

stamp = $(call level_build,$(1))/$(1)/stamps/$(2).$($(1)_$(2)_key)

# Runs a stage: its old stamps go first, so a stage that fails leaves none behind.
define run_stage
	@mkdir -p $(call level_build,$(1))/$(1)/stamps
	@rm -f $(call level_build,$(1))/$(1)/stamps/$(2).*
	@echo "$(1): $(2) ($($(1)_$(2)_key))"
	LEVEL=$(1) BUILD=$(call level_build,$(1)) PARTITION_BUILD=$(PARTITION_BUILD) THREADS=$(THREADS) \
	  FUNC_SDC=constraints/$(1)_func.sdc PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_SETUP=$(REPAIR_SETUP) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" -o $(call level_build,$(1))/$(1)/$(3).time \
	  $(4) > $(call level_build,$(1))/$(1)/$(3).log 2>&1 || { tail -20 $(call level_build,$(1))/$(1)/$(3).log; exit 1; }
	@cat $(call level_build,$(1))/$(1)/$(3).time
	@touch $$@
endef

openroad_run = $(OPENROAD) -exit -no_init -threads $(THREADS) $(1)

# STAGES
define level_rules
$(call stamp,$(1),synth):
	$(call run_stage,$(1),synth,1_synth,$(YOSYS) -q -c flow/synth.tcl)

$(call stamp,$(1),floorplan): | $(call stamp,$(1),synth) $(2)
	$(call run_stage,$(1),floorplan,2_floorplan,$(call openroad_run,$(call floorplan_script,$(1))))

# With SCAN=0 the floorplan passes unchanged, for floorplan trials before scan exists.
$(call stamp,$(1),scan): | $(call stamp,$(1),floorplan)
	$(call run_stage,$(1),scan,3_scan,$(if $(filter 0,$(SCAN)),cp $(call level_build,$(1))/$(1)/2_floorplan.odb $(call level_build,$(1))/$(1)/3_scan.odb,$(call openroad_run,flow/scan.tcl)))

$(call stamp,$(1),pdn): | $(call stamp,$(1),scan)
	$(call run_stage,$(1),pdn,4_pdn,$(call openroad_run,$(call pdn_script,$(1))))

$(call stamp,$(1),place): | $(call stamp,$(1),pdn)
	$(call run_stage,$(1),place,5_place,$(call openroad_run,flow/place.tcl))

$(call stamp,$(1),cts): | $(call stamp,$(1),place)
	$(call run_stage,$(1),cts,6_cts,$(call openroad_run,$(if $(filter rsq_top,$(1)),flow/cts_top.tcl,flow/cts.tcl)))

# The global route runs in the GUI build without a display, which is what dumps the congestion
# map for the picture.
$(call stamp,$(1),grt): | $(call stamp,$(1),cts)
	$(call run_stage,$(1),grt,7_grt,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit -no_init -threads $(THREADS) $(if $(filter rsq_top,$(1)),flow/grt_top.tcl,flow/grt.tcl))

$(call stamp,$(1),route): | $(call stamp,$(1),grt)
	$(call run_stage,$(1),route,8_route,$(call openroad_run,flow/route.tcl))

# The last setup, hold and slew misses of the extracted routing are mended on the routed
# database, which passes unchanged when there are none.
$(call stamp,$(1),eco): | $(call stamp,$(1),route)
	$(call run_stage,$(1),eco,8_eco,$(call openroad_run,$(if $(filter rsq_top,$(1)),flow/eco_top.tcl,flow/eco.tcl)))

$(call stamp,$(1),finish): | $(call stamp,$(1),eco)
	$(call run_stage,$(1),finish,9_final,$(call openroad_run,flow/finish.tcl))

# One openroad session for each corner's view; the slow session also writes the LEF.
$(call stamp,$(1),abstract): | $(call stamp,$(1),finish)
	$(call run_stage,$(1),abstract,abstract_slow,env CORNER=slow $(call openroad_run,flow/abstract.tcl))
	$(call run_stage,$(1),abstract,abstract_fast,env CORNER=fast $(call openroad_run,flow/abstract.tcl))
	$(call run_stage,$(1),abstract,abstract_typical,env CORNER=typical $(call openroad_run,flow/abstract.tcl))

$(call stamp,$(1),picture): | $(call stamp,$(1),finish)
	$(call run_stage,$(1),picture,picture,$(PYTHON) flow/picture.py $(call level_build,$(1))/$(1)/9_final.def $(call level_build,$(1))/$(1)/9_final.png \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x28,--lef $(PLATFORM_LEF)/$(lef).lef) \
	  $(if $(2),$(foreach partition,$(PARTITIONS),--lef $(PARTITION_BUILD)/$(partition)/$(partition).lef)))
endef

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level))))
$(eval $(call level_rules,rsq_top,$(foreach partition,$(PARTITIONS),$(call stamp,$(partition),abstract))))

# TARGETS
.PHONY: synth floorplan scan pdn place cts grt route eco finish abstract picture check_floorplan flow_keys
$(foreach stage,synth floorplan scan pdn place cts grt route eco finish abstract picture,$(eval $(stage): $(call stamp,$(LEVEL),$(stage))))

# The check always runs, since it judges the placed database as it stands.
check_floorplan: place
	LEVEL=$(LEVEL) BUILD=$(call level_build,$(LEVEL)) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(call level_build,$(LEVEL))/$(LEVEL)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(check|FAIL|PASS)' $(call level_build,$(LEVEL))/$(LEVEL)/check_floorplan.log; exit $$status

flow_keys:
	@$(foreach level,$(LEVELS),$(foreach stage,synth floorplan scan pdn place cts grt route eco finish abstract picture,echo "$(level) $(stage) $($(level)_$(stage)_key)";))
