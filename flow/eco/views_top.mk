# Release 1.1 timing views of the ECO's top, one corner a session. They
# replace the top's views of flow/scripts/views.tcl in the hand-off.
TOP_VIEW_DIR := $(BUILD)/rob_top_views

# slowest edge that the constraints' BUFx4 driving cell gives a clock port, in ps
TOP_CLOCK_SLEW_slow    := 68
TOP_CLOCK_SLEW_typical := 44
TOP_CLOCK_SLEW_fast    := 32

top_view_stage = $(call orfs,rob_top) WORK_HOME=$(BUILD)/orfs/rob_top_views run \
	RUN_SCRIPT=$(CURDIR)/flow/eco/views_top.tcl RUN_LOG_NAME_STEM=views_top_$(1) \
	LEVEL_DIR=$(ECO_DIR) SIGNOFF_MODE=func CORNERS=$(1) VIEWS_DIR=$(TOP_VIEW_DIR) \
	VIEW_CLOCK_SLEW=$(TOP_CLOCK_SLEW_$(1)) \
	PROJECT_SDC=$(CURDIR)/flow/constraints/rob_top.sdc ECO_SDC=$(CURDIR)/flow/constraints/rob_top_eco.sdc \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rob_slice_typical.lib' \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rob_slice_slow.lib' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rob_slice_fast.lib'

.PHONY: top-views-1.1

top-views-1.1: $(TOP_VIEW_DIR)/rob_top_slow.lib $(TOP_VIEW_DIR)/rob_top_typical.lib $(TOP_VIEW_DIR)/rob_top_fast.lib

# The slow session also writes the abstract. The typical view comes last,
# since the hand-off fetches every corner once it exists.
$(TOP_VIEW_DIR)/rob_top_%.lib: $(ECO_DIR)/final.gds $(SLICE_VIEWS)/rob_slice_%.lib \
		$(call sums,flow/eco/views_top.tcl flow/scripts/load.tcl flow/constraints/rob_top.sdc \
		flow/constraints/rob_top_eco.sdc)
	$(call top_view_stage,$*)

$(TOP_VIEW_DIR)/rob_top_typical.lib: $(TOP_VIEW_DIR)/rob_top_slow.lib $(TOP_VIEW_DIR)/rob_top_fast.lib
