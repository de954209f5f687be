# IDLE POWER
# The check reads each level's final netlist and typical parasitics from its sign-off run.
# POWER_STAGE=synth takes the synthesized netlists without parasitics, for early figures.
POWER_STAGE ?= final
POWER_OUT ?= $(BUILD)/idle_power
POWER_ARGS ?=
POWER_SDC ?= constraints/rsq_top_func.sdc

power_netlist = $(if $(filter synth,$(POWER_STAGE)),$(call level_build,$(1))/$(1)/1_synth.v,$(SIGNOFF_OUT)/$(1)/layout/final.v)
power_spef = $(if $(filter synth,$(POWER_STAGE)),,$(SIGNOFF_OUT)/$(1)/parasitics/TT.spef)
$(foreach level,$(LEVELS),$(eval POWER_NETLIST_$(level) ?= $$(call power_netlist,$(level))))
$(foreach level,$(LEVELS),$(eval POWER_SPEF_$(level) ?= $$(call power_spef,$(level))))

.PHONY: idle_power
idle_power: $(if $(filter synth,$(POWER_STAGE)),$(foreach level,$(LEVELS),$(call stamp,$(level),synth)))
	$(PYTHON) scripts/idle_power.py --out $(POWER_OUT) --sdc $(POWER_SDC) \
	  $(foreach level,$(LEVELS),--netlist $(level)=$(POWER_NETLIST_$(level)) $(if $(POWER_SPEF_$(level)),--spef $(level)=$(POWER_SPEF_$(level)))) \
	  $(POWER_ARGS)
