ROUTE_THREADS ?= 8

route_stage = $(call stage,$(1),$(2)) NUM_CORES=$(ROUTE_THREADS) \
	PROJECT_SDC=$(CURDIR)/flow/constraints/$(1).sdc

.PHONY: slice-cts slice-route slice-eco slice-final slice-views top-cts top-route top-eco top-final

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

# A session that stops on a pin without access point (DRT-1231) writes the
# pin to eco_pins.txt, and the stage runs again in a fresh session, at most
# four times in all, while each stop adds a pin.
$(BUILD)/%/eco.odb: $(BUILD)/%/routed.odb $(call sums,flow/scripts/eco.tcl flow/scripts/gate_keepout.tcl)
	rm -f $(BUILD)/$*/eco_pins.txt
	for try in 1 2 3 4; do \
		if $(call route_stage,$*,eco); then exit 0; fi; \
		pins=$$(cat $(BUILD)/$*/eco_pins.txt 2>/dev/null | wc -l); \
		if [ "$$pins" -lt "$$try" ]; then exit 1; fi; \
		echo "eco: try $$try stopped on a pin without access point; running the stage again"; \
	done; exit 1

$(BUILD)/%/final.gds: $(BUILD)/%/eco.odb $(call sums,flow/scripts/final.tcl)
	$(call route_stage,$*,final)

# The top's tree is balanced to the latency of the routed slice, and its port
# registers are then brought near their mean arrival.
$(BUILD)/rob_top/cts.odb: $(BUILD)/rob_top/placed.odb $(BUILD)/rob_slice/rob_slice_typical.lib \
		$(call sums,flow/scripts/cts.tcl flow/scripts/region_clock.tcl flow/scripts/slice_clock.tcl \
		flow/scripts/port_clock.tcl)
	$(call route_stage,rob_top,cts)
	$(call route_stage,rob_top,port_clock) || { rm -f $@; exit 1; }

# The top's stream takes in the slice's layout with one definition of each
# cell. final.tcl streams the top with the slice left empty, and stream.tcl
# then writes the GDS again from the same DEF.
$(BUILD)/rob_top/final.gds: $(BUILD)/rob_top/eco.odb $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/scripts/final.tcl flow/scripts/stream.tcl flow/scripts/stream.py)
	$(call route_stage,rob_top,final) GDS_ALLOW_EMPTY='fake.*|rob_slice'
	$(call route_stage,rob_top,stream) SLICE_GDS=$(BUILD)/rob_slice/final.gds || { rm -f $@; exit 1; }

# Slice views from the routed slice, one corner a session. The top is timed
# with them at every stage, and they are handed off. The slow session also
# writes the routed slice's abstract, and the other corners follow it.
# slowest edge at a slice's core_clk pin in the top, in ps
SLICE_CLOCK_SLEW_slow    := 60
SLICE_CLOCK_SLEW_typical := 56
SLICE_CLOCK_SLEW_fast    := 54

# The slice's inputs keep the model's one capacitance, since flat timing
# checks every path into the slice.
slice_view = $(call route_stage,rob_slice,views) CORNERS=$(1) RUN_LOG_NAME_STEM=views_$(1) \
	VIEWS_DIR=$(BUILD)/rob_slice VIEW_CLOCK_SLEW=$(SLICE_CLOCK_SLEW_$(1)) VIEW_SLEWS='0 40 80 160 320' \
	VIEW_LOAD_STEP=0 VIEW_CAPACITANCE_RANGE=0 VIEW_ABSTRACT=$(BUILD)/rob_slice/rob_slice.lef

$(BUILD)/rob_slice/rob_slice_%.lib: $(BUILD)/rob_slice/final.gds $(BUILD)/rob_slice/rob_slice.lef \
		$(call sums,flow/scripts/views.tcl flow/scripts/load.tcl flow/constraints/rob_slice.sdc)
	$(call slice_view,$*)

$(BUILD)/rob_slice/rob_slice_fast.lib: $(BUILD)/rob_slice/rob_slice_slow.lib
$(BUILD)/rob_slice/rob_slice_typical.lib: $(BUILD)/rob_slice/rob_slice_fast.lib

# layout pictures of the routed levels
$(BUILD)/%/final.png: $(BUILD)/%/final.gds $(call sums,flow/scripts/image.tcl flow/scripts/layout_image.py)
	$(call stage,$*,image) IMAGE_STAGE=final LAYERS="M4 M5 M6 M7" WIDTH=1000 HEIGHT=1000
