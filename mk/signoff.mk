# SIGN-OFF
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
STA ?= sta
FINAL_STAGE ?= finish
VT_NETLIST ?= $(SIGNOFF_OUT)/$(LEVEL)/layout/final.v
SYNTH_NETLISTS = $(foreach level,rsq_top $(PARTITIONS),$(BUILD)/$(level)/1_synth.v)
FINAL_NETLISTS = $(foreach level,rsq_top $(PARTITIONS),$(SIGNOFF_OUT)/$(level)/layout/final.v)
# The respin's own checks read the respin sign-off runs: four-state, flat timing and idle power.
RESPIN_FINAL_NETLISTS = $(foreach level,rsq_top $(PARTITIONS),$(SIGNOFF_OUT)/$(level)_respin/layout/final.v)
RESPIN_POWER_VARS = POWER_OUT=$(BUILD)/idle_power_respin POWER_SDC=constraints/rsq_top_respin_func.sdc \
  $(foreach level,$(LEVELS),POWER_NETLIST_$(level)=$(SIGNOFF_OUT)/$(level)_respin/layout/final.v \
    POWER_SPEF_$(level)=$(SIGNOFF_OUT)/$(level)_respin/parasitics/TT.spef)

.PHONY: signoff scan_shift xprop vt_share flat_sta ir_split

# A top's chains pass through the partitions, so their chain tables come first. A SCAN_ODB
# names the database of the level asked for, so the partition runs are given none and read
# their own placed databases.
scan_shift: place $(if $(filter rsq_top,$(LEVEL)),$(foreach partition,$(PARTITIONS),scan_shift-$(partition)))
	LEVEL=$(LEVEL) BUILD=$(call level_build,$(LEVEL)) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/scan_shift.tcl \
	  > $(call level_build,$(LEVEL))/$(LEVEL)/scan_shift.log 2>&1; status=$$?; \
	  grep '^scan_shift:' $(call level_build,$(LEVEL))/$(LEVEL)/scan_shift.log || tail -20 $(call level_build,$(LEVEL))/$(LEVEL)/scan_shift.log; \
	  exit $$status

scan_shift-%:
	$(MAKE) --no-print-directory scan_shift LEVEL=$* SCAN_ODB=

xprop: $(foreach level,rsq_top $(PARTITIONS),$(call stamp,$(level),synth))
	@status=0; \
	  BUILD=$(BUILD) scripts/xprop.sh || status=1; \
	  BUILD=$(BUILD) scripts/xprop.sh --name synth --netlist $(SYNTH_NETLISTS) || status=1; \
	  exit $$status

vt_share:
	tclsh scripts/vt_share.tcl $(VT_NETLIST) $(LEVEL)

flat_sta:
	SIGNOFF_OUT=$(SIGNOFF_OUT) BUILD=$(BUILD) $(STA) -no_splash -exit scripts/flat_sta.tcl

ir_split:
	$(PYTHON) scripts/ir_split.py --signoff-out $(SIGNOFF_OUT)

# Every level is built to GDS (the flow's last stage) from this checkout and then judged: the
# sign-off command at each level, then the project's own scripts on the final databases,
# netlists and IR reports. The two partitions are built side by side, and their sign-off runs go
# beside the top's build. A failing step does not stop the rest, and the last line gives the
# verdict. Each level's scan run reads the database that its sign-off configuration names as odb.
# SIGNOFF OPEN exits 0, but only SIGNOFF PASS is signed off, so each run's verdict line decides.
# The respin follows the base: its build with its scan runs, the sign-off command at each level,
# and on its final netlists the Vt share, the four-state run, flat timing and idle power. The
# hand-off views of each revision follow its checks, and are timed against its sign-off runs;
# their setup and hold arcs are compared with the derated margins of each level's own session.
SIGNOFF_FLAGS ?= --record
# The top's build runs mostly alone once the partitions' sign-off runs end, so it may take more
# threads than each partition; the stage keys do not depend on either count.
TOP_THREADS ?= $(THREADS)
PARTITION_TARGETS = $(foreach partition,$(PARTITIONS),$(foreach stage,$(FINAL_STAGE) abstract picture,$(call stamp,$(partition),$(stage))))

signoff:
	@status=0; failed=""; \
	  $(MAKE) --no-print-directory -j2 $(PARTITION_TARGETS) || { status=1; failed="$$failed partitions"; }; \
	  mkdir -p $(BUILD); \
	  ( $(MAKE) --no-print-directory $(FINAL_STAGE) picture LEVEL=rsq_top THREADS=$(TOP_THREADS) > $(BUILD)/rsq_top_make.log 2>&1; \
	    echo $$? > $(BUILD)/rsq_top_make.status ) & \
	  for level in $(PARTITIONS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/$$level.signoff.log; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/$$level.signoff.log || { status=1; failed="$$failed signoff-$$level"; }; \
	  done; \
	  wait; cat $(BUILD)/rsq_top_make.log; \
	  [ "$$(cat $(BUILD)/rsq_top_make.status)" = 0 ] || { status=1; failed="$$failed $(FINAL_STAGE)-rsq_top"; }; \
	  $(SIGNOFF) run signoff/rsq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/rsq_top.signoff.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/rsq_top.signoff.log || { status=1; failed="$$failed signoff-rsq_top"; }; \
	  for level in $(PARTITIONS) rsq_top; do \
	    database=$$(sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/$$level.toml); \
	    if [ -z "$$database" ]; then \
	      echo "scan_shift: FAIL signoff/$$level.toml names no odb"; status=1; failed="$$failed scan_shift-$$level"; \
	    else \
	      mkdir -p $(BUILD)/$$level; \
	      LEVEL=$$level BUILD=$(BUILD) SCAN_ODB=$$database $(OPENROAD) -exit -no_init -threads $(THREADS) \
	        scripts/scan_shift.tcl > $(BUILD)/$$level/scan_shift.log 2>&1 || { status=1; failed="$$failed scan_shift-$$level"; }; \
	      grep '^scan_shift:' $(BUILD)/$$level/scan_shift.log; \
	    fi; \
	  done; \
	  BUILD=$(BUILD) scripts/xprop.sh || { status=1; failed="$$failed xprop-rtl"; }; \
	  BUILD=$(BUILD) scripts/xprop.sh --name final --netlist $(FINAL_NETLISTS) || { status=1; failed="$$failed xprop-final"; }; \
	  for level in $(PARTITIONS); do \
	    $(MAKE) --no-print-directory check_floorplan LEVEL=$$level || { status=1; failed="$$failed check_floorplan-$$level"; }; \
	  done; \
	  for level in $(PARTITIONS) rsq_top; do \
	    tclsh scripts/vt_share.tcl $(SIGNOFF_OUT)/$$level/layout/final.v $$level || { status=1; failed="$$failed vt_share-$$level"; }; \
	  done; \
	  $(PYTHON) scripts/ir_split.py --signoff-out $(SIGNOFF_OUT) || { status=1; failed="$$failed ir_split"; }; \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) BUILD=$(BUILD) $(STA) -no_splash -exit scripts/flat_sta.tcl || { status=1; failed="$$failed flat_sta"; }; \
	  $(MAKE) --no-print-directory idle_power || { status=1; failed="$$failed idle_power"; }; \
	  $(MAKE) --no-print-directory views || { status=1; failed="$$failed views"; }; \
	  $(MAKE) --no-print-directory views_sta || { status=1; failed="$$failed views_sta"; }; \
	  $(MAKE) --no-print-directory model_margins || { status=1; failed="$$failed model_margins"; }; \
	  $(MAKE) --no-print-directory respin_signoff || { status=1; failed="$$failed respin_signoff"; }; \
	  for level in $(PARTITIONS) rsq_top; do \
	    tclsh scripts/vt_share.tcl $(SIGNOFF_OUT)/$${level}_respin/layout/final.v $$level || { status=1; failed="$$failed vt_share-$${level}_respin"; }; \
	  done; \
	  BUILD=$(BUILD) scripts/xprop.sh --name final_respin --netlist $(RESPIN_FINAL_NETLISTS) || { status=1; failed="$$failed xprop-final_respin"; }; \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) BUILD=$(BUILD) FLAT_REVISION=respin FLAT_OUT=$(BUILD)/flat_sta_respin $(STA) -no_splash -exit scripts/flat_sta.tcl \
	    || { status=1; failed="$$failed flat_sta_respin"; }; \
	  $(MAKE) --no-print-directory idle_power $(RESPIN_POWER_VARS) || { status=1; failed="$$failed idle_power_respin"; }; \
	  $(MAKE) --no-print-directory views REVISION=respin || { status=1; failed="$$failed views_respin"; }; \
	  $(MAKE) --no-print-directory views_sta REVISION=respin || { status=1; failed="$$failed views_sta_respin"; }; \
	  $(MAKE) --no-print-directory model_margins REVISION=respin || { status=1; failed="$$failed model_margins_respin"; }; \
	  if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$failed"; fi; \
	  exit $$status
