# rmr_top: the spine logic and four copies of the placed slice

export DESIGN_NAME = rmr_top
export DESIGN_NICKNAME = rmr_top
include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# RTL
RMR_RTL_DIR ?= $(PROJECT_DIR)/rtl
# The slice's RTL gives its ports only. Synthesis keeps it a black box, and
# placement uses its abstract and timing views.
export VERILOG_FILES = $(sort $(wildcard $(RMR_RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RMR_RTL_DIR)/top/*.sv)) \
                       $(sort $(wildcard $(RMR_RTL_DIR)/slice/*.sv))
export SYNTH_BLACKBOXES = rmr_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/rmr_top.sdc
export RMR_SDC = $(SDC_FILE)

# slice views
# Synthesis reads the slice's RTL as a black box and never its Liberty,
# which lacks the RTL's parameter. From the floorplan on, the corners' lists
# carry the slice's views.
RMR_SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/rmr_slice/views
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/rmr_top/slice_black_box.tcl
ifneq ($(wildcard $(RMR_SLICE_VIEWS)/rmr_slice.lef),)
export ADDITIONAL_LEFS += $(RMR_SLICE_VIEWS)/rmr_slice.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RMR_SLICE_VIEWS)/rmr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RMR_SLICE_VIEWS)/rmr_slice_fast.lib
endif

# floorplan
# The east column sets the height: 1.62 um below the south-east slice, two
# 108 um slices 2 um apart, and the north-east slice 2 um below the 40 um
# keep-out make 261.62 um, and the core takes whole rows (964 of 0.27 um).
# A width of 367.47 um keeps the die near 3:2 (1.40) with two 168.48 um
# slices, the 12 um spine and side strips of 9.2 um.
export DIE_AREA = 0 0 367.47 262.44
export CORE_AREA = 1.08 1.08 366.39 261.36
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rmr_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rmr_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/rmr_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/rmr_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rmr_top/scan.tcl
# The spine's fan-out to the slices is built by script before the stock
# repair, which then leaves its nets alone.
export PRE_RESIZE_TCL = $(FLOW_DIR)/rmr_top/spine_tree.tcl

# clock tree
# The top's own hooks feed the slices from a trunk of their own and delay
# the register tree by the slices' insertion delay.
export PRE_CTS_TCL = $(FLOW_DIR)/rmr_top/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rmr_top/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets

# repair margins
# Top run 15's extraction read 80 pins over the 320 ps slew limit at SS, up
# to 419.2 ps (31% over), on nets that the repair after global routing had
# left within the limit on its estimates: spine repeaters from placement,
# table control gates and the input buffer's scan enable tree. The repair
# at placement and after global routing works 30% below the limits for
# slew and 20% for capacitance.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The same run's routed hold came 10 ps below its repair's estimates (-3.9
# ps at SS on scan_in[17], -2.1 ps at FF between two top registers, after a
# 6 ps margin), so the top repaired hold with 15 ps. Since the top derates
# the slices' views (top run 19), those read hold into the slices at FF
# about 8 ps worse than flat timing and out of them at SS about 2 ps worse,
# and with 15 ps the repair after the tree put 3,668 hold buffers into the
# top, after which the repair at global routing stalled in the global
# router (top run 19b). With 8 ps it put in 2,645, and global routing and
# its repair took 19 minutes (top run 19c); the ECO's hold step takes what
# routing leaves.
export HOLD_SLACK_MARGIN = 8
# Flat timing counts the top's port budgets from the mean clock arrival
# over the slices' registers too, which came 17.6 ps before the top's own
# (643.5 against 661.1 ps at SS, top run 18 on slice run 29): there the
# top's outputs had 15 ps less setup slack than on its own (scan_out[14]
# -3.9 ps). The top repairs setup with 20 ps.
export SETUP_SLACK_MARGIN = 20
# The local ECO's hold step (flow/eco_hold.tcl): endpoints under 5 ps at
# SS or FF get up to four BUFx2 in front of them, so long as setup keeps
# 40 ps on the views, which read setup at the slices' inputs up to 41 ps
# better than flat timing (Integration notes, Flat timing against the
# timing abstract).
# On top run 18 a 10 ps margin put 681 buffers at the slices' spine pins
# and their held route failed; top run 20 missed hold by 6.0 ps on 9
# endpoints after the flow's own repair.
export RMR_ECO_HOLD_MARGIN ?= 5
export RMR_ECO_HOLD_MOST ?= 4
export RMR_ECO_HOLD_SETUP_FLOOR ?= 40
export RMR_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# The local ECO's setup step (flow/eco_setup.tcl): on endpoints under 20 ps,
# the setup margin of the flow, buffers and inverters over 60 ps a stage
# are sized up a step a round, for up to three rounds.
export RMR_ECO_SETUP_MARGIN ?= 20
export RMR_ECO_SETUP_STAGE ?= 60
export RMR_ECO_SETUP_ROUNDS ?= 3

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rmr_top/grt_pre.tcl

# finish
# The slice's GDS is merged in once it is routed. Before that the top's GDS
# holds an empty slice cell.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rmr_top/final_pre.tcl
# Filler cells go in after detailed routing, in the flow's own step. Metal
# density fill stays off, since the platform gives it no rule file
# (FILL_CONFIG) and the step stops without one.
export USE_FILL = 0
RMR_SLICE_GDS ?= $(RMR_SLICE_VIEWS)/rmr_slice.gds
ifneq ($(wildcard $(RMR_SLICE_GDS)),)
export ADDITIONAL_GDS = $(RMR_SLICE_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|rmr_slice
endif
