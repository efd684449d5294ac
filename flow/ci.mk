CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_DIR     := $(BUILD)/ci
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_SIGNOFF := signoff run -j 5
CI_STEPS   := signoff-slice signoff-top place-slice early-slice floorplan-slice synth-top early-top slice-rates

# Each step logs to build/ci/STEP.log and leaves STEP.pass behind only when it passed.
ci_step = @echo "ci: $(1) started"; \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then touch $@; echo "ci: $(1) passed"; \
	else tail -n 40 $(CI_DIR)/$(1).log; echo "ci: $(1) failed"; exit 1; fi

.PHONY: ci ci-report

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -k -j 4 $(CI_STEPS:%=$(CI_DIR)/%.pass)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory ci-report

ci-report:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
		else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(CI_DIR)/summary; \
	cat $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

# sign-off on the sources
$(CI_DIR)/signoff-slice.pass:
	$(call ci_step,signoff-slice,$(CI_SIGNOFF) signoff/rob_slice.toml --only $(CI_CHECKS) --out $(CI_DIR)/signoff_slice)

$(CI_DIR)/signoff-top.pass:
	$(call ci_step,signoff-top,$(CI_SIGNOFF) signoff/rob_top.toml --only $(CI_CHECKS) --out $(CI_DIR)/signoff_top)

# slice through placement
$(CI_DIR)/place-slice.pass:
	$(call ci_step,place-slice,$(MAKE) --no-print-directory slice-place THREADS=4)

$(CI_DIR)/early-slice.pass: $(CI_DIR)/place-slice.pass
	$(call ci_step,early-slice,$(CI_SIGNOFF) signoff/rob_slice.toml --early $(BUILD)/rob_slice/placed.odb --out $(CI_DIR)/early_slice)

$(CI_DIR)/floorplan-slice.pass: $(CI_DIR)/place-slice.pass
	$(call ci_step,floorplan-slice,python3 scripts/check_floorplan.py --level rob_slice)

# top on its synthesized netlist
$(CI_DIR)/synth-top.pass:
	$(call ci_step,synth-top,$(MAKE) --no-print-directory top-synth THREADS=4)

$(CI_DIR)/early-top.pass: $(CI_DIR)/synth-top.pass
	$(call ci_step,early-top,$(CI_SIGNOFF) signoff/rob_top.toml --early $(BUILD)/rob_top/synth.v --out $(CI_DIR)/early_top)

# the slice's acceptance rates on the RTL
$(CI_DIR)/slice-rates.pass:
	$(call ci_step,slice-rates,env CHECK_THREADS=2 CHECKS_WORK=$(CI_DIR)/checks python3 scripts/slice_rates.py)
