# Top flow

# Top settings
TOP := $(BUILD)/aau_top
TOP_FILES := flow/aau_top.files
TOP_RTL := $(shell grep -v -e '^\s*\#' -e '^\s*$$' $(TOP_FILES))
# The feedthrough band is 80 um wide and ends 7.02 um short of the slices'
# east edge (231.444 to 311.418 um), as in the fourth pass, whose detailed
# routing converged to 44 violations. The 150 um bands of the fifth and
# sixth passes, meant to give the global router more M7 tracks, sent the
# band's west-end links into the column beside the register files, and
# their detailed routing stalled at 2,912 violations and over 7,500
# (runs/top_fifth_pass.rst, runs/top_sixth_pass.rst).
TOP_FLOORPLAN := STRIP_ROWS=36 CHANNEL_ROWS=17 EAST_MARGIN=4 ASPECT=1.4 BAND_WIDTH=80 BAND_EAST_GAP=7.02
# The column holds the top's logic at about 30% of its rows. At 0.80 the
# placer packed it into one clump, where detailed routing left 23,996
# violations on M2 to M4 after two passes; a trial at 0.55 (together with a
# change of the tree) overflowed in global routing below the north
# feedthrough station. 0.62 is the slice's density, at which the slice
# routes with no violation.
# Padding of the cells in front of the register files' pin edges, in sites a
# side (flow/top_regions.tcl); 0 leaves it off. It held the sixth pass's strip
# there at 78% of its area, yet that pass's detailed routing stood at 7,524
# violations after nine passes; with the fourth pass's band the strip reached
# 74% without it and routed (runs/top_sixth_pass.rst, runs/top_fourth_pass.rst).
TOP_PAD := PIN_EDGE_PADDING=0
TOP_PLACE := PLACE_DENSITY=0.62 $(TOP_PAD)
TOP_ENV := DESIGN=aau_top OUT_DIR=$(TOP) FILE_LIST=$(TOP_FILES) BLACKBOX=aau_slice \
  SDC_FILE=flow/aau_top.sdc SLICE_DIR=$(SLICE) $(TOP_FLOORPLAN) $(TOP_PLACE)
TOP_SESSION := $(SESSION) flow/top_open.tcl $(SLICE)/aau_slice.lef $(SLICE)/aau_slice_slow.lib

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

# Swap the top's registers for scan registers
$(TOP)/2_scan.stamp: $(TOP)/2_floorplan.odb flow/scan_swap.py FORCE
	$(call stamp,)

$(TOP)/2_scan.odb: $(TOP)/2_scan.stamp
	$(call run,$(TOP_ENV) openroad -python -exit flow/scan_swap.py,2_scan)
	@tail -2 $(TOP)/logs/2_scan.log

# Top power grid, M1 to M9
pdn-top: $(TOP)/3_pdn.odb

$(TOP)/3_pdn.stamp: $(TOP)/2_scan.odb flow/top_pdn.tcl flow/top_grid.tcl flow/checks.tcl $(TOP_SESSION) FORCE
	$(call stamp,)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_pdn.tcl,3_pdn)

# Top global placement, with the flow checks
$(TOP)/4_place_global.stamp: $(TOP)/3_pdn.odb flow/top_place.tcl flow/checks.tcl flow/summary.tcl \
  flow/top_regions.tcl flow/aau_top.sdc $(TOP_SESSION) FORCE
	$(call stamp,$(TOP_PLACE))

$(TOP)/4_place_global.odb: $(TOP)/4_place_global.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_place.tcl,4_place_global)

# Stitch the top's own chains by location
$(TOP)/4_stitch.stamp: $(TOP)/4_place_global.odb flow/top_scan_stitch.py FORCE
	$(call stamp,)

$(TOP)/4_stitch.odb: $(TOP)/4_stitch.stamp
	$(call run,$(TOP_ENV) openroad -python -exit flow/top_scan_stitch.py,4_stitch)
	@grep "top_scan_stitch: chain" $(TOP)/logs/4_stitch.log | tail -18

# Top repair and detailed placement, with reports and a picture
place-top: $(TOP)/5_place_detail.odb

$(TOP)/5_place_detail.stamp: $(TOP)/4_stitch.odb flow/top_place_detail.tcl flow/checks.tcl \
  flow/summary.tcl flow/top_regions.tcl flow/aau_top.sdc $(TOP_SESSION) FORCE
	$(call stamp,)

$(TOP)/5_place_detail.odb: $(TOP)/5_place_detail.stamp
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_place_detail.tcl,5_place_detail)
	@cat $(TOP)/reports/5_summary.txt

# Top clock trees, with setup and hold repair at both corners
TOP_CORNER_SESSION := flow/kit.tcl flow/corners.tcl flow/top_corners.tcl flow/checks.tcl flow/summary.tcl \
  flow/top_regions.tcl $(SLICE_VIEWS)
cts-top: $(TOP)/6_1_cts.odb

$(TOP)/6_1_cts.stamp: $(TOP)/5_place_detail.odb flow/top_cts.tcl flow/top_cts_repair.tcl flow/aau_top.sdc \
  $(TOP_CORNER_SESSION) FORCE
	$(call stamp,)

# Build the trees, then hang the slices and repair in a second session
$(TOP)/6_1_cts.odb: $(TOP)/6_1_cts.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_cts.tcl,6_1_cts)
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_cts_repair.tcl,6_1_cts_repair)
	@cat $(TOP)/reports/6_1_slack.txt

# Top global routing and the antenna check
$(TOP)/6_2_route_global.stamp: $(TOP)/6_1_cts.odb flow/top_route_global.tcl flow/aau_top.sdc \
  $(TOP_CORNER_SESSION) FORCE
	$(call stamp,)

$(TOP)/6_2_route_global.odb: $(TOP)/6_2_route_global.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_route_global.tcl,6_2_route_global)
	@grep -h "Total" $(TOP)/logs/6_2_route_global.log | tail -2
	@cat $(TOP)/reports/6_2_slack.txt

# Top fill and detailed routing
route-top: $(TOP)/6_3_route_detail.odb

# Index of the router's last pass in routing and in the repair after it.
# At the top the later passes take minutes each for a tenth of what is left,
# and the router's own limit of 64 passes would run for hours.
ROUTE_END_ITER ?= 6
ECO_END_ITER ?= 2

$(TOP)/6_3_route_detail.stamp: $(TOP)/6_2_route_global.odb flow/top_route_detail.tcl flow/top_link_guides.tcl $(TOP_SESSION) FORCE
	$(call stamp,DROUTE_END_ITER=$(ROUTE_END_ITER))

$(TOP)/6_3_route_detail.odb: $(TOP)/6_3_route_detail.stamp
	$(call run,$(TOP_ENV) DROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) flow/top_route_detail.tcl,6_3_route_detail)
	@tail -1 $(TOP)/logs/6_3_route_detail.log

# Top repair on the extracted routes, and routing of the changes
eco-top: $(TOP)/6_4_eco.odb

$(TOP)/6_4_eco.stamp: $(TOP)/6_3_route_detail.odb flow/eco.tcl flow/aau_top.sdc $(TOP_CORNER_SESSION) FORCE
	$(call stamp,DROUTE_END_ITER=$(ECO_END_ITER))

$(TOP)/6_4_eco.odb: $(TOP)/6_4_eco.stamp
	$(call run,$(TOP_ENV) DROUTE_END_ITER=$(ECO_END_ITER) $(OPENROAD) flow/eco.tcl,6_4_eco)
	@cat $(TOP)/reports/6_4_slack.txt

# Top: route again the nets that the repair stage's router left in violation
reroute-top: $(TOP)/6_5_reroute.odb

$(TOP)/6_5_reroute.stamp: $(TOP)/6_4_eco.odb flow/top_reroute.tcl flow/top_link_guides.tcl flow/checks.tcl \
  $(TOP_SESSION) FORCE
	$(call stamp,DROUTE_END_ITER=$(ECO_END_ITER))

$(TOP)/6_5_reroute.odb: $(TOP)/6_5_reroute.stamp
	$(call run,$(TOP_ENV) DROUTE_END_ITER=$(ECO_END_ITER) $(OPENROAD) flow/top_reroute.tcl,6_5_reroute)
	@grep "reroute:\|link_guides:" $(TOP)/logs/6_5_reroute.log

# Top grid: a third M8 and M9 strap between the pairs, and the slice's
# supply pins as its abstract now gives them
grid-top: $(TOP)/6_6_grid.odb

$(TOP)/6_6_grid.stamp: $(TOP)/6_5_reroute.odb flow/top_grid_straps.tcl flow/top_grid.tcl flow/checks.tcl \
  $(TOP_SESSION) FORCE
	$(call stamp,)

$(TOP)/6_6_grid.odb: $(TOP)/6_6_grid.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/top_grid_straps.tcl,6_6_grid)
	@grep "grid_straps:" $(TOP)/logs/6_6_grid.log

# Top final database, netlist and GDS
final-top: $(TOP)/6_final.gds

$(TOP)/6_final.stamp: $(TOP)/6_6_grid.odb flow/top_finish.tcl flow/aau_top.sdc $(TOP_CORNER_SESSION) FORCE
	$(call stamp,)

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top_finish.tcl,6_final)
	@cat $(TOP)/reports/6_summary.txt

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds flow/gds.py
	$(call run,$(TOP_ENV) EXTRA_LEF=$(SLICE)/aau_slice.lef EXTRA_GDS=$(SLICE)/6_final.gds \
	  $(PYTHON_EXE) flow/gds.py,6_final_gds)

# Copy the top grid's bump sources into the sign-off configuration
.PHONY: power-sources
power-sources: $(TOP)/6_6_grid.odb
	{ echo "# Bump sources of the top grid. Written by make power-sources from the report of"; \
	  echo "# flow/top_grid_straps.tcl; do not edit."; echo "[power]"; \
	  grep -v '^#' $(TOP)/reports/6_6_power_sources.toml; } > signoff/aau_top.power.toml
	@echo "flow: $$(grep -c M9 signoff/aau_top.power.toml) bump source points in signoff/aau_top.power.toml"
