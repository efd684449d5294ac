HANDOFF      := $(BUILD)/handoff
# the top handed off: release 1.0's, or the ECO's with TOP_BUILD=$(BUILD)/rob_top_eco
TOP_BUILD    ?= $(BUILD)/rob_top
# the slice's timing views: release 1.0's, or the corrected ones with SLICE_LIB_DIR=$(BUILD)/rob_slice_views
SLICE_LIB_DIR ?= $(BUILD)/rob_slice
VIEW_CORNERS := slow typical fast
SLICE_MODES  := func scan_shift mbist
TOP_MODES    := func slices_off scan_shift mbist

SLICE_VIEWS := $(addprefix $(HANDOFF)/rob_slice/,rob_slice.gds rob_slice.lef rob_slice.v rob_slice_physical.v \
	$(VIEW_CORNERS:%=rob_slice_%.lib) $(VIEW_CORNERS:%=rob_slice_%.spef) $(SLICE_MODES:%=rob_slice_%.sdc) rob.upf)
TOP_VIEWS := $(addprefix $(HANDOFF)/rob_top/,rob_top.gds rob_top.lef rob_top.v rob_top_physical.v \
	$(VIEW_CORNERS:%=rob_top_%.lib) $(VIEW_CORNERS:%=rob_top_%.spef) $(TOP_MODES:%=rob_top_%.sdc) rob.upf)

# Hand-off sessions log under the hand-off folder and only read the stage
# outputs, apart from the top's timing views, which are new files beside them.
handoff_stage = $(call stage,$(1),$(2)) WORK_HOME=$(HANDOFF)/orfs/$(1) HANDOFF=$(HANDOFF) \
	PROJECT_SDC=$(CURDIR)/flow/constraints/$(1).sdc
fetch = mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@

.PHONY: views

views: $(SLICE_VIEWS) $(TOP_VIEWS)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --top-build $(TOP_BUILD)

# layout, parasitics and power intent
$(HANDOFF)/rob_slice/rob_slice.gds: $(BUILD)/rob_slice/final.gds
	$(call fetch,$<)

$(HANDOFF)/rob_top/rob_top.gds: $(TOP_BUILD)/final.gds
	$(call fetch,$<)

$(HANDOFF)/rob_slice/rob_slice_%.spef: $(BUILD)/rob_slice/final.gds
	$(call fetch,$(BUILD)/rob_slice/final_$*.spef)

$(HANDOFF)/rob_top/rob_top_%.spef: $(TOP_BUILD)/final.gds
	$(call fetch,$(TOP_BUILD)/final_$*.spef)

$(HANDOFF)/%/rob.upf: flow/rob.upf
	$(call fetch,$<)

# netlists
$(HANDOFF)/rob_slice/rob_slice.v $(HANDOFF)/rob_slice/rob_slice_physical.v &: $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(HANDOFF)/rob_slice
	$(call handoff_stage,rob_slice,handoff_netlist)

$(HANDOFF)/rob_top/rob_top.v $(HANDOFF)/rob_top/rob_top_physical.v &: $(TOP_BUILD)/final.gds \
		$(call sums,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(HANDOFF)/rob_top
	$(call handoff_stage,rob_top,handoff_netlist) LEVEL_DIR=$(TOP_BUILD)

# timing views and abstracts
$(HANDOFF)/rob_slice/rob_slice_%.lib: $(SLICE_LIB_DIR)/rob_slice_typical.lib
	$(call fetch,$(SLICE_LIB_DIR)/rob_slice_$*.lib)

$(HANDOFF)/rob_slice/rob_slice.lef: $(BUILD)/rob_slice/rob_slice_typical.lib
	$(call fetch,$(BUILD)/rob_slice/rob_slice.lef)

# The top is timed with the slice's Liberty of the same corner. Its
# configuration has no typical corner, so the list is given here and expanded
# by the flow's own make.
$(TOP_BUILD)/rob_top_typical.lib: $(TOP_BUILD)/final.gds $(SLICE_LIB_DIR)/rob_slice_typical.lib \
		$(call sums,flow/scripts/views.tcl flow/constraints/rob_top.sdc)
	for corner in fast slow typical; do \
		$(call handoff_stage,rob_top,views) LEVEL_DIR=$(TOP_BUILD) CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_LIB_DIR)/rob_slice_typical.lib' \
			SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_LIB_DIR)/rob_slice_slow.lib' \
			FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_LIB_DIR)/rob_slice_fast.lib' \
			|| exit 1; \
	done

# the top's timing views and abstract: release 1.0's, or the ECO's with TOP_LIB_DIR=$(BUILD)/rob_top_views
TOP_LIB_DIR ?= $(TOP_BUILD)

$(HANDOFF)/rob_top/rob_top_%.lib: $(TOP_LIB_DIR)/rob_top_typical.lib
	$(call fetch,$(TOP_LIB_DIR)/rob_top_$*.lib)

$(HANDOFF)/rob_top/rob_top.lef: $(TOP_LIB_DIR)/rob_top_typical.lib
	$(call fetch,$(TOP_LIB_DIR)/rob_top.lef)

# constraints by mode, each checked alone against the netlist in a fresh sta
$(HANDOFF)/rob_slice/rob_slice_%.sdc: $(BUILD)/rob_slice/final.gds $(HANDOFF)/rob_slice/rob_slice.v \
		$(call sums,flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl flow/constraints/rob_slice.sdc)
	$(call handoff_stage,rob_slice,handoff_sdc) SIGNOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_sdc_$*

# The ECO's top is signed with its own exception file after release 1.0's
# constraints, so its hand-off reads the two as one file.
TOP_SDCS := flow/constraints/rob_top.sdc $(if $(filter $(BUILD)/rob_top_eco,$(TOP_BUILD)),flow/constraints/rob_top_eco.sdc)

# rewritten only when its content changes, so that a top handed off with
# the other list of files is written again
$(TOP_BUILD)/handoff_constraints.sdc: FORCE
	cat $(TOP_SDCS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/rob_top/rob_top_%.sdc: $(TOP_BUILD)/final.gds $(HANDOFF)/rob_top/rob_top.v \
		$(HANDOFF)/rob_slice/rob_slice_slow.lib $(TOP_BUILD)/handoff_constraints.sdc \
		$(call sums,flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl)
	$(call handoff_stage,rob_top,handoff_sdc) LEVEL_DIR=$(TOP_BUILD) SIGNOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_sdc_$* \
		PROJECT_SDC=$(TOP_BUILD)/handoff_constraints.sdc
