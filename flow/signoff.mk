SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6

# Both levels from a clean checkout. The slice is judged while the top is
# built, and the layout checks and the hand-off views run beside the top's
# sign-off. Every step runs even when an earlier one has failed, and the
# target fails if any did.
.PHONY: signoff

signoff:
	mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory slice-views || status=1; \
	signoff run signoff/rob_slice.toml --out $(BUILD)/signoff/rob_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/logs/signoff_rob_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$slice || status=1; \
	tail -n 40 $(BUILD)/logs/signoff_rob_slice.log; \
	$(MAKE) --no-print-directory checks CHECKS="$(SOURCE_CHECKS) $(LAYOUT_CHECKS)" > $(BUILD)/logs/layout_checks.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory views > $(BUILD)/logs/views.log 2>&1 & views=$$!; \
	signoff run signoff/rob_top.toml --out $(BUILD)/signoff/rob_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$layout || status=1; \
	wait $$views || status=1; \
	cat $(BUILD)/logs/layout_checks.log; \
	tail -n 40 $(BUILD)/logs/views.log; \
	$(MAKE) --no-print-directory checks CHECKS="$(REPORT_CHECKS)" || status=1; \
	python3 scripts/check_floorplan.py --level rob_slice --final || status=1; \
	python3 scripts/check_floorplan.py --level rob_top --final || status=1; \
	exit $$status
