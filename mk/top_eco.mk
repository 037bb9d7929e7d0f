# ECO: STEP FAULT CHECK ON THE RELEASED TOP
# The change is wired on the spare cells of the routed and filled top of
# release 1.0.1, metal only, and signed off on its own configuration. The
# released layouts are read and never rebuilt from here.
ECO_TOP_DIR  := $(BUILD)/tdec_eco
ECO_DESIGN   := $(ECO_BUILD)/design.json
ECO_SYNTH    := $(ECO_BUILD)/synth/tdec.v
ECO_SIGNOFF_THREADS := 8

.PHONY: eco-design eco-synth eco-layout eco-gds signoff-eco own-checks-eco eco-equiv eco-equiv-negative

eco-design: $(ECO_DESIGN) ## design description of the patched copy, for the ECO's sign-off

eco-synth: $(ECO_SYNTH) ## the patched top synthesized, the reference of the ECO's equivalence

eco-layout: $(ECO_TOP_DIR)/final.def ## step fault check wired on the released top's spares, metal only

eco-gds: $(ECO_TOP_DIR)/final.gds ## ECO top merged with the released partition, banks and cells, and filled again

# The released description with every source of rtl/, tb/ and doc/ taken
# from the patched copy
$(ECO_DESIGN): design.json $(ECO_STAMP)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); src = sys.argv[1]; \
	  moved = lambda path: src + "/" + path if path.split("/")[0] in ("rtl", "tb", "doc") else path; \
	  d["files"] = [moved(path) for path in d["files"]]; d["bench"]["files"] = [moved(path) for path in d["bench"]["files"]]; \
	  d["spec"] = moved(d["spec"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

$(ECO_SYNTH): $(ECO_STAMP) constraints/tdec.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(ECO_BUILD)/synth/reports
	set -o pipefail; $(SYNTH) $(SYNTH_SCRIPT) tdec $@ $(ECO_BUILD)/synth/reports $(sort $(wildcard $(ECO_SRC)/rtl/*.v)) 2>&1 | tee $(ECO_BUILD)/synth/tdec.log
	@cat $(ECO_BUILD)/synth/reports/results.txt

# LAYOUT
# The stage reads the released final DEF and writes the ECO's DEF, netlist
# and the list of spares that it used.
$(ECO_TOP_DIR)/final.def: $(TOP_DIR)/final.def $(TOP_PAIR_VIEWS) $(TOP_SDC) flow/tdec/eco.tcl $(TOP_COMMON)
	$(call top_stage,START=$(TOP_DIR)/final.def SDC=$(TOP_SDC) $(TOP_VIEWS_ENV) RESULTS=$(ECO_TOP_DIR),flow/tdec/eco.tcl)
	@grep -E '^(before|after|status select|eco|stage checks)' $(basename $@).log

# The metal fill is made again from the ECO's DEF, so that it clears the
# new wires, and the device fill is the released one, shape for shape.
$(ECO_TOP_DIR)/merged.gds: $(ECO_TOP_DIR)/final.def flow/tdec/gds.py $(TOP_PAIR_LEF)
	@test -f $(PAIR_GDS) || { echo "no partition GDS at $(PAIR_GDS)"; exit 1; }
	klayout -zz -r flow/tdec/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def_file=$(abspath $<) \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd top=tdec -rd out=$(abspath $@) > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail $(ECO_TOP_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds' $(ECO_TOP_DIR)/gds.log

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/merged.gds $(ECO_TOP_DIR)/final.def $(TOP_DIR)/fill.gds flow/common/fill.py
	klayout -zz -r flow/common/fill.py -rd gds=$< -rd def_file=$(ECO_TOP_DIR)/final.def $(TOP_FILL_ARGS) -rd device_from=$(TOP_DIR)/fill.gds \
	  -rd out=$@ -rd fill_out=$(ECO_TOP_DIR)/fill.gds > $(ECO_TOP_DIR)/fill.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/fill.log; rm -f $@; exit 1; }
	@grep -E '^fill' $(ECO_TOP_DIR)/fill.log

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, the partitions compared
# at their pins. The released netlist against the same RTL must fail. The
# checker refuses paths through links, so it runs in the real build folder.
ECO_EQUIV_WORK := $(shell readlink -f $(BUILD))/eco/equiv


eco-equiv: $(ECO_TOP_DIR)/final.def $(ECO_STAMP) ## prove the ECO netlist equal to the patched RTL
	@mkdir -p $(ECO_EQUIV_WORK)
	$(EQUIV_TOP) $(ECO_TOP_DIR)/final.v $(ECO_EQUIV_WORK)/eco $(sort $(wildcard $(ECO_SRC)/rtl/*.v)) > $(ECO_EQUIV_WORK)/eco.log 2>&1 || { tail -5 $(ECO_EQUIV_WORK)/eco.log; exit 1; }
	@grep -m1 'Verdict' $(ECO_EQUIV_WORK)/eco.log | sed 's/.*Verdict/Verdict/' | cut -c1-60

eco-equiv-negative: $(TOP_DIR)/final.def $(ECO_STAMP)
	@mkdir -p $(ECO_EQUIV_WORK)
	$(EQUIV_TOP) $(TOP_DIR)/final.v $(ECO_EQUIV_WORK)/released $(sort $(wildcard $(ECO_SRC)/rtl/*.v)) > $(ECO_EQUIV_WORK)/released.log 2>&1; test $$? -eq 1
	@grep -m1 'Verdict: NOT-EQUIVALENT' $(ECO_EQUIV_WORK)/released.log | sed 's/.*Verdict/Verdict/' | cut -c1-60

# SIGN-OFF OF THE ECO
# The partition stays as released; its sign-off is not run again.
signoff-eco: $(ECO_DESIGN) $(ECO_SYNTH) $(ECO_TOP_DIR)/final.gds ## the ECO top's whole sign-off run, recorded, on the released partition
	$(SIGNOFF) run signoff/tdec_eco.toml -j $(ECO_SIGNOFF_THREADS) --record

# Own checks on the changed top: flat timing in both modes at both corners,
# scan shift, the four-state run of the patched RTL, the partition budgets
# at the four placements and the keep-out.
ECO_OWN_CHECKS := flat-timing scan-shift xprop pair-budgets keepout

own-checks-eco: $(ECO_TOP_DIR)/final.def $(ECO_STAMP) ## flat timing, scan shift, four-state run, partition budgets and keep-out on the ECO top
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check TOP_DIR=$(ECO_TOP_DIR) OWN_DIR=$(BUILD)/own_eco OWN_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" || status=1; \
	done; exit $$status
