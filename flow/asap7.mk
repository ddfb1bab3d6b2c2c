# Settings that both levels share

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# SRAM views
SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS += $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the typical timing view of the slice only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export RMR_MODE = flow
# Flat timing reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# floorplan
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
# The macros are placed by script, so the macro placer only sees them fixed.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# placement
export SKIP_REPORT_METRICS = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
# Timing is repaired in the tree step's POST hook, once the SDC has been read
# again with port budgets against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
