# POWER BY UNIT
# Reads a sign-off run's power table and figures, never reruns them. A top's
# run takes its partition's run from the report that it read, or from
# POWER_PAIR.
POWER_RUN  ?= $(BUILD)/signoff/siso_pair_120
POWER_PAIR ?=
POWER_DIR  := $(BUILD)/power
POWER_CASES := power_joined_lines power_garbled_figure power_unknown_instance

.PHONY: power-breakdown power-breakdown-negative

power-breakdown: ## Power of one sign-off run (POWER_RUN) by unit and cell class, in mW and energy a block
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(if $(POWER_PAIR),--partition $(POWER_PAIR)) \
	  --out $(POWER_DIR)/$(notdir $(POWER_RUN)).txt > /dev/null
	@sed -n '/^BY CLASS$$/,/^BY UNIT$$/{/^BY UNIT$$/!p}' $(POWER_DIR)/$(notdir $(POWER_RUN)).txt
	@echo "written $(POWER_DIR)/$(notdir $(POWER_RUN)).txt"

# Must fail: two lines run together, a figure garbled, an instance of no unit
power-breakdown-negative: ## Must fail: power tables spoilt in three ways
	@mkdir -p $(POWER_DIR)/negative
	@for case in $(POWER_CASES); do \
	  status=0; $(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --table tests/cases/$$case.tsv \
	    > $(POWER_DIR)/negative/$$case.log 2>&1 || status=$$?; \
	  grep '^FAIL' $(POWER_DIR)/negative/$$case.log | cut -c1-120; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL power breakdown: tests/cases/' $(POWER_DIR)/negative/$$case.log; then \
	    echo "$$case: fails as it must"; else echo "$$case: not caught (exit $$status)"; exit 1; fi; \
	done
