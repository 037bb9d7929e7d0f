# FILL BOUND
# The sign-off extraction reads the DEF, which holds no fill, so the fill's
# effect on timing is bounded by an extraction of each level's final DEF
# with every fill shape of its GDS in as a ground wire. The layout's outputs
# are only read, never rebuilt from here.
PAIR_DIR        ?= $(BUILD)/siso_pair
TOP_DIR         ?= $(BUILD)/tdec
FILL_PAIR_GDS   ?= $(PAIR_DIR)/fill.gds
FILL_TOP_GDS    ?= $(TOP_DIR)/fill.gds
FILL_PAIR_DIR   ?= $(PAIR_DIR)
FILL_TOP_DIR    ?= $(TOP_DIR)
FILL_OWN_DIR    ?= $(BUILD)/own_fill
FILL_CPUS       ?= 14
FILL_PNR        := THREADS=1 taskset -c $(FILL_CPUS) $(PNR)
FILL_COVER      ?= TopMetal2        # the top's fill over the partition, bounded by a plane
FILL_SHAPES_ENV := -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Parasitics of the bound for the own checks (OWN_SPEF_SET=fill)
own_pair_spef_fill = $(FILL_PAIR_DIR)/siso_pair_fill_$(1).spef
own_top_spef_fill = $(FILL_TOP_DIR)/tdec_fill_$(1).spef

.PHONY: fill-bound fill-bound-siso_pair fill-bound-tdec fill-bound-views fill-bound-negative own-checks-fill-bound

fill-bound: fill-bound-siso_pair fill-bound-tdec ## Both levels extracted with their fill as ground wires

# Runs one check of the fill bound into its log and shows its summary.
define fill_run
	@test -f $(2) || { echo "FAIL fill bound: no $(2)"; exit 1; }
	@mkdir -p $(dir $(1))
	@status=0; $(3) > $(1) 2>&1 || status=$$?; \
	grep -E '^(fill|capacitance|FAIL)' $(1); \
	[ $$status -eq 0 ] || { echo "FAIL fill bound: exit $$status, see $(1)"; exit 1; }
endef

fill-bound-siso_pair: ## Partition extracted with its fill and a plane for the top's
	$(call fill_run,$(FILL_PAIR_DIR)/fill_shapes.log,$(FILL_PAIR_GDS),taskset -c $(FILL_CPUS) klayout -zz -r scripts/fill_shapes.py -rd gds=$(FILL_PAIR_GDS) -rd out=$(FILL_PAIR_DIR)/fill_shapes.txt $(FILL_SHAPES_ENV))
	$(call fill_run,$(FILL_PAIR_DIR)/fill_bound.log,$(PAIR_DIR)/final.def,DEF=$(PAIR_DIR)/final.def FILL=$(FILL_PAIR_DIR)/fill_shapes.txt COVER="$(strip $(FILL_COVER))" RESULTS=$(FILL_PAIR_DIR) $(FILL_PNR) scripts/fill_bound.tcl)

fill-bound-tdec: fill-bound-siso_pair ## Top extracted with its fill and the partition's at each placement
	$(call fill_run,$(FILL_TOP_DIR)/fill_shapes.log,$(FILL_TOP_GDS),taskset -c $(FILL_CPUS) klayout -zz -r scripts/fill_shapes.py -rd gds=$(FILL_TOP_GDS) -rd out=$(FILL_TOP_DIR)/fill_shapes.txt $(FILL_SHAPES_ENV))
	$(call fill_run,$(FILL_TOP_DIR)/fill_bound.log,$(TOP_DIR)/final.def,DEF=$(TOP_DIR)/final.def FILL=$(FILL_TOP_DIR)/fill_shapes.txt PAIR_FILL=$(FILL_PAIR_DIR)/fill_shapes.txt \
	  PAIR_LEF=$(TOP_DIR)/siso_pair.lef PAIR_LIB=$(PAIR_DIR)/siso_pair_slow_1p08V_125C.lib PAIR_FAST_LIB=$(PAIR_DIR)/siso_pair_fast_1p32V_m40C.lib RESULTS=$(FILL_TOP_DIR) $(FILL_PNR) scripts/fill_bound.tcl)

# The partition's Liberty views of both modes at the slow, typical and fast
# corners from the bound's parasitics, for the top's sign-off at the bound
# (pair_views). The view script reads its DEF and parasitics by their flow
# names from one folder, so these are linked there.
FILL_VIEWS := $(FILL_PAIR_DIR)/fill_views

fill-bound-views: ## Partition views of both modes at the three corners from the bound's parasitics
	@mkdir -p $(FILL_VIEWS)
	@test -f $(FILL_PAIR_DIR)/siso_pair_fill_slow.spef || { echo "FAIL fill bound views: run fill-bound-siso_pair first"; exit 1; }
	@ln -sfn $(abspath $(PAIR_DIR)/final.def) $(FILL_VIEWS)/final.def
	@for corner in slow fast nominal; do ln -sfn $(abspath $(FILL_PAIR_DIR))/siso_pair_fill_$$corner.spef $(FILL_VIEWS)/siso_pair_$$corner.spef; done
	@for mode in func shift; do for corner in slow typ fast; do \
	  MODE=$$mode RESULTS=$(FILL_VIEWS) CORNER=$$corner $(FILL_PNR) flow/siso_pair/timing_view.tcl > $(FILL_VIEWS)/view_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FILL_VIEWS)/view_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(FILL_VIEWS)/view_$${mode}_$$corner.log; \
	done; done

# The own timing checks on the parasitics of the bound, each with its log
# in FILL_OWN_DIR.
own-checks-fill-bound: fill-bound ## Flat timing, port skew and partition budgets at the fill bound
	@status=0; \
	for check in flat-timing port-skew pair-budgets; do \
	  $(MAKE) --no-print-directory $$check OWN_SPEF_SET=fill OWN_DIR=$(FILL_OWN_DIR) OWN_CPUS=$(FILL_CPUS) || status=1; \
	done; exit $$status

# Must fail: fill far outside the partition, which no net can see
fill-bound-negative: ## Must fail: fill that raises no net's capacitance
	@mkdir -p $(FILL_PAIR_DIR)/negative
	@status=0; DEF=$(PAIR_DIR)/final.def FILL=tests/cases/fill_out_of_reach.txt RESULTS=$(FILL_PAIR_DIR)/negative $(FILL_PNR) scripts/fill_bound.tcl \
	  > $(FILL_PAIR_DIR)/negative/fill_bound.log 2>&1 || status=$$?; \
	grep -E '^(capacitance|FAIL)' $(FILL_PAIR_DIR)/negative/fill_bound.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL fill bound: no net' $(FILL_PAIR_DIR)/negative/fill_bound.log; then \
	  echo "fill bound fails as it must"; else echo "fill bound negative case not caught (exit $$status)"; exit 1; fi
