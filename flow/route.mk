ROUTE_THREADS  ?= 8
SIGNOFF_JOBS   ?= 6

route_stage = $(call stage,$(1),$(2)) NUM_CORES=$(ROUTE_THREADS) \
	PROJECT_SDC=$(CURDIR)/flow/constraints/$(1).sdc

.PHONY: slice-cts slice-route slice-eco slice-final slice-views top-cts top-route top-eco top-final signoff-1.0

slice-cts: $(BUILD)/rob_slice/cts.odb
slice-route: $(BUILD)/rob_slice/routed.odb
slice-eco: $(BUILD)/rob_slice/eco.odb
slice-final: $(BUILD)/rob_slice/final.gds
slice-views: $(BUILD)/rob_slice/rob_slice_typical.lib

top-cts: $(BUILD)/rob_top/cts.odb
top-route: $(BUILD)/rob_top/routed.odb
top-eco: $(BUILD)/rob_top/eco.odb
top-final: $(BUILD)/rob_top/final.gds

# clock tree, routing, timing ECO and stream-out of either level
$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb $(call sums,flow/scripts/cts.tcl)
	$(call route_stage,$*,cts)

$(BUILD)/%/routed.odb: $(BUILD)/%/cts.odb $(call sums,flow/scripts/route.tcl flow/scripts/gate_keepout.tcl)
	$(call route_stage,$*,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/routed.odb $(call sums,flow/scripts/eco.tcl flow/scripts/gate_keepout.tcl)
	$(call route_stage,$*,eco)

# the top's ECO also reads its list of cells to mirror or move
$(BUILD)/rob_top/eco.odb: $(call sums,flow/rob_top/eco_cells.tcl)

$(BUILD)/%/final.gds: $(BUILD)/%/eco.odb $(call sums,flow/scripts/final.tcl)
	$(call route_stage,$*,final)

# The top's tree is balanced to the latency of the routed slice, and its port
# registers are then brought near their mean arrival. Its stream takes in the
# slice's layout.
$(BUILD)/rob_top/cts.odb: $(BUILD)/rob_top/placed.odb $(BUILD)/rob_slice/rob_slice_typical.lib \
		$(call sums,flow/scripts/cts.tcl flow/scripts/slice_clock.tcl flow/scripts/port_clock.tcl)
	$(call route_stage,rob_top,cts)
	$(call route_stage,rob_top,port_clock) || { rm -f $@; exit 1; }

$(BUILD)/rob_top/final.gds: $(BUILD)/rob_top/eco.odb $(BUILD)/rob_slice/final.gds $(call sums,flow/scripts/final.tcl)
	$(call route_stage,rob_top,final) SLICE_GDS=$(BUILD)/rob_slice/final.gds

# slice views from the routed slice, one corner a session
$(BUILD)/rob_slice/rob_slice_typical.lib: $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/scripts/views.tcl flow/constraints/rob_slice.sdc)
	for corner in fast slow typical; do \
		$(call route_stage,rob_slice,views) CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Release 1.0's sign-off of the frozen levels. Every level is judged in full,
# and every check runs even when an earlier one has failed. The slice is judged while the top is routed, and the
# checks that read no sign-off report run beside the top's sign-off. The top
# is placed only after the slice's views, because the routed slice's abstract
# differs from the placed one and would send the top back to its floorplan.
SIGNOFF_FLAGS ?=
LAYOUT_CHECKS := scan_shift xcheck isolation_sim flat_timing clock_tree vt_share
REPORT_CHECKS := macro_power ir_budget

signoff-1.0:
	$(MAKE) --no-print-directory slice-views
	mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/rob_slice.toml --out $(BUILD)/signoff/rob_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/logs/signoff_rob_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$slice || status=1; \
	tail -n 40 $(BUILD)/logs/signoff_rob_slice.log; \
	$(MAKE) --no-print-directory checks CHECKS="$(LAYOUT_CHECKS)" > $(BUILD)/logs/layout_checks.log 2>&1 & layout=$$!; \
	signoff run signoff/rob_top.toml --out $(BUILD)/signoff/rob_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$layout || status=1; \
	cat $(BUILD)/logs/layout_checks.log; \
	$(MAKE) --no-print-directory checks CHECKS="$(REPORT_CHECKS)" || status=1; \
	python3 scripts/check_floorplan.py --level rob_slice --final || status=1; \
	python3 scripts/check_floorplan.py --level rob_top --final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# layout pictures of the routed levels
$(BUILD)/%/final.png: $(BUILD)/%/final.gds $(call sums,flow/scripts/image.tcl flow/scripts/layout_image.py)
	$(call stage,$*,image) IMAGE_STAGE=final LAYERS="M4 M5 M6 M7" WIDTH=1000 HEIGHT=1000
