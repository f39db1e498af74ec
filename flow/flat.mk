# Flat timing across both levels

.PHONY: flat-timing

# Final netlists and parasitics of both levels. Each session runs on one
# thread, so make -j2 runs two at a time.
FLAT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP)/aau_top.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/aau_slice.v
FLAT_SLICE_SPEF ?= $(SLICE)/6_final.spef
FLAT_THREADS ?= 1
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# Time one mode at one corner, with the clock report from the functional mode
$(FLAT)/%.txt: flow/flat_timing.tcl flow/flat_clocks.tcl flow/kit.tcl flow/aau_top.sdc flow/aau_top.shift.sdc \
  $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
	@mkdir -p $(@D)/logs
	@echo "flat: $*"
	@start=$$(date +%s); \
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(if $(filter func_%,$*),CLOCK_FILE=$(@D)/clocks_$(word 2,$(subst _, ,$*)).txt) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) REPORT_FILE=$@ \
	  sta -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(@D)/logs/$*.log 2>&1 \
	  || { grep "^flat:" $(@D)/logs/$*.log; tail -5 $(@D)/logs/$*.log; rm -f $@; exit 1; }; \
	grep "^flat:" $(@D)/logs/$*.log; \
	echo "flat_$* $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt

# Collect one line for each session, and the clock lines of both corners
$(FLAT)/summary.txt: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	@{ echo "mode corner setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing unconstrained verdict"; \
	  grep -h "^summary " $^ | cut -d" " -f2-; } | column -t > $@
	@{ echo; echo "core_clk arrival (ps) and port register skew (ps)"; \
	  { echo "corner top_mean slices_mean skew_min skew_mean skew_max"; \
	    grep -h "^clocks " $(FLAT)/clocks_SS.txt $(FLAT)/clocks_FF.txt | cut -d" " -f2-; } | column -t; } >> $@

# Print the table, then fail on any negative slack or unconstrained endpoint
flat-timing: $(FLAT)/summary.txt
	@cat $<
	@if grep -q " FAIL$$" $<; then echo "flat: negative slack or unconstrained endpoints, see $(FLAT)"; exit 1; fi
	@echo "flat: setup and hold met, with every endpoint constrained, in both modes at both corners"
