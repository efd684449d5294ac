# Source checks need only the RTL, layout checks read the final databases
# and netlists, and report checks read the sign-off reports as well.
SOURCE_CHECKS := slice_rates
LAYOUT_CHECKS := scan_shift xcheck isolation_sim flat_timing clock_tree vt_share rail_fault_sim clamp_paths gds_cells
REPORT_CHECKS := macro_power ir_budget
CHECKS        ?= $(SOURCE_CHECKS) $(LAYOUT_CHECKS) $(REPORT_CHECKS)
CHECKS_DIR    := $(BUILD)/checks

.PHONY: checks $(CHECKS:%=check-%) check-floorplan-final

# Every check runs even after one fails, and the target fails if any did.
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(CHECKS); do \
		if python3 scripts/$$check.py > $(CHECKS_DIR)/$$check.log 2>&1; then echo "PASS $$check"; \
		else tail -n 8 $(CHECKS_DIR)/$$check.log; echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

$(CHECKS:%=check-%): check-%:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/$*.py

# floorplan and scan targets of both routed levels
check-floorplan-final:
	python3 scripts/check_floorplan.py --level rob_slice --final
	python3 scripts/check_floorplan.py --level rob_top --final
