# ECO DEMONSTRATION
# The partition's ECO stage on a copy of its routed database, timed at a
# shorter clock period so that setup misses. ECO_DEMO_HOLD_UNCERTAINTY, when
# given, also raises the hold uncertainty, so that hold misses too. Nothing
# under the partition's own build folder is written.
ECO_DEMO_DIR    ?= $(BUILD)/eco_demo
ECO_DEMO_SOURCE ?= $(PAIR_DIR)/route.def
ECO_DEMO_PERIOD ?= 7.8
ECO_DEMO_HOLD_UNCERTAINTY ?=
ECO_DEMO_SDC    := $(ECO_DEMO_DIR)/siso_pair.func.sdc
ECO_DEMO_EDITS  := -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(ECO_DEMO_PERIOD) /' \
                   -e 's/^set period [0-9.]*$$/set period $(ECO_DEMO_PERIOD)/' \
                   $(if $(ECO_DEMO_HOLD_UNCERTAINTY),-e 's/^set_clock_uncertainty -hold [0-9.]* /set_clock_uncertainty -hold $(ECO_DEMO_HOLD_UNCERTAINTY) /')
ECO_DEMO_LINES  := $(if $(ECO_DEMO_HOLD_UNCERTAINTY),3,2)

.PHONY: eco-demo eco-demo-source

eco-demo: $(ECO_DEMO_DIR)/eco.def ## Partition ECO stage on a copy of the routed partition at a shorter clock period, into build/eco_demo
	@sed -n 1,10p $(ECO_DEMO_DIR)/eco.rpt

# The routed partition is copied as it stands and never rebuilt from here.
$(ECO_DEMO_DIR)/route.def: eco-demo-source
	@test -f $(ECO_DEMO_SOURCE) || { echo "no routed partition at $(ECO_DEMO_SOURCE)"; exit 1; }
	@mkdir -p $(dir $@)
	@cmp -s $(ECO_DEMO_SOURCE) $@ || cp $(ECO_DEMO_SOURCE) $@

# Derived on every run, and written only when it changed. Every edited line
# must be found exactly once.
$(ECO_DEMO_SDC): $(PAIR_SDC) eco-demo-source
	@mkdir -p $(dir $@)
	@sed $(ECO_DEMO_EDITS) $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq $(ECO_DEMO_LINES) || { diff $< $@.new; echo "demo constraints: expected $(ECO_DEMO_LINES) edited lines"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO_DEMO_DIR)/eco.def: $(ECO_DEMO_DIR)/route.def $(ECO_DEMO_SDC) flow/siso_pair/eco.tcl flow/common/eco.tcl flow/parasitics.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(ECO_DEMO_SDC) RESULTS=$(ECO_DEMO_DIR),flow/siso_pair/eco.tcl)
	@grep -E '^(before|after|eco|router violations|antenna violations|stage checks)' $(basename $@).log
