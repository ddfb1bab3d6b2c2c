# Hand-off views of both levels, included by the project's Makefile after flow/flow.mk

HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: top-views handoff handoff-inputs handoff-slice handoff-top pin-plan

# The top's SDC sets a driving cell on every input in each of its modes.
# A timing view must go without it, or the chip would count its own
# drivers twice, so every view session of the top reads a copy without
# that line. $(1) is the copy.
TOP_SDC ?= constraints/rmr_top.sdc
define top_abstract_sdc
mkdir -p $(dir $(1))
@test "$$(grep -c '^set_driving_cell' $(TOP_SDC))" = 1 || \
  { echo "views: expected one line starting set_driving_cell in $(TOP_SDC)"; exit 1; }
grep -v '^set_driving_cell' $(TOP_SDC) > $(1)
endef

# top views for the flow, one corner a session
# The top's own typical list holds no slice view, so the slice's is added.
TOP_VIEWS = $(FLOW_BUILD)/rmr_top/views
TOP_VIEWS_SDC = $(FLOW_BUILD)/rmr_top/rmr_top_abstract.sdc
top_typical_libs = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(1)/rmr_slice_typical.lib'
top-views:
	$(call top_abstract_sdc,$(TOP_VIEWS_SDC))
	$(foreach corner,slow fast typical,$(call orfs,rmr_top) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RMR_CORNER=$(corner) RMR_ODB=$(TOP_FINAL)/6_final.odb RMR_SPEF=$(TOP_FINAL)/6_final.spef \
	  RMR_SDC=$(TOP_VIEWS_SDC) $(call top_typical_libs,$(SLICE_VIEWS)) RMR_VIEWS=$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_$(corner) &&) true

# final databases
# The hand-off never builds a level. A missing database stops it with the
# target that makes it.
# Each level's final database is its ECO's once that has run (SLICE_FINAL,
# TOP_FINAL).
final_results = $(if $(filter rmr_slice,$(1)),$(SLICE_FINAL),$(TOP_FINAL))
handoff_final = $(foreach suffix,odb spef gds v,$(call final_results,$(1))/6_final.$(suffix))
handoff-inputs:
	@missing=0; \
	for file in $(call handoff_final,rmr_slice); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file, built by make slice-final (or make signoff)"; missing=1; fi; \
	done; \
	for file in $(call handoff_final,rmr_top); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file, built by make top-eco (or make signoff)"; missing=1; fi; \
	done; \
	exit $$missing

# views of one level
# $(1) is the level, $(2) and $(3) the arguments of its Liberty and SDC
# sessions. The kit has one RC extraction, so each corner's SPEF is the
# flow's 6_final.spef under that corner's name. Each mode's SDC is written
# as the timer read it, in plain SDC without the helpers that our
# constraints source.
handoff_session = $(call orfs,$(1)) run LOG_DIR=$(HANDOFF)/logs/$(1) \
  RMR_ODB=$(call final_results,$(1))/6_final.odb RMR_SPEF=$(call final_results,$(1))/6_final.spef
define handoff_level
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1) $(HANDOFF)/MANIFEST.txt
mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
cp $(call final_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(call final_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
$(foreach corner,$(HANDOFF_CORNERS),cp $(call final_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1)) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
  RMR_CORNER=$(corner) $(2) RMR_VIEWS=$(HANDOFF)/$(1) RUN_LOG_NAME_STEM=views_$(corner) &&) true
$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1)) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
  RMR_MODE=$(mode) $(3) RMR_MODE_SDC=$(HANDOFF)/$(1)/$(1)_$(mode).sdc RUN_LOG_NAME_STEM=sdc_$(mode) &&) true
endef

handoff-slice: handoff-inputs
	$(call handoff_level,rmr_slice)

TOP_ABSTRACT_SDC = $(HANDOFF)/logs/rmr_top_abstract.sdc
handoff-top: handoff-slice
	$(call top_abstract_sdc,$(TOP_ABSTRACT_SDC))
	$(call handoff_level,rmr_top,RMR_SDC=$(TOP_ABSTRACT_SDC) $(call top_typical_libs,$(HANDOFF)/rmr_slice) \
	  RMR_SLICE_VIEWS=$(HANDOFF)/rmr_slice,RMR_SLICE_VIEWS=$(HANDOFF)/rmr_slice)

# manifest
# Every file of both folders, with the target and the databases behind it.
# The top's GDS must hold the slice's layout, merged at its GDS step.
handoff_entries = \
  $(1)/$(1).gds=$(2)=$(call final_results,$(1))/6_final.gds \
  $(1)/$(1).v=$(2)=$(call final_results,$(1))/6_final.v \
  $(1)/$(1).lef=$(2)=$(call final_results,$(1))/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(2)=$(call final_results,$(1))/6_final.spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)=$(call final_results,$(1))/6_final.odb+$(call final_results,$(1))/6_final.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=$(2)=constraints/$(1).sdc+$(call final_results,$(1))/6_final.odb+$(call final_results,$(1))/6_final.spef)
handoff: handoff-top
	$(PYTHON_EXE) scripts/handoff_manifest.py --root $(HANDOFF) --merged rmr_top/rmr_top.gds=rmr_slice/rmr_slice.gds \
	  $(call handoff_entries,rmr_slice,handoff-slice) $(call handoff_entries,rmr_top,handoff-top)

# pin plan table of both levels, from their final databases
pin-plan:
	openroad -python -exit -no_splash -threads 2 scripts/pin_plan_table.py \
	  --slice $(SLICE_FINAL)/6_final.odb --top $(call results,rmr_top)/6_final.odb \
	  --out doc/pin_plan.rst
