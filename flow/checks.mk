# TOP_LEVEL names the top's build and sign-off folders: rob_top for release
# 1.0, rob_top_eco for its ECO, which adds the rail fault simulation. Each top
# keeps its own work folder, so that the runs of the two do not mix.
TOP_LEVEL  ?= rob_top
CHECKS     ?= scan_shift xcheck isolation_sim flat_timing clock_tree vt_share macro_power ir_budget \
	$(if $(filter rob_top,$(TOP_LEVEL)),,rail_fault_sim clamp_paths)
CHECKS_DIR ?= $(BUILD)/checks$(if $(filter rob_top,$(TOP_LEVEL)),,/$(TOP_LEVEL))
check_env   = TOP_LEVEL=$(TOP_LEVEL) CHECKS_WORK=$(CHECKS_DIR)

.PHONY: checks $(CHECKS:%=check-%) check-floorplan-final

# Every check runs even after one fails, and the target fails if any did.
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(CHECKS); do \
		if $(check_env) python3 scripts/$$check.py > $(CHECKS_DIR)/$$check.log 2>&1; then echo "PASS $$check"; \
		else tail -n 8 $(CHECKS_DIR)/$$check.log; echo "FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

$(CHECKS:%=check-%): check-%:
	@mkdir -p $(CHECKS_DIR)
	$(check_env) python3 scripts/$*.py

# floorplan and scan targets of both routed levels
check-floorplan-final:
	$(check_env) python3 scripts/check_floorplan.py --level rob_slice --final
	$(check_env) python3 scripts/check_floorplan.py --level rob_top --final
