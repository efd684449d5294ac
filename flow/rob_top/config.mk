PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR   := $(PROJECT_DIR)/build/rob_slice

export PLATFORM         = asap7
export DESIGN_NAME      = rob_top
export DESIGN_NICKNAME  = rob_top

# synthesis, with the slice as a black box
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE        ?= $(PROJECT_DIR)/flow/constraints/rob_top.sdc
export SYNTH_BLACKBOXES         = rob_slice
export SYNTH_CANONICALIZE_TCL   = $(PROJECT_DIR)/flow/scripts/synth_blackbox.tcl
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0
export ADDER_MAP_FILE           =
export CORNER                   = WC
export ASAP7_USE_VT            ?= RVT LVT SLVT

# The platform assigns DONT_USE_CELLS unconditionally after this file is read.
# DFFHQx4 is barred because it has no scan twin, so every flop maps to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# macros, and the slice as placed
# The slice's register file is listed too, because the black-boxed slice is
# still parsed and names it.
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS  = $(MACRO_DIR)/lef/fakeram7_2048x39.lef \
                          $(MACRO_DIR)/lef/fakeregfile_32x46.lef \
                          $(MACRO_DIR)/lef/fakeregfile_128x64.lef \
                          $(SLICE_DIR)/rob_slice.lef
export ADDITIONAL_LIBS  = $(MACRO_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                          $(MACRO_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                          $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# corners
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_DIR)/rob_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_DIR)/rob_slice_fast.lib

# floorplan
export UPF_FILE           = $(PROJECT_DIR)/flow/rob.upf
export CHANNEL_WIDTH      = 8.64
export BUMP_PITCH         = 50
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

# placement
export SUPPLY_NETS        = VDD VDDR VSS
export PLACE_DENSITY      = 0.60
# margins in ps, the platform's time unit
# Release 1.0's timing ECO repaired the top's hold to its 10 ps margin and
# signed at +5.5 ps after routing its own buffers, and the top must keep
# release 1.1's +9.6 ps hold and +12.0 ps setup. The route stage therefore
# repairs hold to 22 ps and the ECO to 16 ps, the ECO repairs any routed
# hold under 10 ps or setup under 15 ps, and its hold repair takes no path
# under 15 ps of setup.
export HOLD_SLACK_MARGIN  = 16
export HOLD_SLACK_FLOOR   = 10
export SETUP_SLACK_FLOOR  = 15
export SETUP_SLACK_MARGIN = 0
# The timing ECO reads the constraints again after the extracted parasitics,
# so that port budgets count from the extracted clock arrivals as in the
# sign-off, and repeats its slew and load repair up to four rounds, to a
# slew limit of 290 ps, before and after hold repair.
export ECO_CONSTRAINTS_AFTER_PARASITICS = 1
export ECO_ELECTRICAL_ROUNDS = 4
export ECO_MAX_TRANSITION = 290
