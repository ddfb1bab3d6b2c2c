# Implementation targets, included by the project's Makefile

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
# Thread counts. Results repeat exactly only at a fixed count: the slice's
# run 29 was built on 7 threads, and a clean clone on 7 threads
# gave its result again (runs/slice_29.rst). FLOW_CORES sets the top's.
FLOW_CORES ?= 8
SLICE_CORES ?= 7
FLOW_BUILD = $(CURDIR)/build/flow
SLICE_SIGNOFF ?= signoff/rmr_slice.toml
TOP_SIGNOFF ?= signoff/rmr_top.toml

# The platform sets DONT_USE_CELLS itself, so it must come from the command
# line. DFFHQx4 has no scan twin, and the rest is the platform's own list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL_COMMIT=<rev> builds from that commit's RTL, unpacked under build/flow,
# so that edits in progress in the tree never reach a run. The commit is
# resolved once and handed to every recursive make.
ifneq ($(RTL_COMMIT),)
override RTL_COMMIT := $(shell git rev-parse --short $(RTL_COMMIT))
RMR_RTL_DIR = $(FLOW_BUILD)/rtl/$(RTL_COMMIT)
$(shell test -d $(RMR_RTL_DIR) || (mkdir -p $(RMR_RTL_DIR) && git archive $(RTL_COMMIT) rtl | tar -x -m -C $(RMR_RTL_DIR) --strip-components=1))
endif
RTL_SOURCE = $(if $(RMR_RTL_DIR),$(RMR_RTL_DIR),$(CURDIR)/rtl)

# A netlist from other RTL is thrown away, since the stock flow only
# compares file times.
rtl_stamp = mkdir -p $(call results,$(1)) && \
  if [ "$$(cat $(call results,$(1))/rtl_source 2>/dev/null)" != "$(RTL_SOURCE)" ]; then \
    rm -f $(call results,$(1))/1_*; echo "$(RTL_SOURCE)" > $(call results,$(1))/rtl_source; fi

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(if $(filter rmr_slice,$(1)),$(SLICE_CORES),$(FLOW_CORES)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(RMR_RTL_DIR),RMR_RTL_DIR='$(RMR_RTL_DIR)') \
  $(if $(RMR_SLICE_RTL),RMR_SLICE_RTL='$(RMR_SLICE_RTL)') \
  $(if $(RMR_SLICE_VIEWS),RMR_SLICE_VIEWS='$(RMR_SLICE_VIEWS)')

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-timing slice-views
.PHONY: slice-cts slice-grt slice-route slice-final
.PHONY: top-synth top-floorplan top-place top-timing
.PHONY: top-cts top-grt top-route top-final
.PHONY: ci-flow ci-slice-checks ci-top-early flow-clean

# slice
slice-synth:
	$(call rtl_stamp,rmr_slice)
	$(call orfs,rmr_slice) synth
	$(PYTHON_EXE) scripts/cell_report.py $(call results,rmr_slice)/1_2_yosys.v \
	  --out $(call reports,rmr_slice)/cells_by_unit.txt

slice-floorplan: slice-synth
	$(call orfs,rmr_slice) floorplan

slice-gp: slice-floorplan
	$(call orfs,rmr_slice) $(call results,rmr_slice)/3_3_place_gp.odb

slice-place: slice-floorplan
	$(call orfs,rmr_slice) place
	$(MAKE) --no-print-directory slice-timing $(if $(RTL_COMMIT),RTL_COMMIT=$(RTL_COMMIT))

slice-timing:
	$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	  RMR_ODB=$(call results,rmr_slice)/3_place.odb RMR_REPORT=$(call reports,rmr_slice)/place \
	  RUN_LOG_NAME_STEM=3_timing

slice-cts: slice-place
	$(call orfs,rmr_slice) cts

slice-grt: slice-cts
	$(call orfs,rmr_slice) $(call results,rmr_slice)/5_1_grt.odb

slice-route: slice-grt
	$(call orfs,rmr_slice) route

slice-final: slice-route
	$(call orfs,rmr_slice) finish

# Each corner's view is written in a session of its own, from the routed
# slice and its extracted parasitics once it exists, else from the slice
# with its tree, else from placement. Views without a tree carry no clock
# insertion and cannot serve the top's tree.
SLICE_VIEWS = $(FLOW_BUILD)/rmr_slice/views
# The top reads the views beside the slice it was built with.
RMR_SLICE_VIEWS ?= $(SLICE_VIEWS)
# The slice's final database is the ECO's once it has run. The line break
# inside the condition leaves a space, which made RMR_ODB empty for the
# views once the ECO existed (slice run 14c), so the result is stripped.
SLICE_FINAL = $(strip $(if $(wildcard $(FLOW_BUILD)/rmr_slice/results/asap7/rmr_slice/eco/6_final.spef),\
  $(FLOW_BUILD)/rmr_slice/results/asap7/rmr_slice/eco,$(call results,rmr_slice)))
SLICE_VIEW_SOURCE = $(if $(wildcard $(SLICE_FINAL)/6_final.spef),\
  RMR_ODB=$(SLICE_FINAL)/6_final.odb RMR_SPEF=$(SLICE_FINAL)/6_final.spef,\
  $(if $(wildcard $(call results,rmr_slice)/4_cts.odb),\
  RMR_ODB=$(call results,rmr_slice)/4_cts.odb RMR_TREE=1,\
  RMR_ODB=$(call results,rmr_slice)/3_place.odb))
slice-views:
	$(foreach corner,slow fast typical,$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RMR_CORNER=$(corner) $(SLICE_VIEW_SOURCE) RMR_VIEWS=$(SLICE_VIEWS) RUN_LOG_NAME_STEM=views_$(corner) &&) true
	if [ -f $(SLICE_FINAL)/6_final.gds ]; then cp $(SLICE_FINAL)/6_final.gds $(SLICE_VIEWS)/rmr_slice.gds; fi

# top
# The top's netlist alone: its database needs the slice's LEF, which only a
# placed slice gives, so the floorplan step makes it.
top-synth:
	$(call rtl_stamp,rmr_top)
	$(call orfs,rmr_top) $(call results,rmr_top)/1_2_yosys.v
	$(PYTHON_EXE) scripts/cell_report.py $(call results,rmr_top)/1_2_yosys.v \
	  --out $(call reports,rmr_top)/cells_by_unit.txt

top-floorplan: top-synth
	test -f $(RMR_SLICE_VIEWS)/rmr_slice.lef || $(MAKE) --no-print-directory slice-place slice-views $(if $(RTL_COMMIT),RTL_COMMIT=$(RTL_COMMIT))
	$(call orfs,rmr_top) floorplan

top-place: top-floorplan
	$(call orfs,rmr_top) place
	$(MAKE) --no-print-directory top-timing $(if $(RTL_COMMIT),RTL_COMMIT=$(RTL_COMMIT))

top-timing:
	$(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	  RMR_ODB=$(call results,rmr_top)/3_place.odb RMR_REPORT=$(call reports,rmr_top)/place \
	  RUN_LOG_NAME_STEM=3_timing

# After the tree and after global routing, the timing report is read with
# the built tree, and on the global routes once they exist.
top-cts: top-place
	$(call orfs,rmr_top) cts
	$(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RMR_TREE=1 \
	  RMR_ODB=$(call results,rmr_top)/4_cts.odb RMR_REPORT=$(call reports,rmr_top)/cts \
	  RUN_LOG_NAME_STEM=4_timing

top-grt: top-cts
	$(call orfs,rmr_top) $(call results,rmr_top)/5_1_grt.odb
	$(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RMR_TREE=1 \
	  RMR_PARASITICS=global_routing RMR_ODB=$(call results,rmr_top)/5_1_grt.odb \
	  RMR_REPORT=$(call reports,rmr_top)/grt RUN_LOG_NAME_STEM=5_timing

top-route: top-grt
	$(call orfs,rmr_top) route

top-final: top-route
	$(call orfs,rmr_top) finish

# ECO on the routed slice, as on the top below. It runs twice: the first
# pass sees the new cells' nets without wires, and the second starts from
# that pass's routed and extracted result. Each pass reads the parasitics
# of its routed input from a SPEF extracted in another session (the flow's
# final report, then flow/eco_extract.tcl) and keeps every wire but those of
# the changed nets (RMR_ECO_KEEP_WIRES, the slice's configuration).
SLICE_ECO = $(FLOW_BUILD)/rmr_slice/results/asap7/rmr_slice/eco
SLICE_ECO_FIRST = $(FLOW_BUILD)/rmr_slice/results/asap7/rmr_slice/eco_first
# The detailed route of each pass runs one attempt a session
# (flow/eco_route.tcl), until an attempt says done; the slice's
# configuration bounds the attempts (RMR_ECO_ROUTE_ATTEMPTS, at most 6 here).
# $(1): the pass's results, $(2): its log name
# flow/eco.tcl says done itself where it routes in its own session.
slice_eco_route = for attempt in 1 2 3 4 5 6; do \
	  if [ "$$(cat $(1)/eco_route.status)" = done ]; then break; fi; \
	  $(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RMR_ECO_RESULTS=$(1) RMR_ECO_ATTEMPT=$$attempt RUN_LOG_NAME_STEM=$(2)_route_$$attempt || exit 1; \
	  if [ "$$(cat $(1)/eco_route.status)" = done ]; then break; fi; \
	done; test "$$(cat $(1)/eco_route.status)" = done

.PHONY: slice-eco
slice-eco: slice-final
	mkdir -p $(SLICE_ECO_FIRST) $(SLICE_ECO)
	$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RMR_ODB=$(call results,rmr_slice)/6_final.odb RMR_SPEF=$(call results,rmr_slice)/6_final.spef \
	  RMR_ECO_RESULTS=$(SLICE_ECO_FIRST) \
	  RMR_SCAN_PLAN=$(call results,rmr_slice)/scan_chains.txt RUN_LOG_NAME_STEM=eco_first
	$(call slice_eco_route,$(SLICE_ECO_FIRST),eco_first)
	$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  RMR_ODB=$(SLICE_ECO_FIRST)/6_1_fill.odb RMR_SPEF_OUT=$(SLICE_ECO_FIRST)/6_1_fill.spef \
	  RUN_LOG_NAME_STEM=eco_first_extract
	$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RMR_ODB=$(SLICE_ECO_FIRST)/6_1_fill.odb RMR_SPEF=$(SLICE_ECO_FIRST)/6_1_fill.spef \
	  RMR_ECO_RESULTS=$(SLICE_ECO) \
	  RMR_SCAN_PLAN=$(SLICE_ECO_FIRST)/scan_chains.txt RUN_LOG_NAME_STEM=eco
	$(call slice_eco_route,$(SLICE_ECO),eco)
	cp $(SLICE_ECO)/6_1_fill.sdc $(SLICE_ECO)/6_final.sdc
	cp $(call results,rmr_slice)/1_2_yosys.v $(SLICE_ECO)/
	$(call orfs,rmr_slice) FLOW_VARIANT=eco do-6_report do-gds

# ECO on the routed top (flow/eco_local.tcl): the drivers of nets over the
# slew or capacitance limit on the top's own extraction are made stronger,
# or get a buffer beside a slice pin; flow/eco.tcl's repair did not get
# through its first iteration on the top (top run 15). Only the nets of the
# changed cells are then routed, every other wire held as it was
# (flow/eco_held_route.tcl, in a scratch session from the DEF), and their
# wiring is spliced into the top's DEF (flow/eco_splice.py), which
# flow/eco_held_finish.tcl makes the eco variant's fill stage. Routing the
# whole top afresh after the edits undid its closure (top run 16: hold
# -113.1 ps, port skew 122.7 ps, 106 slew pins).
TOP_ECO = $(FLOW_BUILD)/rmr_top/results/asap7/rmr_top/eco
# The top's final database is the ECO's once it has run, as for the slice.
TOP_FINAL = $(strip $(if $(wildcard $(TOP_ECO)/6_final.spef),$(TOP_ECO),$(call results,rmr_top)))
# The ECO routes the changed nets in its own session among the kept wires
# (RMR_ECO_KEEP_ROUTE, flow/eco_local.tcl), with the router checking every
# rule against every wire. On top run 20 the held route left 27 markers
# where hold buffers stood on held wiring (shorts, corner spacing and
# end-of-line), and the kept route went from 594 markers to 0 in four
# iterations in 30 minutes. The ECO runs on TOP_ECO_CORES threads, which
# that result was made with. TOP_ECO_HELD = 1 takes the held route instead:
# each further attempt also reroutes the held nets that the last one's
# markers name (flow/eco_held_finish.tcl), and nets within TOP_ECO_HALO um
# of a changed net stay routable, with guides around their own wiring
# (flow/eco_held_route.tcl).
TOP_ECO_CORES ?= 7
TOP_ECO_HELD ?= 0
TOP_ECO_ATTEMPTS ?= 1
TOP_ECO_HALO ?= 0
.PHONY: top-eco
top-eco: top-final
	mkdir -p $(TOP_ECO)
	rm -f $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.*
ifeq ($(TOP_ECO_HELD),1)
	$(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/eco_local.tcl \
	  RMR_ODB=$(call results,rmr_top)/6_final.odb RMR_SPEF=$(call results,rmr_top)/6_final.spef \
	  RMR_ECO_RESULTS=$(TOP_ECO) RUN_LOG_NAME_STEM=eco_local
	$(PYTHON_EXE) flow/eco_splice.py changed $(call results,rmr_top)/6_final.def \
	  $(TOP_ECO)/eco_placed.def $(TOP_ECO)/eco_nets.txt
	for attempt in $$(seq 1 $(TOP_ECO_ATTEMPTS)); do \
	  $(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_route.tcl \
	    RMR_HELD_DEF=$(TOP_ECO)/eco_placed.def RMR_HELD_NETS=$(TOP_ECO)/eco_nets.txt RMR_HELD_GUIDES= \
	    RMR_HELD_OUT=$(TOP_ECO)/held RMR_HELD_HALO=$(TOP_ECO_HALO) RMR_HELD_KEEPOUT=0 \
	    RUN_LOG_NAME_STEM=eco_held_route_$$attempt && \
	  $(PYTHON_EXE) flow/eco_splice.py splice $(TOP_ECO)/eco_placed.def $(TOP_ECO)/held/route.def \
	    $(TOP_ECO)/held/routed.txt $(TOP_ECO)/eco_spliced.def && \
	  $(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_finish.tcl \
	    RMR_HELD_SPLICED=$(TOP_ECO)/eco_spliced.def RMR_HELD_NETS=$(TOP_ECO)/held/routed.txt \
	    RMR_ECO_RESULTS=$(TOP_ECO) RUN_LOG_NAME_STEM=eco_held_finish_$$attempt || exit 1; \
	  markers=$$(cat $(TOP_ECO)/held_markers.txt); \
	  echo "top ECO held route, attempt $$attempt: $$markers markers on rerouted nets"; \
	  if [ "$$markers" = 0 ] || [ ! -s $(TOP_ECO)/held_more.txt ]; then break; fi; \
	  cat $(TOP_ECO)/held_more.txt >> $(TOP_ECO)/eco_nets.txt; \
	done
else
	$(call orfs,rmr_top) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_local.tcl \
	  RMR_ODB=$(call results,rmr_top)/6_final.odb RMR_SPEF=$(call results,rmr_top)/6_final.spef \
	  RMR_ECO_RESULTS=$(TOP_ECO) RMR_ECO_KEEP_ROUTE=1 RUN_LOG_NAME_STEM=eco_local
endif
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	cp $(call results,rmr_top)/1_2_yosys.v $(call results,rmr_top)/scan_chains.txt $(TOP_ECO)/
	$(call orfs,rmr_top) FLOW_VARIANT=eco do-6_report do-gds

# CI: the slice from RTL through global placement, then its checks
ci-flow: slice-gp
	$(MAKE) --no-print-directory ci-slice-checks $(if $(RTL_COMMIT),RTL_COMMIT=$(RTL_COMMIT))

ci-slice-checks:
	$(call orfs,rmr_slice) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	  RMR_ODB=$(call results,rmr_slice)/3_3_place_gp.odb RUN_LOG_NAME_STEM=3_ci_checks
	signoff run $(SLICE_SIGNOFF) --early $(call results,rmr_slice)/3_3_place_gp.odb \
	  --out $(FLOW_BUILD)/early_slice
	$(PYTHON_EXE) scripts/check_floorplan.py --slice $(call results,rmr_slice)/3_3_place_gp.odb

ci-top-early: top-synth
	signoff run $(TOP_SIGNOFF) --early $(call results,rmr_top)/1_2_yosys.v \
	  --out $(FLOW_BUILD)/early_top

flow-clean:
	rm -rf $(FLOW_BUILD)/rmr_slice $(FLOW_BUILD)/rmr_top
