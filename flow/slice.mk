# Slice flow

.PHONY: cts-slice route-slice eco-slice eco-rtl-slice eco-timing-slice final-slice views-slice

# Slice settings
SLICE := $(BUILD)/aau_slice
SLICE_FILES := flow/aau_slice.files
SLICE_RTL := $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(SLICE_FILES))

# The core keeps the planned area of 9,707 um2. At 180 rows the register
# files cover 70% of its height and leave a 15 um channel above them for the
# east-west wires. At 160 rows the 9.6 um channel overflowed at global route.
SLICE_FLOORPLAN := CORE_WIDTH=187.93 CORE_ROWS=180
SLICE_PLACE := PLACE_DENSITY=0.62
SLICE_ENV := DESIGN=aau_slice OUT_DIR=$(SLICE) FILE_LIST=$(SLICE_FILES) \
  SDC_FILE=flow/aau_slice.sdc $(SLICE_FLOORPLAN) $(SLICE_PLACE)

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

# Scan registers in place of plain flops
$(SLICE)/2_scan.stamp: $(SLICE)/2_floorplan.odb flow/scan_swap.py FORCE
	$(call stamp,)

$(SLICE)/2_scan.odb: $(SLICE)/2_scan.stamp
	$(call run,$(SLICE_ENV) openroad -python -exit flow/scan_swap.py,2_scan)

# Power grid
pdn-slice: $(SLICE)/3_pdn.odb

$(SLICE)/3_pdn.stamp: $(SLICE)/2_scan.odb flow/pdn.tcl $(SESSION) FORCE
	$(call stamp,)

$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/pdn.tcl,3_pdn)

# Global placement, with the flow checks
$(SLICE)/4_place_global.stamp: $(SLICE)/3_pdn.odb flow/place.tcl flow/checks.tcl flow/summary.tcl flow/aau_slice.sdc $(SESSION) FORCE
	$(call stamp,$(SLICE_PLACE))

$(SLICE)/4_place_global.odb: $(SLICE)/4_place_global.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/place.tcl,4_place_global)

# Scan chains by location
$(SLICE)/4_stitch.stamp: $(SLICE)/4_place_global.odb flow/scan_stitch.py FORCE
	$(call stamp,)

$(SLICE)/4_stitch.odb: $(SLICE)/4_stitch.stamp
	$(call run,$(SLICE_ENV) openroad -python -exit flow/scan_stitch.py,4_stitch)
	@tail -1 $(SLICE)/logs/4_stitch.log

# Repair and detailed placement, with reports and a picture
place-slice: $(SLICE)/5_place_detail.odb

$(SLICE)/5_place_detail.stamp: $(SLICE)/4_stitch.odb flow/place_detail.tcl flow/checks.tcl flow/summary.tcl flow/aau_slice.sdc $(SESSION) FORCE
	$(call stamp,)

$(SLICE)/5_place_detail.odb: $(SLICE)/5_place_detail.stamp
	$(call run,$(SLICE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place_detail.tcl,5_place_detail)
	@cat $(SLICE)/reports/5_summary.txt

# Clock tree, with setup and hold repair at both corners
CORNER_SESSION := flow/kit.tcl flow/corners.tcl flow/checks.tcl flow/summary.tcl
cts-slice: $(SLICE)/6_1_cts.odb

$(SLICE)/6_1_cts.stamp: $(SLICE)/5_place_detail.odb flow/cts.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_1_cts.odb: $(SLICE)/6_1_cts.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/cts.tcl,6_1_cts)
	@cat $(SLICE)/reports/6_1_slack.txt

# Global routing, repair and the antenna check
$(SLICE)/6_2_route_global.stamp: $(SLICE)/6_1_cts.odb flow/route_global.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_2_route_global.odb: $(SLICE)/6_2_route_global.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/route_global.tcl,6_2_route_global)
	@grep -h "Total" $(SLICE)/logs/6_2_route_global.log | tail -2
	@cat $(SLICE)/reports/6_2_slack.txt

# Fill and detailed routing
route-slice: $(SLICE)/6_3_route_detail.odb

$(SLICE)/6_3_route_detail.stamp: $(SLICE)/6_2_route_global.odb flow/route_detail.tcl $(SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_3_route_detail.odb: $(SLICE)/6_3_route_detail.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/route_detail.tcl,6_3_route_detail)
	@tail -1 $(SLICE)/logs/6_3_route_detail.log

# Repair on the extracted routes, and route the changes
eco-slice: $(SLICE)/6_4_eco.odb

$(SLICE)/6_4_eco.stamp: $(SLICE)/6_3_route_detail.odb flow/eco.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_4_eco.odb: $(SLICE)/6_4_eco.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/eco.tcl,6_4_eco)
	@cat $(SLICE)/reports/6_4_slack.txt

# ECO of the writeback room flag on the repaired slice (eco/)
eco-rtl-slice: $(SLICE)/6_5_eco_rtl.odb

$(SLICE)/6_5_eco_rtl.stamp: $(SLICE)/6_4_eco.odb flow/eco_writeback_room.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_5_eco_rtl.odb: $(SLICE)/6_5_eco_rtl.stamp
	$(call run,$(SLICE_ENV) $(OPENROAD) flow/eco_writeback_room.tcl,6_5_eco_rtl)
	@cat $(SLICE)/reports/6_5_slack.txt $(SLICE)/reports/6_5_summary.txt

# Second repair on the extracted routes of the writeback ECO
eco-timing-slice: $(SLICE)/6_6_eco_timing.odb

$(SLICE)/6_6_eco_timing.stamp: $(SLICE)/6_5_eco_rtl.odb flow/eco.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_6_eco_timing.odb: $(SLICE)/6_6_eco_timing.stamp
	$(call run,$(SLICE_ENV) ECO_INPUT=6_5_eco_rtl ECO_OUTPUT=6_6_eco_timing $(OPENROAD) flow/eco.tcl,6_6_eco_timing)
	@cat $(SLICE)/reports/6_6_slack.txt

# Final database, netlist and GDS
final-slice: $(SLICE)/6_final.gds

$(SLICE)/6_final.stamp: $(SLICE)/6_6_eco_timing.odb flow/finish.tcl flow/aau_slice.sdc $(CORNER_SESSION) FORCE
	$(call stamp,)

$(SLICE)/6_final.odb: $(SLICE)/6_final.stamp
	$(call run,$(SLICE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl,6_final)
	@cat $(SLICE)/reports/6_summary.txt

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/gds.py
	$(call run,$(SLICE_ENV) $(PYTHON_EXE) flow/gds.py,6_final_gds)

# Slice views for the top: the abstract, and for each corner the timing view,
# the parasitics and the clock tree's insertion delay. They come from the
# routed slice once it exists, else from the placed slice with an ideal clock,
# so that the top can go on before the slice is routed.
SLICE_CORNERS := slow typical fast
SLICE_VIEWS := $(SLICE)/aau_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/aau_slice_$(corner).lib)
SLICE_ABSTRACT := $(if $(wildcard $(SLICE)/6_final.odb),$(SLICE)/6_final.odb,$(SLICE)/5_place_detail.odb)

abstract-slice: $(SLICE_VIEWS)

# Route first, then write the views from the routed slice in a second make
views-slice: $(SLICE)/6_final.gds
	@$(MAKE) --no-print-directory abstract-slice $(SLICE)/aau_slice_budget.sdc
	@cat $(foreach corner,$(SLICE_CORNERS),$(SLICE)/aau_slice_$(corner)_clock.txt)
	@echo "flow: aau_slice views in $(SLICE)"

$(SLICE)/aau_slice.stamp: $(SLICE_ABSTRACT) flow/abstract_lef.tcl flow/kit.tcl FORCE
	$(call stamp,ABSTRACT_ODB=$(SLICE_ABSTRACT))

$(SLICE)/aau_slice.lef: $(SLICE)/aau_slice.stamp
	$(call run,$(SLICE_ENV) ABSTRACT_ODB=$(SLICE_ABSTRACT) $(OPENROAD) flow/abstract_lef.tcl,abstract_lef)

# Write each corner's view in a session of its own
$(foreach corner,$(SLICE_CORNERS),$(SLICE)/aau_slice_$(corner).stamp): $(SLICE)/aau_slice_%.stamp: \
  $(SLICE_ABSTRACT) flow/abstract_lib.tcl flow/aau_slice.sdc flow/kit.tcl FORCE
	$(call stamp,CORNER=$* ABSTRACT_ODB=$(SLICE_ABSTRACT))

$(SLICE)/aau_slice_%.lib: $(SLICE)/aau_slice_%.stamp
	$(call run,$(SLICE_ENV) CORNER=$* ABSTRACT_ODB=$(SLICE_ABSTRACT) $(OPENROAD) flow/abstract_lib.tcl,abstract_$*)

$(SLICE)/aau_slice_budget.sdc: $(SLICE_ABSTRACT) flow/budget.tcl flow/aau_slice.sdc $(SESSION)
	$(call run,$(SLICE_ENV) ABSTRACT_ODB=$(SLICE_ABSTRACT) $(OPENROAD) flow/budget.tcl,budget)

# The RTL with the ECO patches of eco/ applied, in a copy that the benches
# and the slice's sign-off read, and its synthesis, which sign-off's
# equivalence check compares with the final netlist. rtl/ keeps the frozen
# text that the flow builds from.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-rtl eco-synth-slice

eco-rtl: $(ECO_DIR)/rtl.done

$(ECO_DIR)/rtl.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv) FORCE
	$(call stamp,)

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.stamp
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)/rtl
	@cp rtl/*.sv $(ECO_DIR)/rtl/
	@for patch in $(ECO_PATCHES); do echo "flow: applying $$patch"; patch -s -p1 -d $(ECO_DIR) < $$patch; done
	@touch $@

eco-synth-slice: $(ECO_DIR)/aau_slice/1_synth.v

$(ECO_DIR)/aau_slice/1_synth.v: $(ECO_DIR)/rtl.done flow/synth.tcl flow/abc.script flow/kit.tcl $(SLICE_FILES)
	@mkdir -p $(@D)/logs
	@sed 's#^rtl/#$(ECO_DIR)/rtl/#' $(SLICE_FILES) > $(ECO_DIR)/aau_slice.files
	$(call run,DESIGN=aau_slice OUT_DIR=$(@D) FILE_LIST=$(ECO_DIR)/aau_slice.files $(YOSYS) -c flow/synth.tcl,1_synth)
