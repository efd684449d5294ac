PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = asap7
export DESIGN_NAME      = rob_slice
export DESIGN_NICKNAME  = rob_slice

# synthesis
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE        ?= $(PROJECT_DIR)/flow/constraints/rob_slice.sdc
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0
export ADDER_MAP_FILE           =
export CORNER                   = WC
export ASAP7_USE_VT            ?= RVT LVT SLVT
ifneq ($(ENGINES),)
export VERILOG_TOP_PARAMS       = ENGINES $(ENGINES)
endif

# The platform assigns DONT_USE_CELLS unconditionally after this file is read.
# DFFHQx4 is barred because it has no scan twin, so every flop maps to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# macros
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS  = $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# corners
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export TARGET_UTILIZATION = 56
export CORE_ASPECT        = 1.6
export GROWTH_FACTOR      = 1.13
export MACRO_HALO         = 1.0
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# placement
export SUPPLY_NETS        = VDD VSS
export PLACE_DENSITY      = 0.62
# margins in ps, the platform's time unit
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
# The flat design must keep release 1.1's hold of +9.0 ps at FF, and the
# slice's paths into its macros lose up to 9 ps of hold from global route to
# the extracted layout. A routed hold under 12 ps is therefore repaired by the
# timing ECO to 14 ps.
export HOLD_SLACK_FLOOR      = 12
export ECO_HOLD_SLACK_MARGIN = 14
