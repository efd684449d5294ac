CHECKS     ?= scan_shift xcheck isolation_sim flat_timing clock_tree vt_share macro_power ir_budget
CHECKS_DIR := $(BUILD)/checks

.PHONY: checks $(CHECKS:%=check-%)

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
