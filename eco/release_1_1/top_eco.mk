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
# at the four placements, the keep-out, the Metal1 pin grid of the ECO's
# GDS and its standalone SDCs against the ECO's sign-off figures.
ECO_OWN_CHECKS := flat-timing scan-shift xprop pair-budgets keepout pin-grid handoff-sdc-check

own-checks-eco: $(ECO_TOP_DIR)/final.def $(ECO_STAMP) ## flat timing, scan shift, four-state run, partition budgets, keep-out, pin grid and hand-off SDCs on the ECO top
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check TOP_DIR=$(ECO_TOP_DIR) OWN_DIR=$(BUILD)/own_eco OWN_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" \
	    SDC_OUT=$(ECO_SDC_OUT) SDC_REPORT_tdec=$(BUILD)/signoff/tdec_eco/report.json || status=1; \
	done; exit $$status

# WIRES OF THE CHANGE
# Routed length by layer of every net that the ECO made or whose wiring
# differs from release 1.0.1's, new nets and the neighbours that the
# detailed router moved.
.PHONY: eco-wires

eco-wires: $(ECO_TOP_DIR)/wires.txt ## routed length by layer of the ECO's new and changed nets

$(ECO_TOP_DIR)/wires.txt: $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def $@

# HAND-OFF VIEWS OF RELEASE 1.1
# The partition's views are release 1.0.1's. The top's abstract,
# parasitics, timing views and standalone SDCs are made again from the
# ECO's DEF, each mode and corner in a session of its own, as for the
# released top: the router moved a few wires of clock nets beside the new
# ones, so the clock arrivals that the SDCs resolve may differ in the last
# picosecond.
ECO_VIEWS_ENV  := RESULTS=$(ECO_TOP_DIR) PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(word 2,$(PAIR_VIEWS)) PAIR_FAST_LIB=$(PAIR_FAST_LIB)
ECO_VIEW_FILES := $(addprefix $(ECO_TOP_DIR)/,tdec.lef tdec_nominal.spef tdec_slow.spef tdec_fast.spef)
ECO_FUNC_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_DIR)/tdec_$(corner).lib)
ECO_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_DIR)/tdec_shift_$(corner).lib)

.PHONY: handoff views-eco

views-eco: $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS) ## the ECO top's abstract, parasitics and timing views of both modes at the slow, typical and fast corners

$(ECO_VIEW_FILES) &: $(ECO_TOP_DIR)/final.def flow/tdec/views.tcl flow/parasitics.tcl $(TOP_COMMON)
	$(ECO_VIEWS_ENV) $(TOP_PNR) flow/tdec/views.tcl > $(ECO_TOP_DIR)/views.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/views.log; exit 1; }

# eco_view LIB, CORNER, EXTRACTION, PARTITION VIEW, MODE, SDC, PARTITION VIEWS
define eco_view
$(1): $(ECO_TOP_DIR)/tdec_$(3).spef $(4) flow/tdec/timing_view.tcl flow/common/top_views.tcl $(6)
	$(ECO_VIEWS_ENV) $(7) MODE=$(5) SDC=$(6) CORNER=$(2) $(TOP_PNR) flow/tdec/timing_view.tcl > $(ECO_TOP_DIR)/view_$(5)_$(2).log 2>&1 || { tail -20 $(ECO_TOP_DIR)/view_$(5)_$(2).log; exit 1; }
endef
ECO_SHIFT_PAIR := PAIR_LIB=$(PAIR_SHIFT_SLOW_LIB) PAIR_TYP_LIB=$(PAIR_SHIFT_TYP_LIB) PAIR_FAST_LIB=$(PAIR_SHIFT_FAST_LIB)
$(eval $(call eco_view,$(word 1,$(ECO_FUNC_LIBS)),slow,slow,$(word 2,$(PAIR_VIEWS)),func,$(TOP_SDC),PAIR_TYP_LIB=$(PAIR_TYP_LIB)))
$(eval $(call eco_view,$(word 2,$(ECO_FUNC_LIBS)),typ,nominal,$(PAIR_TYP_LIB),func,$(TOP_SDC),PAIR_TYP_LIB=$(PAIR_TYP_LIB)))
$(eval $(call eco_view,$(word 3,$(ECO_FUNC_LIBS)),fast,fast,$(PAIR_FAST_LIB),func,$(TOP_SDC),PAIR_TYP_LIB=$(PAIR_TYP_LIB)))
$(eval $(call eco_view,$(word 1,$(ECO_SHIFT_LIBS)),slow,slow,$(PAIR_SHIFT_SLOW_LIB),shift,$(TOP_SHIFT_SDC),$(ECO_SHIFT_PAIR)))
$(eval $(call eco_view,$(word 2,$(ECO_SHIFT_LIBS)),typ,nominal,$(PAIR_SHIFT_TYP_LIB),shift,$(TOP_SHIFT_SDC),$(ECO_SHIFT_PAIR)))
$(eval $(call eco_view,$(word 3,$(ECO_SHIFT_LIBS)),fast,fast,$(PAIR_SHIFT_FAST_LIB),shift,$(TOP_SHIFT_SDC),$(ECO_SHIFT_PAIR)))

# Standalone SDCs of the ECO top by mode and corner, in a folder of their
# own beside the partition's released ones, so that the hand-off SDC check
# reads both levels there.
ECO_SDC_OUT   := $(BUILD)/sdc_eco
ECO_SDC_FILES := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(ECO_SDC_OUT)/tdec/tdec.$(mode).$(corner).sdc))
ECO_PAIR_SDC_FILES := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(ECO_SDC_OUT)/siso_pair/siso_pair.$(mode).$(corner).sdc))

.PHONY: eco-handoff-sdc

eco-handoff-sdc: $(ECO_SDC_FILES) $(ECO_PAIR_SDC_FILES) ## standalone SDCs of the ECO top by mode and corner, with the partition's released ones
	@ls $(ECO_SDC_FILES)

$(ECO_SDC_OUT)/siso_pair/%.sdc: $(SDC_OUT)/siso_pair/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# mode, corner
define eco_sdc
$(ECO_SDC_OUT)/tdec/tdec.$(1).$(2).sdc: constraints/tdec.$(1).sdc scripts/handoff_sdc.tcl flow/common/settings.tcl \
    $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/tdec_$(SDC_SPEF_$(2)).spef $(TOP_PAIR_LEF) $(call sdc_pair_lib,tdec,$(1),$(2))
	@mkdir -p $$(dir $$@)
	@LEVEL=tdec MODE=$(1) CORNER=$(2) SDC=constraints/tdec.$(1).sdc DEF=$(ECO_TOP_DIR)/final.def SPEF=$(ECO_TOP_DIR)/tdec_$(SDC_SPEF_$(2)).spef \
	  PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(call sdc_pair_lib,tdec,$(1),$(2)) OUTPUT=$$@ COMMIT=$(SDC_COMMIT) \
	  $(SDC_PNR) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@grep '^arrival:' $$(basename $$@).log
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call eco_sdc,$(mode),$(corner)))))

handoff: gds-siso_pair views-siso_pair $(PAIR_DIR)/siso_pair_nominal.spef eco-gds views-eco eco-wires $(HANDOFF_SCRIPTS) eco-handoff-sdc ## every hand-off view and table of release 1.1 in build/handoff: the released partition and the ECO top
	rm -rf $(HANDOFF)/siso_pair $(HANDOFF)/tdec
	$(call gather,siso_pair,$(PAIR_DIR)/siso_pair.gds,$(TOP_PAIR_LEF),$(PAIR_DIR)/final.v,$(PAIR_DIR))
	rm -f $(HANDOFF)/siso_pair/*.sdc
	cp $(ECO_SDC_OUT)/siso_pair/*.sdc $(HANDOFF)/siso_pair/
	$(call gather,tdec,$(ECO_TOP_DIR)/final.gds,$(ECO_TOP_DIR)/tdec.lef,$(ECO_TOP_DIR)/final.v,$(ECO_TOP_DIR))
	rm -f $(HANDOFF)/tdec/*.sdc
	cp $(ECO_SDC_OUT)/tdec/*.sdc $(HANDOFF)/tdec/
	cp $(ECO_TOP_DIR)/spares_used.txt $(HANDOFF)/tdec/tdec_spares_used.txt
	cp $(ECO_TOP_DIR)/wires.txt $(HANDOFF)/tdec/tdec_eco_wires.txt
	@ls -l $(HANDOFF)/siso_pair $(HANDOFF)/tdec

# TAPE-OUT RUN OF RELEASE 1.1
# The kit's extra rules and density rules on the ECO's filled GDS; four
# threads, since the run takes about 27 GB.
.PHONY: tapeout-eco

tapeout-eco: $(ECO_DESIGN) $(ECO_SYNTH) $(ECO_TOP_DIR)/final.gds ## tape-out DRC run of the ECO top, with the kit's extra and density rules
	$(SIGNOFF) run signoff/tdec_eco_tapeout.toml --only drc -j 4 --out $(BUILD)/tapeout/tdec_eco
