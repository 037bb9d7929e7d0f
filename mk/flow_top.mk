# TOP LEVEL FROM PLACEMENT TO GDS
# Each stage reads the DEF of the one before, so a change restarts from the
# stage that changed. Runs are pinned to TOP_CPUS.
TOP_CPUS      ?= 10-13
TOP_THREADS   ?= 4
TOP_PNR       := THREADS=$(TOP_THREADS) $(TOP_PNR_SETTINGS) taskset -c $(TOP_CPUS) $(PNR)
PAIR_FAST_LIB ?= $(PAIR_DIR)/siso_pair_fast_1p32V_m40C.lib
TOP_PAIR_LEF  := $(TOP_DIR)/siso_pair.lef
TOP_VIEWS_ENV := RESULTS=$(TOP_DIR) PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(word 2,$(PAIR_VIEWS)) PAIR_FAST_LIB=$(PAIR_FAST_LIB)
TOP_PAIR_VIEWS = $(TOP_PAIR_LEF) $(word 2,$(PAIR_VIEWS)) $(PAIR_FAST_LIB) $(PAIR_DIR)/clock.txt
TOP_COMMON    := flow/common/views.tcl flow/common/settings.tcl flow/common/supply.tcl flow/common/checks.tcl flow/common/top_views.tcl flow/common/spares.tcl flow/common/rows.tcl

# As run_stage, on the pinned cores: a stage is run again only when the
# content of its inputs, its command line or the router's settings for the
# top (tools.mk) changed.
define top_stage
	@mkdir -p $(dir $@)
	@if [ -f $@ ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$($(call stage_signature,$(1) $(TOP_PNR_SETTINGS),$(2)))" ]; then touch $@; echo "$@: inputs unchanged"; exit 0; fi; \
	echo "$(1) $(TOP_PNR) $(2)"; \
	$(1) $(TOP_PNR) $(2) > $(basename $@).log 2>&1 || { tail -40 $(basename $@).log; [ ! -f $@ ] || mv -f $@ $(basename $@).failed.def; exit 1; }; \
	$(call stage_signature,$(1) $(TOP_PNR_SETTINGS),$(2)) > $@.sig
endef

.PHONY: scan-tdec cts-tdec antenna-tdec groute-tdec route-tdec eco-tdec finish-tdec gds-tdec picture-tdec

scan-tdec: $(TOP_DIR)/scan.def ## Top lock-up latches between partitions and scan enable tree

cts-tdec: $(TOP_DIR)/cts.def ## Top clock trees, timing repair at both corners

antenna-tdec: $(TOP_DIR)/antenna.def ## Diodes at the partition pins

groute-tdec: $(TOP_DIR)/groute.def ## Top global route alone, to judge congestion and timing

route-tdec: $(TOP_DIR)/route.def ## Top global and detailed route

eco-tdec: $(TOP_DIR)/eco.def ## Top timing repair on the routed database, or a copy of it when nothing misses

finish-tdec: $(TOP_DIR)/final.def ## Top fill and final DEF

gds-tdec: $(TOP_DIR)/final.gds ## Top GDS with the filled partition, banks and kit cells merged in, and its own fill

picture-tdec: runs/tdec_route.png ## Small picture of the routed top

# The partition's abstract without the slivers of its own wiring inside
# its pins, for the top's stages and sign-off.
$(TOP_PAIR_LEF): $(word 1,$(PAIR_VIEWS)) flow/tdec/pair_lef.tcl
	tclsh flow/tdec/pair_lef.tcl $< $@

$(TOP_DIR)/scan.def: $(TOP_DIR)/place.def $(TOP_PAIR_VIEWS) flow/tdec/scan.tcl flow/common/top_scan.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/scan.tcl)
	@grep -E '^(scan|scan enable|worst slack|tns|Design area|stage checks)' $(basename $@).log

$(TOP_DIR)/cts.def: $(TOP_DIR)/scan.def $(TOP_PAIR_VIEWS) $(TOP_SDC) $(PAIR_SDC) flow/tdec/cts.tcl flow/common/top_clock.tcl flow/common/macro_leads.tcl flow/tdec/macro_leads.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) PAIR_BUDGET_SDC=$(PAIR_SDC) $(TOP_VIEWS_ENV),flow/tdec/cts.tcl)
	@grep -E '^(clock|partition|sram|macro lead|hold cells|worst|tns|Design area|stage checks)' $(basename $@).log

$(TOP_DIR)/antenna.def: $(TOP_DIR)/cts.def $(TOP_PAIR_VIEWS) flow/tdec/antenna.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/antenna.tcl)
	@grep -E '^(antenna|worst|Design area|stage checks)' $(basename $@).log

$(TOP_DIR)/groute.def: $(TOP_DIR)/antenna.def $(TOP_PAIR_VIEWS) flow/tdec/route.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) GLOBAL_ONLY=1 $(TOP_VIEWS_ENV),flow/tdec/route.tcl)
	@grep -E '^(global route|tns)|GRT-9010|GRT-9011|GRT-0012' $(basename $@).log

$(TOP_DIR)/route.def: $(TOP_DIR)/antenna.def $(TOP_PAIR_VIEWS) flow/tdec/route.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/route.tcl)
	@grep -E '^(global route|routed|tns|Design area|stage checks)|GRT-9010|GRT-0012|DRT-0199|violations' $(basename $@).log

$(TOP_DIR)/eco.def: $(TOP_DIR)/route.def $(TOP_PAIR_VIEWS) $(TOP_SDC) $(PAIR_SDC) flow/tdec/eco.tcl flow/common/eco.tcl flow/common/top_clock.tcl flow/parasitics.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) PAIR_BUDGET_SDC=$(PAIR_SDC) $(TOP_VIEWS_ENV),flow/tdec/eco.tcl)
	@grep -E '^(before|after|eco|router violations|stage checks)' $(basename $@).log

$(TOP_DIR)/final.def: $(TOP_DIR)/eco.def $(TOP_PAIR_VIEWS) flow/tdec/finish.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/finish.tcl)
	@grep -E '^(final|stage checks)' $(basename $@).log

# GDS MERGE AND FILL
# By the open layout viewer: the DEF read with absolute LEF paths, then the
# layouts of the kit's cells, the banks and the filled partition. The fill
# step adds the top's fill around the partitions, over them on TopMetal2
# only and never in the keep-out, and writes the fill alone beside it.
KIT_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LLR_MACRO    := RM_IHPSG13_2P_1024x32_c2_bm_bist
PAIR_GDS     ?= $(PAIR_DIR)/siso_pair.gds
TOP_LEFS     := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LLR_MACRO).lef $(abspath $(TOP_PAIR_LEF))
TOP_LAYOUTS  := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(LLR_MACRO).gds $(abspath $(PAIR_GDS))
# Metal fill keeps out of the 30.24 um margin between the core and the east
# edge, where the wires from u_pair3's east pins run north for up to 2 mm:
# at the fill bound, fill there took its scan_out[7] net past the 300 fF of
# the partition's output buffer. The other margins keep their fill, which
# the windows beside the keep-out need.
TOP_FILL_EDGE := 0 0 30.24 0
TOP_FILL_ARGS := -rd top=tdec -rd layers="Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" -rd edge="$(TOP_FILL_EDGE)"

# The partition's GDS is taken as it stands, never rebuilt from here.
$(TOP_DIR)/merged.gds: $(TOP_DIR)/final.def flow/tdec/gds.py $(TOP_PAIR_LEF)
	@test -f $(PAIR_GDS) || { echo "no partition GDS at $(PAIR_GDS)"; exit 1; }
	@if [ -f $@ ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$({ $(call stage_signature,merge,tdec); sha256sum < $(PAIR_GDS); } | sha256sum)" ]; then touch $@; echo "$@: inputs unchanged"; exit 0; fi; \
	klayout -zz -r flow/tdec/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def_file=$(abspath $<) \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd top=tdec -rd out=$(abspath $@) > $(TOP_DIR)/gds.log 2>&1 || { tail $(TOP_DIR)/gds.log; rm -f $@; exit 1; }; \
	{ $(call stage_signature,merge,tdec); sha256sum < $(PAIR_GDS); } | sha256sum > $@.sig
	@grep -E '^gds' $(TOP_DIR)/gds.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/merged.gds $(TOP_DIR)/final.def flow/common/fill.py
	@if [ -f $@ ] && [ -f $(TOP_DIR)/fill.gds ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$($(call stage_signature,fill,$(TOP_FILL_ARGS)))" ]; then touch $@ $(TOP_DIR)/fill.gds; echo "$@: inputs unchanged"; exit 0; fi; \
	klayout -zz -r flow/common/fill.py -rd gds=$< -rd def_file=$(TOP_DIR)/final.def $(TOP_FILL_ARGS) \
	  -rd out=$@ -rd fill_out=$(TOP_DIR)/fill.gds > $(TOP_DIR)/fill.log 2>&1 || { tail -20 $(TOP_DIR)/fill.log; rm -f $@; exit 1; }; \
	$(call stage_signature,fill,$(TOP_FILL_ARGS)) > $@.sig
	@grep -E '^fill' $(TOP_DIR)/fill.log

$(TOP_DIR)/fill.gds: $(TOP_DIR)/final.gds

runs/tdec_route.png: $(TOP_DIR)/final.def flow/common/top_picture.tcl
	DEF=$< PICTURE=$(TOP_DIR)/route.png RESOLUTION=8 PAIR_LEF=$(TOP_PAIR_LEF) $(LAYOUT_VIEWER) flow/common/top_picture.tcl > $(TOP_DIR)/picture_route.log 2>&1 || { tail $(TOP_DIR)/picture_route.log; exit 1; }
	$(PALETTE) < $(TOP_DIR)/route.png > $@
