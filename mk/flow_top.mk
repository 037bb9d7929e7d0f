# TOP LEVEL FROM PLACEMENT TO GDS
# Each stage reads the DEF of the one before, so a change restarts from the
# stage that changed. Runs are pinned to TOP_CPUS.
TOP_CPUS      ?= 10-13
TOP_THREADS   ?= 4
TOP_PNR       := THREADS=$(TOP_THREADS) taskset -c $(TOP_CPUS) $(PNR)
PAIR_FAST_LIB := $(PAIR_DIR)/siso_pair_fast_1p32V_m40C.lib
TOP_VIEWS_ENV := RESULTS=$(TOP_DIR) PAIR_LEF=$(word 1,$(PAIR_VIEWS)) PAIR_LIB=$(word 2,$(PAIR_VIEWS)) PAIR_FAST_LIB=$(PAIR_FAST_LIB)
TOP_COMMON    := flow/common/views.tcl flow/common/settings.tcl flow/common/supply.tcl flow/common/checks.tcl flow/common/top_views.tcl

# As run_stage, on the pinned cores.
define top_stage
	@mkdir -p $(dir $@)
	$(1) $(TOP_PNR) $(2) > $(basename $@).log 2>&1 || { tail -40 $(basename $@).log; [ ! -f $@ ] || mv -f $@ $(basename $@).failed.def; exit 1; }
endef

.PHONY: scan-tdec cts-tdec

scan-tdec: $(TOP_DIR)/scan.def ## Top lock-up latches between partitions and scan enable tree

cts-tdec: $(TOP_DIR)/cts.def ## Top clock trees, timing repair at both corners

$(TOP_DIR)/scan.def: $(TOP_DIR)/place.def flow/tdec/scan.tcl flow/common/top_scan.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/scan.tcl)
	@grep -E '^(scan|scan enable|worst slack|tns|Design area|stage checks)' $(basename $@).log

$(TOP_DIR)/cts.def: $(TOP_DIR)/scan.def $(TOP_SDC) flow/tdec/cts.tcl $(TOP_COMMON)
	$(call top_stage,SDC=$(TOP_SDC) $(TOP_VIEWS_ENV),flow/tdec/cts.tcl)
	@grep -E '^(clock|partition|sram|hold cells|worst|tns|Design area|stage checks)' $(basename $@).log
