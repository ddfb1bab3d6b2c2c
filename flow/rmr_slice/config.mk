# rmr_slice: one hardened partition, placed four times at the top

export DESIGN_NAME = rmr_slice
export DESIGN_NICKNAME = rmr_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# RTL
RMR_RTL_DIR ?= $(PROJECT_DIR)/rtl
# RMR_SLICE_RTL replaces the slice's own files, for a stand-in during bring-up.
SLICE_RTL = $(sort $(wildcard $(RMR_RTL_DIR)/slice/*.sv))
export VERILOG_FILES = $(sort $(wildcard $(RMR_RTL_DIR)/common/*.sv)) \
                       $(if $(RMR_SLICE_RTL),$(RMR_SLICE_RTL),$(SLICE_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/rmr_slice.sdc
export RMR_SDC = $(SDC_FILE)

# floorplan
export DIE_AREA = 0 0 168.48 108.0
export CORE_AREA = 1.08 1.08 167.4 106.92
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rmr_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rmr_slice/macros.tcl
export PDN_TCL = $(FLOW_DIR)/rmr_slice/pdn.tcl
export MAX_ROUTING_LAYER = M5
export MIN_ROUTING_LAYER = M2

# placement
# The SRAMs cover 30% of the core, and the placer's congestion estimate
# counts their tiles as overflowed whatever it does (28.6% of tiles, the same
# after eight rounds of inflation). Routability mode is off, so congestion is
# judged by global route instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rmr_slice/scan.tcl

# routing
# Global route ends with a few thousand overflows over the node bank and
# header columns (run slice 6). The first full pass routes on regardless, so
# that every remaining fault is measured, and bounds the detailed router.
export ALLOW_CONGESTION = 1
export DETAILED_ROUTE_END_ITERATION = 3
# The global route step is our own (flow/rmr_slice/grt.tcl): it routes once,
# since each incremental route after a repair took about 25 minutes and the
# stock step stops on congestion there. The tree is built without wider
# rules on its nets, which the router dropped one round at a time anyway.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rmr_slice/final_pre.tcl
