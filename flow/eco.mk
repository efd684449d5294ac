# Release 1.1: the rail protection change, made as a functional ECO on the
# routed top of release 1.0. The frozen RTL and bench are copied and patched
# under build/eco/src, the patched RTL is synthesized on its own for the
# equivalence proof, and the ECO stage edits the frozen top's final database.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR     := $(BUILD)/rob_top_eco

include flow/eco/views_slice.mk
include flow/eco/views_top.mk

# the checks that only the ECO's top has
ECO_CHECKS ?= rail_fault_sim clamp_paths gds_cells

ECO_RTL := $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL))

ECO_SYNTH_HOME := $(BUILD)/orfs/rob_top_eco
ECO_NETLIST    := $(ECO_SYNTH_HOME)/results/asap7/rob_top/base/1_2_yosys.v

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/patched

# The copy is made afresh each time and kept only where its content changed,
# so that a new or removed patch is seen and an unchanged one redoes nothing.
$(ECO_SRC)/patched: FORCE
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	if [ -f $@ ] && diff -r -q -x patched $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
		rm -rf $(ECO_SRC).new; \
	else \
		rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); touch $@; \
	fi

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(ECO_SRC)/patched $(call sums,flow/rob_top/config.mk flow/constraints/rob_top.sdc \
		flow/scripts/synth_blackbox.tcl)
	$(call orfs,rob_top) WORK_HOME=$(ECO_SYNTH_HOME) VERILOG_FILES="$(ECO_RTL)" $(ECO_NETLIST)
	mkdir -p $(@D)
	cp $(ECO_NETLIST) $@

# the ECO stage on the frozen top's final database
ECO_THREADS ?= 8
# The ECO's stages time the slices with the corrected views.
eco_stage = $(call orfs,rob_top) WORK_HOME=$(ECO_SYNTH_HOME) NUM_CORES=$(ECO_THREADS) run \
	RUN_SCRIPT=$(CURDIR)/flow/eco/$(1).tcl RUN_LOG_NAME_STEM=$(1) LEVEL_DIR=$(ECO_DIR) \
	SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rob_slice_slow.lib' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rob_slice_fast.lib' \
	FROZEN_DIR=$(BUILD)/rob_top ECO_STITCH=$(ECO_DIR)/stitch.tcl SIGNOFF_MODE=func \
	ECO_SDC=$(CURDIR)/flow/constraints/rob_top_eco.sdc \
	PROJECT_SDC=$(CURDIR)/flow/constraints/rob_top.sdc

.PHONY: eco-route eco-repair eco-final

eco-route: $(ECO_DIR)/routed.odb
eco-repair: $(ECO_DIR)/repaired.odb
eco-final: $(ECO_DIR)/final.gds

$(ECO_DIR)/stitch.tcl: $(call sums,eco/rail_protection_logic.v flow/eco/rail_map.txt flow/eco/stitch.py)
	mkdir -p $(@D)
	python3 flow/eco/stitch.py --logic eco/rail_protection_logic.v --map flow/eco/rail_map.txt \
		--work $(ECO_DIR)/stitch --out $@

$(ECO_DIR)/routed.odb: $(BUILD)/rob_top/final.gds $(ECO_DIR)/stitch.tcl \
		$(call sums,flow/eco/rail_eco.tcl flow/eco/route_procs.tcl)
	$(call eco_stage,rail_eco)

# hold and setup misses left after the route are repaired on its extracted parasitics
$(ECO_DIR)/repaired.odb: $(ECO_DIR)/routed.odb $(SLICE_VIEWS)/rob_slice_slow.lib $(SLICE_VIEWS)/rob_slice_fast.lib \
		$(call sums,flow/eco/rail_repair.tcl flow/eco/route_procs.tcl flow/constraints/rob_top_eco.sdc)
	$(call eco_stage,rail_repair)

$(ECO_DIR)/final.gds: $(ECO_DIR)/repaired.odb $(BUILD)/rob_slice/final.gds \
		$(call sums,flow/eco/rail_final.tcl flow/eco/stream.tcl flow/eco/stream.py flow/constraints/rob_top_eco.sdc)
	$(call eco_stage,rail_final) SLICE_GDS=$(BUILD)/rob_slice/final.gds

# Release 1.1: the frozen levels are rebuilt, the slice is judged while the
# top and its ECO are built, and the ECO's top is judged, checked and handed
# off. Release 1.0's top keeps a sign-off target of its own (signoff-top-1.0),
# since running it here as well would take the build past six hours.
.PHONY: signoff signoff-top-1.0

signoff:
	$(MAKE) --no-print-directory slice-views
	mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/rob_slice.toml --out $(BUILD)/signoff/rob_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/logs/signoff_rob_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory slice-views-1.1 eco-synth eco-final || status=1; \
	wait $$slice || status=1; \
	tail -n 40 $(BUILD)/logs/signoff_rob_slice.log; \
	$(MAKE) --no-print-directory checks TOP_LEVEL=rob_top_eco CHECKS="$(LAYOUT_CHECKS) $(ECO_CHECKS)" \
		> $(BUILD)/logs/layout_checks_eco.log 2>&1 & layout=$$!; \
	signoff run signoff/rob_top_eco.toml --out $(BUILD)/signoff/rob_top_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		|| status=1; \
	wait $$layout || status=1; \
	cat $(BUILD)/logs/layout_checks_eco.log; \
	$(MAKE) --no-print-directory checks TOP_LEVEL=rob_top_eco CHECKS="$(REPORT_CHECKS)" || status=1; \
	python3 scripts/check_floorplan.py --level rob_slice --final || status=1; \
	TOP_LEVEL=rob_top_eco python3 scripts/check_floorplan.py --level rob_top --final || status=1; \
	$(MAKE) --no-print-directory views TOP_BUILD=$(ECO_DIR) SLICE_LIB_DIR=$(SLICE_VIEWS) \
		TOP_LIB_DIR=$(TOP_VIEW_DIR) || status=1; \
	exit $$status

signoff-top-1.0:
	$(MAKE) --no-print-directory top-final
	signoff run signoff/rob_top.toml --out $(BUILD)/signoff/rob_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# layout picture of the ECO's top
.PHONY: eco-image
eco-image: $(ECO_DIR)/final.png

$(ECO_DIR)/final.png: $(ECO_DIR)/final.gds $(call sums,flow/scripts/image.tcl flow/scripts/layout_image.py)
	$(call orfs,rob_top) WORK_HOME=$(ECO_SYNTH_HOME) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl \
		RUN_LOG_NAME_STEM=image LEVEL_DIR=$(ECO_DIR) IMAGE_STAGE=final LAYERS="M4 M5 M6 M7" WIDTH=1000 HEIGHT=1000
