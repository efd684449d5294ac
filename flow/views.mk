HANDOFF      := $(BUILD)/handoff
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

.PHONY: views top-views

views: $(SLICE_VIEWS) $(TOP_VIEWS)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF)

# layout, parasitics and power intent
$(HANDOFF)/rob_slice/rob_slice.gds: $(BUILD)/rob_slice/final.gds
	$(call fetch,$<)

$(HANDOFF)/rob_top/rob_top.gds: $(BUILD)/rob_top/final.gds
	$(call fetch,$<)

$(HANDOFF)/rob_slice/rob_slice_%.spef: $(BUILD)/rob_slice/final.gds
	$(call fetch,$(BUILD)/rob_slice/final_$*.spef)

$(HANDOFF)/rob_top/rob_top_%.spef: $(BUILD)/rob_top/final.gds
	$(call fetch,$(BUILD)/rob_top/final_$*.spef)

$(HANDOFF)/%/rob.upf: flow/rob.upf
	$(call fetch,$<)

# netlists
$(HANDOFF)/rob_slice/rob_slice.v $(HANDOFF)/rob_slice/rob_slice_physical.v &: $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(HANDOFF)/rob_slice
	$(call handoff_stage,rob_slice,handoff_netlist)

$(HANDOFF)/rob_top/rob_top.v $(HANDOFF)/rob_top/rob_top_physical.v &: $(BUILD)/rob_top/final.gds \
		$(call sums,flow/scripts/handoff_netlist.tcl)
	mkdir -p $(HANDOFF)/rob_top
	$(call handoff_stage,rob_top,handoff_netlist)

# timing views and abstracts
$(HANDOFF)/rob_slice/rob_slice_%.lib: $(BUILD)/rob_slice/rob_slice_typical.lib
	$(call fetch,$(BUILD)/rob_slice/rob_slice_$*.lib)

$(HANDOFF)/rob_slice/rob_slice.lef: $(BUILD)/rob_slice/rob_slice_typical.lib
	$(call fetch,$(BUILD)/rob_slice/rob_slice.lef)

# The top's views come from the same script, one corner a session, timed
# with the slice's views of the same corner, and their clock tree paths are
# then written again with the slices' own trees. The top's configuration has no
# typical corner, so its list is given here and expanded by the flow's own
# make. The slow session also writes the abstract, and the typical view
# comes last, since the hand-off fetches every corner once it exists.
# slowest edge that the constraints' BUFx4 driving cell gives a clock port, in ps
TOP_CLOCK_SLEW_slow    := 68
TOP_CLOCK_SLEW_typical := 44
TOP_CLOCK_SLEW_fast    := 32

top_view = $(call handoff_stage,rob_top,top_views) CORNERS=$(1) RUN_LOG_NAME_STEM=views_$(1) \
	VIEWS_DIR=$(BUILD)/rob_top VIEW_CLOCK_SLEW=$(TOP_CLOCK_SLEW_$(1)) VIEW_SLEWS='0 10 20 40 80 160 320' \
	VIEW_LOAD_STEP=5 VIEW_CAPACITANCE_RANGE=1 VIEW_ABSTRACT=$(BUILD)/rob_top/rob_top.lef \
	PROJECT_SDC=$(BUILD)/rob_top/handoff_constraints.sdc \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(BUILD)/rob_slice/rob_slice_typical.lib'

$(BUILD)/rob_top/rob_top_%.lib: $(BUILD)/rob_top/final.gds $(BUILD)/rob_slice/rob_slice_typical.lib \
		$(BUILD)/rob_top/handoff_constraints.sdc $(call sums,flow/scripts/views.tcl flow/scripts/top_views.tcl \
		flow/scripts/load.tcl)
	$(call top_view,$*) || { rm -f $@; exit 1; }

$(BUILD)/rob_top/rob_top_fast.lib: $(BUILD)/rob_top/rob_top_slow.lib
$(BUILD)/rob_top/rob_top_typical.lib: $(BUILD)/rob_top/rob_top_fast.lib

top-views: $(BUILD)/rob_top/rob_top_typical.lib

$(HANDOFF)/rob_top/rob_top_%.lib: $(BUILD)/rob_top/rob_top_typical.lib
	$(call fetch,$(BUILD)/rob_top/rob_top_$*.lib)

$(HANDOFF)/rob_top/rob_top.lef: $(BUILD)/rob_top/rob_top_typical.lib
	$(call fetch,$(BUILD)/rob_top/rob_top.lef)

# constraints by mode, each checked alone against the netlist in a fresh sta
$(HANDOFF)/rob_slice/rob_slice_%.sdc: $(BUILD)/rob_slice/final.gds $(HANDOFF)/rob_slice/rob_slice.v \
		$(call sums,flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl flow/constraints/rob_slice.sdc)
	$(call handoff_stage,rob_slice,handoff_sdc) SIGNOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_sdc_$*

# The top's views and mode constraints read the files that its sign-off
# gives every mode, as one file. It is rewritten only when its content
# changes, so that a new list of files writes the views again.
TOP_SDCS ?= flow/constraints/rob_top.sdc

$(BUILD)/rob_top/handoff_constraints.sdc: FORCE
	cat $(TOP_SDCS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/rob_top/rob_top_%.sdc: $(BUILD)/rob_top/final.gds $(HANDOFF)/rob_top/rob_top.v \
		$(HANDOFF)/rob_slice/rob_slice_slow.lib $(BUILD)/rob_top/handoff_constraints.sdc \
		$(call sums,flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl)
	$(call handoff_stage,rob_top,handoff_sdc) SIGNOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_sdc_$* \
		PROJECT_SDC=$(BUILD)/rob_top/handoff_constraints.sdc
