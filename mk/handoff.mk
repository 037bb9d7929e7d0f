# HAND-OFF VIEWS
# GDS, LEF, Liberty at both corners, netlist, SPEF at both corners and SDC of
# each level, gathered in build/handoff/LEVEL.
HANDOFF := $(BUILD)/handoff
TOP_FAST_LIB := $(TOP_DIR)/tdec_fast_1p32V_m40C.lib
TOP_SLOW_LIB := $(TOP_DIR)/tdec_slow_1p08V_125C.lib

.PHONY: handoff views-tdec

views-tdec: $(TOP_SLOW_LIB) $(TOP_FAST_LIB) ## Top abstract, parasitics and timing views at both corners

$(TOP_DIR)/tdec.lef $(TOP_DIR)/tdec_slow.spef $(TOP_DIR)/tdec_fast.spef: $(TOP_DIR)/final.def flow/tdec/views.tcl flow/parasitics.tcl $(TOP_COMMON)
	$(call top_stage,$(TOP_VIEWS_ENV),flow/tdec/views.tcl)

$(TOP_SLOW_LIB): $(TOP_DIR)/tdec_slow.spef flow/tdec/timing_view.tcl
	$(TOP_VIEWS_ENV) SDC=$(TOP_SDC) CORNER=slow $(TOP_PNR) flow/tdec/timing_view.tcl > $(TOP_DIR)/view_slow.log 2>&1 || { tail $(TOP_DIR)/view_slow.log; exit 1; }

$(TOP_FAST_LIB): $(TOP_DIR)/tdec_fast.spef flow/tdec/timing_view.tcl
	$(TOP_VIEWS_ENV) SDC=$(TOP_SDC) CORNER=fast $(TOP_PNR) flow/tdec/timing_view.tcl > $(TOP_DIR)/view_fast.log 2>&1 || { tail $(TOP_DIR)/view_fast.log; exit 1; }

handoff: gds-siso_pair views-siso_pair gds-tdec views-tdec ## every hand-off view of both levels in build/handoff
	@mkdir -p $(HANDOFF)/siso_pair $(HANDOFF)/tdec
	cp $(PAIR_DIR)/siso_pair.gds $(PAIR_DIR)/siso_pair.lef $(PAIR_DIR)/final.v \
	   $(PAIR_DIR)/siso_pair_slow_1p08V_125C.lib $(PAIR_DIR)/siso_pair_fast_1p32V_m40C.lib \
	   $(PAIR_DIR)/siso_pair_slow.spef $(PAIR_DIR)/siso_pair_fast.spef \
	   constraints/siso_pair.func.sdc constraints/siso_pair.shift.sdc $(HANDOFF)/siso_pair/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/tdec.lef $(TOP_DIR)/final.v $(TOP_SLOW_LIB) $(TOP_FAST_LIB) \
	   $(TOP_DIR)/tdec_slow.spef $(TOP_DIR)/tdec_fast.spef \
	   constraints/tdec.func.sdc constraints/tdec.shift.sdc $(HANDOFF)/tdec/
	@ls $(HANDOFF)/siso_pair $(HANDOFF)/tdec
