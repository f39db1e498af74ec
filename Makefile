# AAU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth-slice floorplan-slice pdn-slice place-slice abstract-slice synth-top floorplan-top \
  pdn-top place-top ci-flow FORCE

YOSYS := yosys
OPENROAD := openroad -no_init -exit
BUILD := build/flow

# Slice settings
SLICE := $(BUILD)/aau_slice
SLICE_FILES := flow/aau_slice.files
SLICE_RTL := $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(SLICE_FILES))
SLICE_FLOORPLAN := CORE_WIDTH=224.7 CORE_ROWS=160
SLICE_PLACE := PLACE_DENSITY=0.62
SLICE_ENV := DESIGN=aau_slice OUT_DIR=$(SLICE) FILE_LIST=$(SLICE_FILES) \
  SDC_FILE=flow/aau_slice.sdc $(SLICE_FLOORPLAN) $(SLICE_PLACE)
SESSION := flow/kit.tcl flow/open.tcl

# Top settings
TOP := $(BUILD)/aau_top
TOP_FILES := flow/aau_top.files
TOP_RTL := $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(TOP_FILES))
TOP_FLOORPLAN := STRIP_ROWS=36 CHANNEL_ROWS=17 EAST_MARGIN=4 ASPECT=1.4 BAND_WIDTH=45
TOP_PLACE := PLACE_DENSITY=0.80
TOP_ENV := DESIGN=aau_top OUT_DIR=$(TOP) FILE_LIST=$(TOP_FILES) BLACKBOX=aau_slice \
  SDC_FILE=flow/aau_top.sdc SLICE_DIR=$(SLICE) $(TOP_FLOORPLAN) $(TOP_PLACE)
TOP_SESSION := $(SESSION) flow/top_open.tcl $(SLICE)/aau_slice.lef $(SLICE)/aau_slice_slow.lib

# Rewrite a stamp only when the content of an input or a setting changes, so
# that a stage reruns from the first file that really changed
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Run a stage with its log, and record its run time
define run
	@echo "flow: $(2)"
	@start=$$(date +%s); \
	$(1) > $(@D)/logs/$(2).log 2>&1 || { tail -30 $(@D)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt
endef

# Synthesis
synth-slice: $(SLICE)/1_synth.v

$(SLICE)/1_synth.stamp: flow/synth.tcl flow/abc.script flow/kit.tcl $(SLICE_FILES) $(SLICE_RTL) FORCE
	$(call stamp,)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run,$(SLICE_ENV) $(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(SLICE)/reports/synth_cells.txt

# Floorplan, macros and pins
floorplan-slice: $(SLICE)/2_floorplan.odb

$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.v flow/floorplan.tcl flow/floorplan.py $(SESSION) FORCE
	$(call stamp,$(SLICE_FLOORPLAN))

$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.stamp
	$(call run,$(SLICE_ENV) openroad -python -exit flow/floorplan.py,2_floorplan)

# Power grid
pdn-slice: $(SLICE)/3_pdn.odb

$(SLICE)/3_pdn.stamp: $(SLICE)/2_floorplan.odb flow/pdn.tcl $(SESSION) FORCE
	$(call stamp,)

$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/pdn.tcl,3_pdn)

# Global placement, with the flow checks
$(SLICE)/4_place_global.stamp: $(SLICE)/3_pdn.odb flow/place.tcl flow/checks.tcl flow/summary.tcl flow/aau_slice.sdc $(SESSION) FORCE
	$(call stamp,$(SLICE_PLACE))

$(SLICE)/4_place_global.odb: $(SLICE)/4_place_global.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/place.tcl,4_place_global)

# Repair and detailed placement, with reports and a picture
place-slice: $(SLICE)/5_place_detail.odb

$(SLICE)/5_place_detail.stamp: $(SLICE)/4_place_global.odb flow/place_detail.tcl flow/checks.tcl flow/summary.tcl flow/aau_slice.sdc $(SESSION) FORCE
	$(call stamp,)

$(SLICE)/5_place_detail.odb: $(SLICE)/5_place_detail.stamp
	$(call run,$(SLICE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place_detail.tcl,5_place_detail)
	@cat $(SLICE)/reports/5_summary.txt

# Slice views for the top. They come from the placed slice with an ideal
# clock, so top timing against them is an estimate until the slice is routed.
SLICE_CORNERS := slow typical fast
SLICE_VIEWS := $(SLICE)/aau_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/aau_slice_$(corner).lib)

abstract-slice: $(SLICE_VIEWS)

$(SLICE)/aau_slice.stamp: $(SLICE)/5_place_detail.odb flow/abstract_lef.tcl flow/kit.tcl FORCE
	$(call stamp,)

$(SLICE)/aau_slice.lef: $(SLICE)/aau_slice.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/abstract_lef.tcl,abstract_lef)

# Write each corner's view in a session of its own
$(foreach corner,$(SLICE_CORNERS),$(SLICE)/aau_slice_$(corner).stamp): $(SLICE)/aau_slice_%.stamp: \
  $(SLICE)/5_place_detail.odb flow/abstract_lib.tcl flow/aau_slice.sdc flow/kit.tcl FORCE
	$(call stamp,CORNER=$*)

$(SLICE)/aau_slice_%.lib: $(SLICE)/aau_slice_%.stamp
	$(call run,$(SLICE_ENV) CORNER=$* $(OPENROAD) flow/abstract_lib.tcl,abstract_$*)

# Top synthesis, with the slice as a black box
synth-top: $(TOP)/1_synth.v

$(TOP)/1_synth.stamp: flow/synth.tcl flow/abc.script flow/kit.tcl $(TOP_FILES) $(TOP_RTL) $(SLICE_FILES) $(SLICE_RTL) FORCE
	$(call stamp,BLACKBOX=aau_slice)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call run,$(TOP_ENV) $(YOSYS) -c flow/synth.tcl,1_synth)
	@cat $(TOP)/reports/synth_cells.txt

# Top floorplan, slices, macros, pins and station fences
floorplan-top: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v flow/top_floorplan.tcl flow/top_floorplan.py flow/top_grid.tcl \
  $(TOP_SESSION) FORCE
	$(call stamp,$(TOP_FLOORPLAN))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run,$(TOP_ENV) openroad -python -exit flow/top_floorplan.py,2_floorplan)

# Top power grid, M1 to M9
pdn-top: $(TOP)/3_pdn.odb

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb flow/top_pdn.tcl flow/top_grid.tcl flow/checks.tcl $(TOP_SESSION) FORCE
	$(call stamp,)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_pdn.tcl,3_pdn)

# Top global placement, with the flow checks
$(TOP)/4_place_global.stamp: $(TOP)/3_pdn.odb flow/top_place.tcl flow/checks.tcl flow/summary.tcl \
  flow/top_regions.tcl flow/aau_top.sdc $(TOP_SESSION) FORCE
	$(call stamp,$(TOP_PLACE))

$(TOP)/4_place_global.odb: $(TOP)/4_place_global.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_place.tcl,4_place_global)

# Top repair and detailed placement, with reports and a picture
place-top: $(TOP)/5_place_detail.odb

$(TOP)/5_place_detail.stamp: $(TOP)/4_place_global.odb flow/top_place_detail.tcl flow/checks.tcl \
  flow/summary.tcl flow/top_regions.tcl flow/aau_top.sdc $(TOP_SESSION) FORCE
	$(call stamp,)

$(TOP)/5_place_detail.odb: $(TOP)/5_place_detail.stamp
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_place_detail.tcl,5_place_detail)
	@cat $(TOP)/reports/5_summary.txt

# Continuous integration: the slice through global placement
ci-flow: $(SLICE)/4_place_global.odb
	@cat $(SLICE)/reports/4_summary.txt
	@echo "flow: aau_slice placed globally, checks pass"

FORCE:

# Checks of every landing: function, reference model, slice placement and
# early sign-off of both levels
.PHONY: ci
ci:
	bash flow/ci.sh

# Protocol models, outside CI
include model/murphi/model.mk
