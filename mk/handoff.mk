# HAND-OFF VIEWS
# GDS, abstract, final netlist, Liberty of both modes and SPEF at the slow,
# typical and fast corners, and the pin order of each level, gathered in
# build/handoff/LEVEL with the SDCs, port budgets and throughput of both
# clocks, each named after the sign-off configuration of its clock. The
# Liberty views are written with the grade's SDC and serve both clocks,
# since the period enters none of their arcs.
HANDOFF        := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_SLOW_LIB   := $(TOP_DIR)/tdec_slow_1p08V_125C.lib
TOP_TYP_LIB    := $(TOP_DIR)/tdec_typ_1p20V_25C.lib
TOP_FAST_LIB   := $(TOP_DIR)/tdec_fast_1p32V_m40C.lib
TOP_SHIFT_SDC  := constraints/tdec$(GRADE).shift.sdc
TOP_SHIFT_SLOW_LIB := $(TOP_DIR)/tdec_shift_slow_1p08V_125C.lib
TOP_SHIFT_TYP_LIB  := $(TOP_DIR)/tdec_shift_typ_1p20V_25C.lib
TOP_SHIFT_FAST_LIB := $(TOP_DIR)/tdec_shift_fast_1p32V_m40C.lib
TOP_VIEW_FILES := $(addprefix $(TOP_DIR)/,tdec.lef tdec_nominal.spef tdec_slow.spef tdec_fast.spef)
HANDOFF_SCRIPTS := scripts/pin_order.py scripts/budget_table.py scripts/throughput.py

.PHONY: handoff views-tdec

views-tdec: $(TOP_SLOW_LIB) $(TOP_TYP_LIB) $(TOP_FAST_LIB) $(TOP_SHIFT_SLOW_LIB) $(TOP_SHIFT_TYP_LIB) $(TOP_SHIFT_FAST_LIB) ## Top abstract, parasitics and timing views of both modes at the slow, typical and fast corners

# One extraction writes all four files, so they are one grouped target.
$(TOP_VIEW_FILES) &: $(TOP_DIR)/final.def flow/tdec/views.tcl flow/parasitics.tcl flow/extract.tcl $(TOP_COMMON)
	$(TOP_VIEWS_ENV) $(TOP_PNR) flow/tdec/views.tcl > $(TOP_DIR)/views.log 2>&1 || { tail -20 $(TOP_DIR)/views.log; exit 1; }

# Written by the partition's finish stage with its other parasitics.
$(PAIR_DIR)/siso_pair_nominal.spef: $(PAIR_DIR)/final.def

# Timing views of the top, each mode and corner in a session of its own,
# with the partition's view of the same mode and corner: slow and fast from
# the scaled extraction, typical from the nominal one.
define top_view
$(1): $(TOP_DIR)/tdec_$(3).spef $(4) flow/tdec/timing_view.tcl flow/common/top_views.tcl $(TOP_SDC)
	$(TOP_VIEWS_ENV) PAIR_TYP_LIB=$(PAIR_TYP_LIB) SDC=$(TOP_SDC) CORNER=$(2) $(TOP_PNR) flow/tdec/timing_view.tcl > $(TOP_DIR)/view_$(2).log 2>&1 || { tail -20 $(TOP_DIR)/view_$(2).log; exit 1; }
endef
$(eval $(call top_view,$(TOP_SLOW_LIB),slow,slow,$(word 2,$(PAIR_VIEWS))))
$(eval $(call top_view,$(TOP_TYP_LIB),typ,nominal,$(PAIR_TYP_LIB)))
$(eval $(call top_view,$(TOP_FAST_LIB),fast,fast,$(PAIR_FAST_LIB)))

define top_shift_view
$(1): $(TOP_DIR)/tdec_$(3).spef $(4) flow/tdec/timing_view.tcl flow/common/top_views.tcl $(TOP_SHIFT_SDC)
	RESULTS=$(TOP_DIR) PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(PAIR_SHIFT_SLOW_LIB) PAIR_TYP_LIB=$(PAIR_SHIFT_TYP_LIB) PAIR_FAST_LIB=$(PAIR_SHIFT_FAST_LIB) MODE=shift SDC=$(TOP_SHIFT_SDC) CORNER=$(2) $(TOP_PNR) flow/tdec/timing_view.tcl > $(TOP_DIR)/view_shift_$(2).log 2>&1 || { tail -20 $(TOP_DIR)/view_shift_$(2).log; exit 1; }
endef
$(eval $(call top_shift_view,$(TOP_SHIFT_SLOW_LIB),slow,slow,$(PAIR_SHIFT_SLOW_LIB)))
$(eval $(call top_shift_view,$(TOP_SHIFT_TYP_LIB),typ,nominal,$(PAIR_SHIFT_TYP_LIB)))
$(eval $(call top_shift_view,$(TOP_SHIFT_FAST_LIB),fast,fast,$(PAIR_SHIFT_FAST_LIB)))

# gather LEVEL, GDS, LEF, netlist, view directory
# The typical SPEF is the nominal extraction, renamed after its corner.
define gather
	mkdir -p $(HANDOFF)/$(1)
	cp $(2) $(HANDOFF)/$(1)/$(1).gds
	cp $(3) $(HANDOFF)/$(1)/$(1).lef
	cp $(4) $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp $(5)/$(1)_$$corner.lib $(5)/$(1)_shift_$$corner.lib $(HANDOFF)/$(1)/ || exit 1; done
	cp $(5)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(5)/$(1)_nominal.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	cp $(5)/$(1)_fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	cp $(filter $(SDC_OUT)/$(1)/%,$(SDC_FILES)) $(HANDOFF)/$(1)/
	$(PYTHON) scripts/pin_order.py $(3) $(HANDOFF)/$(1)/$(1)_pins.txt
	for config in $(filter $(1) $(1)$(GRADE),$(SDC_CONFIGS)); do \
	  $(PYTHON) scripts/budget_table.py $$config $(3) $(HANDOFF)/$(1)/$${config}_budgets.txt && \
	  $(PYTHON) scripts/throughput.py $$config $(BUILD)/signoff/$$config/report.json $(HANDOFF)/$(1)/$${config}_throughput.txt || exit 1; \
	done
endef

handoff: gds-siso_pair views-siso_pair gds-tdec views-tdec $(PAIR_DIR)/siso_pair_nominal.spef $(HANDOFF_SCRIPTS) handoff-sdc ## the hand-off views of both levels, with the SDCs and tables of both clocks, in build/handoff
	rm -rf $(HANDOFF)/siso_pair $(HANDOFF)/tdec
	$(call gather,siso_pair,$(PAIR_DIR)/siso_pair.gds,$(TOP_PAIR_LEF),$(PAIR_DIR)/final.v,$(PAIR_DIR))
	$(call gather,tdec,$(TOP_DIR)/final.gds,$(TOP_DIR)/tdec.lef,$(TOP_DIR)/final.v,$(TOP_DIR))
	@ls -l $(HANDOFF)/siso_pair $(HANDOFF)/tdec
