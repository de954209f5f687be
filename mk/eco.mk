# RESPIN ECOS
# Each change is a script on the placed base bank, which stays as the flow wrote it. The script
# fails when the change takes more than 30 spare cells or any instance differs from the base.
ECO_DIR = $(BUILD)/eco
ECO_BASE = $(call level_build,rsq_bank)/rsq_bank/5_place.odb

.PHONY: eco_a eco_b eco_sim_a eco_sim_b eco_sim_ab

eco_a eco_b: eco_%:
	@$(MAKE) --no-print-directory place LEVEL=rsq_bank
	@mkdir -p $(ECO_DIR)
	@echo "rsq_bank: change $* on $(ECO_BASE)"
	@ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) /usr/bin/time -f "eco_$*: %e s, %M kB" -o $(ECO_DIR)/eco_$*.time \
	  $(call openroad_run,scripts/eco_change_$*.tcl) > $(ECO_DIR)/eco_$*.log 2>&1; status=$$?; \
	  grep '^eco: \(spare\|placement\)' $(ECO_DIR)/eco_$*.log; \
	  [ $$status = 0 ] || { tail -5 $(ECO_DIR)/eco_$*.log; exit 1; }
	@cat $(ECO_DIR)/eco_$*.time

# The patches go to a copy of the sources, and the copy runs the testbench. The respin that
# carries both changes applies B on top of A.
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
