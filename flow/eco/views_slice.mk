# Release 1.1 timing views of the frozen slice, one corner a session, from
# release 1.0's database. They replace the views of flow/scripts/views.tcl
# wherever the top is timed with the slice as a block.
SLICE_VIEWS := $(BUILD)/rob_slice_views

# slowest edge at a slice's core_clk pin in the frozen top, in ps
SLICE_CLOCK_SLEW_slow    := 60
SLICE_CLOCK_SLEW_typical := 56
SLICE_CLOCK_SLEW_fast    := 54

slice_view_stage = $(call orfs,rob_slice) WORK_HOME=$(BUILD)/orfs/rob_slice_views run \
	RUN_SCRIPT=$(CURDIR)/flow/eco/views_slice.tcl RUN_LOG_NAME_STEM=views_slice_$(1) \
	LEVEL_DIR=$(BUILD)/rob_slice SIGNOFF_MODE=func PROJECT_SDC=$(CURDIR)/flow/constraints/rob_slice.sdc \
	CORNERS=$(1) VIEWS_DIR=$(SLICE_VIEWS) VIEW_CLOCK_SLEW=$(SLICE_CLOCK_SLEW_$(1))

.PHONY: slice-views-1.1

slice-views-1.1: $(SLICE_VIEWS)/rob_slice_slow.lib $(SLICE_VIEWS)/rob_slice_typical.lib \
	$(SLICE_VIEWS)/rob_slice_fast.lib

$(SLICE_VIEWS)/rob_slice_%.lib: $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/eco/views_slice.tcl flow/scripts/load.tcl flow/constraints/rob_slice.sdc)
	$(call slice_view_stage,$*)
