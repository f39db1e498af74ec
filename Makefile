# AAU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth-slice floorplan-slice pdn-slice place-slice abstract-slice synth-top floorplan-top \
  pdn-top place-top cts-top route-top eco-top reroute-top grid-top final-top ci-flow FORCE

YOSYS := yosys
OPENROAD := openroad -no_init -exit
BUILD := build/flow

SESSION := flow/kit.tcl flow/open.tcl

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

include flow/slice.mk
include flow/top.mk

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

# Netlist simulations, outside sign-off
include sim/sim.mk

# Targets beyond sign-off
include flow/targets.mk

# Flat timing across both levels
include flow/flat.mk

# Rebuild and sign-off of every level
include flow/signoff.mk
