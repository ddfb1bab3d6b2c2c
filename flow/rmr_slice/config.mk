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
export POST_TAPCELL_TCL = $(FLOW_DIR)/rmr_slice/tapcell_post.tcl
export PDN_TCL = $(FLOW_DIR)/rmr_slice/pdn.tcl
export MAX_ROUTING_LAYER = M5
export MIN_ROUTING_LAYER = M2

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rmr_slice/scan.tcl

# clock tree
# The slice's own hooks hang the SRAM clocks on the register tree with a
# written lead and give the trunk a wider spacing rule.
export PRE_CTS_TCL = $(FLOW_DIR)/rmr_slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rmr_slice/cts_post.tcl
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
# The tree's own steps and the repair after it time the tree on global-route
# parasitics (flow/rmr_slice/cts_post.tcl): clock nets across the header
# store column run round its ends
export RMR_CTS_GLOBAL_ROUTE = 1
export RMR_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export RMR_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# routing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rmr_slice/final_pre.tcl

# ECO (flow/eco.tcl): with RMR_ECO_LATE_SUBTREE set, a clock subtree whose
# registers all arrive after the mean, the latest more than that many ps
# after it, is fed from one level up. The step is off: since the tree step
# times the tree on global routes, slice run 29's routed tree passes the port
# skew limit before the ECO, and the step still moved a subtree 19 to 37 ps
# late, after which the repair found hold misses on 1,800 endpoints (-51.5
# ps) and put in 1,209 hold buffers.
export RMR_ECO_LATE_SUBTREE =
# A scan chain whose last flop arrives more than this many ps after the mean
# takes a flop near the mean as its end (flow/eco.tcl)
export RMR_ECO_CHAIN_END = 30
# A clock gate whose latest register arrives more than this many ps after
# the mean takes the ICGx4 of its family (flow/eco.tcl)
export RMR_ECO_GATE_LATE = 38
# A clock gate whose registers' mean arrives more than this many ps after the
# ungated registers' loses delay buffers of its chain (flow/eco.tcl)
export RMR_ECO_GATE_CHAIN_TOLERANCE = 10
# Detailed route attempts of each ECO pass and their iterations
# (flow/eco_droute.tcl): slice run 22e, the second ECO pass, sat at 4 markers from its
# 33rd iteration on with the default of 64, single iterations taking over
# 16 minutes; it ran with these settings. A third attempt follows an attempt
# that stops on a pin without access (DRT-1231) or leaves markers
export RMR_ECO_ROUTE_END_ITER = 30
export RMR_ECO_ROUTE_ATTEMPTS = 3
# A further attempt also routes again the nets of every cell within this
# many um of a marker (flow/eco_droute.tcl)
export RMR_ECO_ROUTE_HALO = 3
# With RMR_ECO_ROUTE_SESSIONS = 1 each attempt routes in a session of its own
# (flow/eco_route.tcl). It is off: on slice run 29 (run 29b) its first pass
# routed to 0 markers in two sessions, but the second pass then stopped in
# repair_design (RSZ-0074 on 50 nets whose global routes reach only some of
# their pins), while the attempts in one session, with the second pass as
# the new session, gave the run that passes sign-off
export RMR_ECO_ROUTE_SESSIONS = 0
# The ECO's detailed route keeps every wire but the changed nets'
# (flow/eco.tcl): on slice run 25 a route of every net afresh stood at 4
# markers where the base route had ended clean
export RMR_ECO_KEEP_WIRES = 1
