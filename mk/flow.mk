# FLOORPLAN AND PLACEMENT
PAIR_NETLIST ?= $(BUILD)/siso_pair/synth.v
PAIR_SDC     ?= constraints/siso_pair$(GRADE).func.sdc
PAIR_DIR     ?= $(BUILD)/siso_pair
TOP_NETLIST  ?= $(BUILD)/tdec/synth.v
TOP_SDC      ?= constraints/tdec$(GRADE).func.sdc
TOP_DIR      ?= $(BUILD)/tdec
# The ECO's procedures and the macro lead check are read by the ECO and
# clock tree stages alone, so they stay out of the signatures of the stages
# before them.
FLOW_COMMON  := $(filter-out flow/common/eco.tcl flow/common/macro_leads.tcl,$(wildcard flow/common/*.tcl))
PAIR_SETTINGS := flow/siso_pair/settings.tcl
PAIR_COMMON  := $(addprefix flow/common/,settings.tcl views.tcl checks.tcl supply.tcl scan_swap.tcl scan_stitch.tcl spares.tcl rows.tcl)
PAIR_VIEWS   := $(PAIR_DIR)/siso_pair.lef $(PAIR_DIR)/siso_pair_slow_1p08V_125C.lib
PAIR_FAST_LIB := $(PAIR_DIR)/siso_pair_fast_1p32V_m40C.lib

# Runs one stage with its log beside the database. A stage that fails its
# checks leaves its database as NAME.failed.def, so make never takes it for
# done. A stage is run again only when the content of its inputs or its
# command line changed: with the signature of its last run it is only
# touched.
stage_signature = { echo '$(1) $(2)'; cat $^; } | sha256sum | cut -c1-64

define run_stage
	@mkdir -p $(dir $@)
	@if [ -f $@ ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$($(call stage_signature,$(1),$(2)))" ]; then touch $@; echo "$@: inputs unchanged"; exit 0; fi; \
	echo "$(1) $(PNR) $(2)"; \
	$(1) $(PNR) $(2) > $(basename $@).log 2>&1 || { tail -40 $(basename $@).log; [ ! -f $@ ] || mv -f $@ $(basename $@).failed.def; exit 1; }; \
	$(call stage_signature,$(1),$(2)) > $@.sig
endef

.PHONY: floorplan-siso_pair place-siso_pair cts-siso_pair route-siso_pair eco-siso_pair finish-siso_pair views-siso_pair gds-siso_pair floorplan-tdec place-tdec pictures check-floorplan check-floorplan-siso_pair check-floorplan-tdec test-check-floorplan test-stage-checks

floorplan-siso_pair: $(PAIR_DIR)/floorplan.def ## Partition outline, parity banks, pins, scan flops and grid

place-siso_pair: $(PAIR_DIR)/place.def ## Partition placement with its timing, constraint, macro and supply checks

floorplan-tdec: $(TOP_DIR)/floorplan.def ## Top outline, keep-out, banks, partitions, pins and grid

place-tdec: $(TOP_DIR)/place.def ## Top placement with its timing, constraint, macro and supply checks

$(PAIR_DIR)/floorplan.def: $(PAIR_NETLIST) flow/siso_pair/floorplan.tcl flow/siso_pair/pdn.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,NETLIST=$(PAIR_NETLIST) RESULTS=$(PAIR_DIR),flow/siso_pair/floorplan.tcl)
	@grep -E '^(outline|scan):' $(basename $@).log

$(PAIR_DIR)/place.def: $(PAIR_DIR)/floorplan.def $(PAIR_SDC) flow/siso_pair/place.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(PAIR_SDC) RESULTS=$(PAIR_DIR),flow/siso_pair/place.tcl)
	@grep -E '^(worst slack|tns|Design area|stage checks)' $(basename $@).log


cts-siso_pair: $(PAIR_DIR)/cts.def ## Partition clock tree, timing repair at both corners, tree figures for the top

$(PAIR_DIR)/cts.def: $(PAIR_DIR)/place.def $(PAIR_SDC) flow/siso_pair/cts.tcl flow/common/top_clock.tcl flow/common/macro_leads.tcl flow/siso_pair/macro_leads.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(PAIR_SDC) RESULTS=$(PAIR_DIR),flow/siso_pair/cts.tcl)
	@grep -E '^(slack|clock:|macro lead|Design area|stage checks)' $(basename $@).log

route-siso_pair: $(PAIR_DIR)/route.def ## Partition global route with repair, antennas, detailed route

$(PAIR_DIR)/route.def: $(PAIR_DIR)/cts.def $(PAIR_SDC) flow/siso_pair/route.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(PAIR_SDC) RESULTS=$(PAIR_DIR),flow/siso_pair/route.tcl)
	@grep -E '^(slack|diodes:|router violations|antenna violations|Design area|stage checks)' $(basename $@).log

eco-siso_pair: $(PAIR_DIR)/eco.def ## Partition timing repair on the routed database, or a copy of it when nothing misses

$(PAIR_DIR)/eco.def: $(PAIR_DIR)/route.def $(PAIR_SDC) flow/siso_pair/eco.tcl flow/common/eco.tcl flow/parasitics.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(PAIR_SDC) RESULTS=$(PAIR_DIR),flow/siso_pair/eco.tcl)
	@grep -E '^(before|after|eco|router violations|antenna violations|stage checks)' $(basename $@).log

finish-siso_pair: $(PAIR_DIR)/final.def ## Partition fill, final DEF and netlist, abstract, parasitics and final timing

$(PAIR_DIR)/final.def: $(PAIR_DIR)/eco.def $(PAIR_SDC) flow/siso_pair/finish.tcl flow/parasitics.tcl flow/extract.tcl $(PAIR_SETTINGS) $(PAIR_COMMON)
	$(call run_stage,SDC=$(PAIR_SDC) RESULTS=$(PAIR_DIR),flow/siso_pair/finish.tcl)
	@grep -E '^(slack|tns|cells:|clock:|Design area|stage checks)' $(basename $@).log

$(PAIR_DIR)/final.v $(PAIR_DIR)/siso_pair.lef $(PAIR_DIR)/siso_pair_slow.spef $(PAIR_DIR)/siso_pair_fast.spef $(PAIR_DIR)/clock.txt: $(PAIR_DIR)/final.def

# Timing views for the top, each mode and corner in a session of its own:
# the slow and fast views from the extraction scaled to their corner, the
# typical one from the extraction at nominal RC.
PAIR_TYP_LIB := $(PAIR_DIR)/siso_pair_typ_1p20V_25C.lib
PAIR_SHIFT_SDC := constraints/siso_pair$(GRADE).shift.sdc
PAIR_SHIFT_SLOW_LIB := $(PAIR_DIR)/siso_pair_shift_slow_1p08V_125C.lib
PAIR_SHIFT_TYP_LIB := $(PAIR_DIR)/siso_pair_shift_typ_1p20V_25C.lib
PAIR_SHIFT_FAST_LIB := $(PAIR_DIR)/siso_pair_shift_fast_1p32V_m40C.lib
PAIR_SHIFT_VIEWS := $(PAIR_SHIFT_SLOW_LIB) $(PAIR_SHIFT_TYP_LIB) $(PAIR_SHIFT_FAST_LIB)

views-siso_pair: $(PAIR_VIEWS) $(PAIR_FAST_LIB) $(PAIR_TYP_LIB) $(PAIR_SHIFT_VIEWS) ## Partition abstract and Liberty views of both modes at the slow, typical and fast corners

# pair_view VIEW, corner, mode, SDC, log name
define pair_view
$(1): $(PAIR_DIR)/final.def flow/siso_pair/timing_view.tcl flow/common/settings.tcl $(4)
	MODE=$(3) SDC=$(4) RESULTS=$(PAIR_DIR) CORNER=$(2) $(PNR) flow/siso_pair/timing_view.tcl > $(PAIR_DIR)/$(5).log 2>&1 || { tail -20 $(PAIR_DIR)/$(5).log; exit 1; }
endef
$(eval $(call pair_view,$(PAIR_DIR)/siso_pair_slow_1p08V_125C.lib,slow,func,$(PAIR_SDC),view_slow))
$(eval $(call pair_view,$(PAIR_TYP_LIB),typ,func,$(PAIR_SDC),view_typ))
$(eval $(call pair_view,$(PAIR_FAST_LIB),fast,func,$(PAIR_SDC),view_fast))
$(eval $(call pair_view,$(PAIR_SHIFT_SLOW_LIB),slow,shift,$(PAIR_SHIFT_SDC),view_shift_slow))
$(eval $(call pair_view,$(PAIR_SHIFT_TYP_LIB),typ,shift,$(PAIR_SHIFT_SDC),view_shift_typ))
$(eval $(call pair_view,$(PAIR_SHIFT_FAST_LIB),fast,shift,$(PAIR_SHIFT_SDC),view_shift_fast))

# GDS
# The layout viewer streams the final DEF and puts in the cells' and the
# parity banks' own layouts; pins land on the kit's pin datatype. The fill
# step adds the partition's fill to its top cell and writes the fill alone
# beside it. Metal fill keeps PAIR_FILL_EDGE inside the outline, where the
# top's abstract (flow/tdec/pair_lef.tcl) obstructs it, so the two agree.
KIT_FLOW  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PAIR_LEFS := $(KIT_FLOW)/lef/sg13g2_tech.lef $(KIT_FLOW)/lef/sg13g2_stdcell.lef $(KIT_FLOW)/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef
PAIR_CELL_GDS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x16_c2_bm_bist.gds
PAIR_FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
PAIR_FILL_EDGE   := 10
PAIR_FILL_ARGS   := -rd top=siso_pair -rd layers="$(PAIR_FILL_LAYERS)" -rd edge=$(PAIR_FILL_EDGE) -rd bounded=TopMetal1

gds-siso_pair: $(PAIR_DIR)/siso_pair.gds ## Partition GDS with its fill, and the fill alone

# The merge stamps the GDS with its date, so it and the fill are redone only
# when the content of their inputs changed: a partition GDS written again
# after the top merged it would no longer match the top's copy.
$(PAIR_DIR)/merged.gds: $(PAIR_DIR)/final.def flow/common/merge_gds.py
	@if [ -f $@ ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$($(call stage_signature,merge,siso_pair))" ]; then touch $@; echo "$@: inputs unchanged"; exit 0; fi; \
	klayout -zz -r flow/common/merge_gds.py -rd def_file=$< -rd out=$@ -rd top=siso_pair \
	  -rd lefs="$(PAIR_LEFS)" -rd gds="$(PAIR_CELL_GDS)" -rd map=$(KIT_FLOW)/sg13g2.map > $(PAIR_DIR)/gds.log 2>&1 || { tail -20 $(PAIR_DIR)/gds.log; exit 1; }; \
	$(call stage_signature,merge,siso_pair) > $@.sig
	@tail -1 $(PAIR_DIR)/gds.log

$(PAIR_DIR)/siso_pair.gds: $(PAIR_DIR)/merged.gds $(PAIR_DIR)/final.def flow/common/fill.py
	@if [ -f $@ ] && [ -f $(PAIR_DIR)/fill.gds ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$($(call stage_signature,fill,$(PAIR_FILL_ARGS)))" ]; then touch $@ $(PAIR_DIR)/fill.gds; echo "$@: inputs unchanged"; exit 0; fi; \
	klayout -zz -r flow/common/fill.py -rd gds=$< -rd def_file=$(PAIR_DIR)/final.def $(PAIR_FILL_ARGS) \
	  -rd out=$@ -rd fill_out=$(PAIR_DIR)/fill.gds > $(PAIR_DIR)/fill.log 2>&1 || { tail -20 $(PAIR_DIR)/fill.log; rm -f $@; exit 1; }; \
	$(call stage_signature,fill,$(PAIR_FILL_ARGS)) > $@.sig
	@grep -E '^fill' $(PAIR_DIR)/fill.log

$(PAIR_DIR)/fill.gds: $(PAIR_DIR)/siso_pair.gds

$(TOP_DIR)/floorplan.def: $(TOP_NETLIST) $(PAIR_VIEWS) flow/tdec/floorplan.tcl flow/tdec/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,NETLIST=$(TOP_NETLIST) RESULTS=$(TOP_DIR) PAIR_LEF=$(word 1,$(PAIR_VIEWS)) PAIR_LIB=$(word 2,$(PAIR_VIEWS)),flow/tdec/floorplan.tcl)
	@grep -E '^(outline|partitions|banks|scan):' $(basename $@).log

$(TOP_DIR)/place.def: $(TOP_DIR)/floorplan.def $(TOP_SDC) flow/tdec/place.tcl $(FLOW_COMMON)
	$(call run_stage,SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) PAIR_LEF=$(word 1,$(PAIR_VIEWS)) PAIR_LIB=$(word 2,$(PAIR_VIEWS)),flow/tdec/place.tcl)
	@grep -E '^(worst slack|tns|Design area|stage checks)' $(basename $@).log

# PICTURES
# Drawn by the open layout viewer, which reads the stage's DEF, and cut to a
# 48-colour palette to keep them small.
LAYOUT_VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
PALETTE       := magick - -colors 48 PNG8:-

pictures: runs/siso_pair_place.png runs/tdec_place.png runs/siso_pair_route.png ## Small pictures of both placed levels and the routed partition

runs/siso_pair_place.png: $(PAIR_DIR)/place.def flow/common/picture.tcl
	DEF=$< PICTURE=$(PAIR_DIR)/place.png RESOLUTION=4 $(LAYOUT_VIEWER) flow/common/picture.tcl > $(PAIR_DIR)/picture.log 2>&1 || { tail $(PAIR_DIR)/picture.log; exit 1; }
	$(PALETTE) < $(PAIR_DIR)/place.png > $@

runs/siso_pair_route.png: $(PAIR_DIR)/final.def flow/common/picture.tcl
	DEF=$< PICTURE=$(PAIR_DIR)/route.png RESOLUTION=3 ROUTED=1 $(LAYOUT_VIEWER) flow/common/picture.tcl > $(PAIR_DIR)/picture.log 2>&1 || { tail $(PAIR_DIR)/picture.log; exit 1; }
	$(PALETTE) < $(PAIR_DIR)/route.png > $@

runs/tdec_place.png: $(TOP_DIR)/place.def flow/common/picture.tcl
	DEF=$< PICTURE=$(TOP_DIR)/place.png RESOLUTION=8 PAIR_LEF=$(word 1,$(PAIR_VIEWS)) $(LAYOUT_VIEWER) flow/common/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail $(TOP_DIR)/picture.log; exit 1; }
	$(PALETTE) < $(TOP_DIR)/place.png > $@

# FLOORPLAN CHECK
# Each level at both stages against the floorplan and scan targets; the
# faulted copy of the placed partition must fail on every planned item.
FLOORPLAN_CHECK := scripts/check_floorplan.tcl
FAULT_CASE      := tests/cases/floorplan_faults.tcl
FAULT_ITEMS     := routing:settings routing:pins pins:sides pins:facing macros:parity scan:flops spares:regions

check-floorplan: check-floorplan-siso_pair check-floorplan-tdec ## Floorplan and scan targets at both levels

check-floorplan-siso_pair: $(PAIR_DIR)/floorplan.def $(PAIR_DIR)/place.def $(FLOORPLAN_CHECK)
	LEVEL=siso_pair STAGE=floorplan DEF=$(PAIR_DIR)/floorplan.def $(PNR) $(FLOORPLAN_CHECK) 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'; exit $${PIPESTATUS[0]}
	LEVEL=siso_pair STAGE=place DEF=$(PAIR_DIR)/place.def $(PNR) $(FLOORPLAN_CHECK) 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'; exit $${PIPESTATUS[0]}

check-floorplan-tdec: $(TOP_DIR)/floorplan.def $(TOP_DIR)/place.def $(FLOORPLAN_CHECK)
	LEVEL=tdec STAGE=floorplan DEF=$(TOP_DIR)/floorplan.def PAIR_LEF=$(word 1,$(PAIR_VIEWS)) $(PNR) $(FLOORPLAN_CHECK) 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'; exit $${PIPESTATUS[0]}
	LEVEL=tdec STAGE=place DEF=$(TOP_DIR)/place.def PAIR_LEF=$(word 1,$(PAIR_VIEWS)) $(PNR) $(FLOORPLAN_CHECK) 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)'; exit $${PIPESTATUS[0]}

test-check-floorplan: $(PAIR_DIR)/place.def $(FLOORPLAN_CHECK) $(FAULT_CASE) ## The floorplan check must fail on a faulted partition
	@LEVEL=siso_pair STAGE=place DEF=$(PAIR_DIR)/place.def FAULTS=$(FAULT_CASE) $(PNR) $(FLOORPLAN_CHECK) > $(PAIR_DIR)/check_faults.log 2>&1; \
	status=$$?; missed=""; \
	for item in $(FAULT_ITEMS); do grep -q "^FAIL $$item:" $(PAIR_DIR)/check_faults.log || missed="$$missed $$item"; done; \
	grep -E '^(FAIL|check_floorplan)' $(PAIR_DIR)/check_faults.log; \
	if [ $$status -ne 1 ] || [ -n "$$missed" ]; then echo "floorplan check missed faults:$$missed (exit $$status)"; exit 1; fi; \
	echo "floorplan check failed on every injected fault"

# STAGE CHECKS
# The placement stage's own checks must each fail on a fault of its kind.
test-stage-checks: $(PAIR_DIR)/place.def scripts/test_stage_checks.tcl tests/cases/stage_faults.sdc $(FLOW_COMMON) ## The placement checks must fail on faulted constraints, macros and supplies
	DEF=$(PAIR_DIR)/place.def FAULT_SDC=tests/cases/stage_faults.sdc $(PNR) scripts/test_stage_checks.tcl > $(PAIR_DIR)/stage_faults.log 2>&1; \
	status=$$?; grep -E '^(caught|MISSED|stage checks|Error)' $(PAIR_DIR)/stage_faults.log; exit $$status
