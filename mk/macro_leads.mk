# MACRO CLOCK LEADS
# Both clock tree stages run again on the placed databases of the build in
# LEADS_BUILD, into LEADS_DIR, which links their inputs and takes all they
# write. Run on release 2.0's build, they gave the figures of
# flow/siso_pair/macro_leads.tcl and flow/tdec/macro_leads.tcl.
LEADS_BUILD ?= $(BUILD)
LEADS_DIR   ?= $(BUILD)/macro_leads
LEADS_CPUS  ?= 8-13
LEADS_PNR   := taskset -c $(LEADS_CPUS) $(PNR)
LEADS_PAIR  := $(abspath $(LEADS_BUILD))/siso_pair
LEADS_TOP   := $(abspath $(LEADS_BUILD))/tdec

LEADS_PAIR_ENV := SDC=$(PAIR_SDC) RESULTS=$(LEADS_DIR)/siso_pair
LEADS_TOP_ENV  := SDC=$(TOP_SDC) PAIR_BUDGET_SDC=$(PAIR_SDC) RESULTS=$(LEADS_DIR)/tdec PAIR_LEF=$(LEADS_TOP)/siso_pair.lef \
                  PAIR_LIB=$(LEADS_PAIR)/siso_pair_slow_1p08V_125C.lib PAIR_FAST_LIB=$(LEADS_PAIR)/siso_pair_fast_1p32V_m40C.lib \
                  THREADS=$(TOP_THREADS) $(TOP_PNR_SETTINGS)

# level, placed database, environment, log: the stage's exit status goes to
# LOG.rc beside its log
define leads_stage
	@mkdir -p $(LEADS_DIR)/$(1)
	@ln -sfn $(2) $(LEADS_DIR)/$(1)/$(notdir $(2))
	@status=0; $(3) $(LEADS_PNR) flow/$(1)/cts.tcl > $(LEADS_DIR)/$(1)/$(4).log 2>&1 || status=$$?; \
	echo $$status > $(LEADS_DIR)/$(1)/$(4).rc; \
	grep -E '^(macro lead|CHECK FAILED|stage checks)' $(LEADS_DIR)/$(1)/$(4).log || echo "$(1): no lead reported, see $(LEADS_DIR)/$(1)/$(4).log"
endef

.PHONY: macro-leads macro-leads-negative

macro-leads: ## Both clock tree stages again on LEADS_BUILD's placed databases, each bank's lead against release 2.0's
	$(call leads_stage,siso_pair,$(LEADS_PAIR)/place.def,$(LEADS_PAIR_ENV),cts)
	$(call leads_stage,tdec,$(LEADS_TOP)/scan.def,$(LEADS_TOP_ENV),cts)
	@for level in siso_pair tdec; do [ "$$(cat $(LEADS_DIR)/$$level/cts.rc)" = 0 ] || { echo "macro leads: $$level failed"; exit 1; }; done

# Every bank clock aimed at its wrapper registers' mean arrival, as a leaf
# cluster by position would clock it. Each stage must fail its lead check
# on every bank, and on nothing else.
macro-leads-negative: ## Must fail: both clock tree stages with every bank clock aimed among its wrapper registers
	$(call leads_stage,siso_pair,$(LEADS_PAIR)/place.def,PARITY_LEAD=0 $(LEADS_PAIR_ENV),negative)
	$(call leads_stage,tdec,$(LEADS_TOP)/scan.def,SRAM_LEAD=0 $(LEADS_TOP_ENV),negative)
	@for level in siso_pair tdec; do \
	  log=$(LEADS_DIR)/$$level/negative.log; \
	  banks=$$(grep -c '^macro lead .* fast:' $$log); \
	  below=$$(grep -c "^CHECK FAILED macro lead .* below release 2.0's" $$log); \
	  failed=$$(grep -c '^CHECK FAILED' $$log); \
	  if [ "$$(cat $(LEADS_DIR)/$$level/negative.rc)" != 0 ] && [ $$banks -gt 0 ] && [ $$below -eq $$banks ] && [ $$failed -eq $$banks ]; then \
	    echo "macro leads $$level fails as it must: $$below of $$banks banks below release 2.0's lead"; \
	  else \
	    echo "macro leads $$level negative case not caught: $$below of $$banks banks below release 2.0's lead, $$failed failures, see $$log"; exit 1; \
	  fi; \
	done
