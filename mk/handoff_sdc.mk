# STANDALONE HAND-OFF SDC
# Each level's SDC of each mode with every port delay counted from the clock
# edge, one file for each corner, since the clock arrival that the committed
# SDCs count from differs at each. Written by the router's timer from the
# final DEF, the parasitics and the views of one corner a session.
# Both clocks are handed off: a file is named after the sign-off
# configuration of its clock (LEVEL$(GRADE) for the grade, LEVEL for the
# mission), whose committed SDC is constraints/CONFIGURATION.MODE.sdc.
SDC_OUT      ?= $(BUILD)/sdc
SDC_CPUS     ?= 10-11
SDC_PNR      := taskset -c $(SDC_CPUS) $(PNR)
SDC_LEVELS   := siso_pair tdec
SDC_CONFIGS  := $(sort $(foreach level,$(SDC_LEVELS),$(level)$(GRADE) $(level)))
SDC_MODES    := func shift
SDC_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_COMMIT   := $(shell git rev-parse --short HEAD 2>/dev/null)
sdc_level     = $(patsubst %$(GRADE),%,$(1))
sdc_source    = constraints/$(1).$(2).sdc
sdc_file      = $(SDC_OUT)/$(call sdc_level,$(1))/$(1).$(2).$(3).sdc
SDC_FILES    := $(foreach config,$(SDC_CONFIGS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(call sdc_file,$(config),$(mode),$(corner)))))

# Level folders, and each corner's parasitics: the typical corner takes the
# extraction at nominal RC, as its Liberty view does.
SDC_DIR_siso_pair := $(PAIR_DIR)
SDC_DIR_tdec      := $(TOP_DIR)
SDC_SPEF_slow_1p08V_125C := slow
SDC_SPEF_typ_1p20V_25C   := nominal
SDC_SPEF_fast_1p32V_m40C := fast
sdc_spef = $(SDC_DIR_$(1))/$(1)_$(SDC_SPEF_$(2)).spef

# Sign-off's name of a level's mode and corner, and the partition's view
# that the top reads there. The top's shift mode has corners of its own
# (shift_slow_1p08V_125C and so on) for the partition's shift views.
SDC_CORNER_PREFIX_tdec_shift ?= shift_
sdc_corner = $(SDC_CORNER_PREFIX_$(1)_$(2))$(3)
sdc_pair_lib = $(PAIR_DIR)/siso_pair_$(call sdc_corner,$(1),$(2),$(3)).lib

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-negative handoff-sdc-table test-handoff-sdc-check own-handoff-sdc

handoff-sdc: $(SDC_FILES) ## Standalone SDC of both levels at both clocks by mode and corner, port delays resolved from the routed tree
	@ls $(SDC_FILES)

# configuration, mode, corner
define handoff_sdc
$(call sdc_file,$(1),$(2),$(3)): $(call sdc_source,$(1),$(2)) scripts/handoff_sdc.tcl flow/common/settings.tcl \
    $(SDC_DIR_$(call sdc_level,$(1)))/final.def $(call sdc_spef,$(call sdc_level,$(1)),$(3)) \
    $(if $(filter tdec,$(call sdc_level,$(1))),$(TOP_PAIR_LEF) $(call sdc_pair_lib,tdec,$(2),$(3)))
	@mkdir -p $$(dir $$@)
	@LEVEL=$(call sdc_level,$(1)) MODE=$(2) CORNER=$(3) SDC=$(call sdc_source,$(1),$(2)) DEF=$(SDC_DIR_$(call sdc_level,$(1)))/final.def \
	  SPEF=$(call sdc_spef,$(call sdc_level,$(1)),$(3)) PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(call sdc_pair_lib,$(call sdc_level,$(1)),$(2),$(3)) \
	  OUTPUT=$$@ COMMIT=$(SDC_COMMIT) $(SDC_PNR) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@grep '^arrival:' $$(basename $$@).log
endef
$(foreach config,$(SDC_CONFIGS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call handoff_sdc,$(config),$(mode),$(corner))))))

# OWN CHECK
# Each hand-off SDC read alone with the hand-off files of its corner: the
# level's final netlist and parasitics, the partition's Liberty view at the
# top, and the kit's and SRAMs' Liberty. Its worst slacks must lie within
# 1% of the period of the figures of that mode and corner in the whole run
# of its own configuration, and its first line must name that
# configuration's SDC. As the other own checks, it reads what make
# handoff-sdc wrote and never rebuilds it, since a stale input would
# otherwise send make back through the layout. SDC_REPORT_CONFIGURATION
# names another run's report.
sdc_report = $(or $(SDC_REPORT_$(1)),$(BUILD)/signoff/$(1)/report.json)
SDC_RUNS := $(foreach config,$(SDC_CONFIGS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(config).$(mode).$(corner))))

# configuration, mode, corner, SDC
SDC_CHECK_ENV = CONFIG=$(1) LEVEL=$(call sdc_level,$(1)) MODE=$(2) CORNER=$(3) SDC=$(4) SOURCE_SDC=$(call sdc_source,$(1),$(2)) \
                NETLIST=$(SDC_DIR_$(call sdc_level,$(1)))/final.v SPEF=$(call sdc_spef,$(call sdc_level,$(1)),$(3)) \
                PAIR_LIB=$(call sdc_pair_lib,$(call sdc_level,$(1)),$(2),$(3)) SIGNOFF_CORNER=$(call sdc_corner,$(call sdc_level,$(1)),$(2),$(3)) \
                REPORT=$(call sdc_report,$(1))

handoff-sdc-check: ## Every hand-off SDC alone: plain SDC from its own configuration, every object found, every endpoint constrained, slack near its sign-off run
	@mkdir -p $(OWN_DIR); status=0; \
	for run in $(SDC_RUNS); do \
	  $(MAKE) --no-print-directory own-handoff-sdc SDC_RUN=$$run || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-sdc-table || status=1; exit $$status

SDC_RUN_CONFIG = $(word 1,$(subst ., ,$(SDC_RUN)))
SDC_RUN_MODE   = $(word 2,$(subst ., ,$(SDC_RUN)))
SDC_RUN_CORNER = $(word 3,$(subst ., ,$(SDC_RUN)))
own-handoff-sdc:
	$(call own_verdict,$(OWN_DIR)/handoff_sdc_$(SDC_RUN).log,$(call SDC_CHECK_ENV,$(SDC_RUN_CONFIG),$(SDC_RUN_MODE),$(SDC_RUN_CORNER),$(call sdc_file,$(SDC_RUN_CONFIG),$(SDC_RUN_MODE),$(SDC_RUN_CORNER))) $(OWN_PNR) scripts/check_handoff_sdc.tcl)

# Worst slacks in ns against sign-off's, by configuration, mode and corner
handoff-sdc-table:
	@awk 'BEGIN { printf "%-14s %-6s %-16s %-6s %9s %9s %8s\n", "configuration", "mode", "corner", "check", "handoff", "signoff", "apart" } \
	  $$1 == "FIGURE" && NF == 10 { printf "%-14s %-6s %-16s %-6s %9s %9s %8s\n", $$4, $$5, $$6, $$7, $$8, $$9, $$10; rows++ } \
	  END { if (rows != 2 * $(words $(SDC_RUNS))) { print "FAIL handoff sdc table: " rows + 0 " of " 2 * $(words $(SDC_RUNS)) " figures"; exit 1 } }' \
	  $(foreach run,$(SDC_RUNS),$(OWN_DIR)/handoff_sdc_$(run).log) > $(OWN_DIR)/handoff_sdc.txt; \
	status=$$?; cat $(OWN_DIR)/handoff_sdc.txt; exit $$status

# NEGATIVE CASES
# The partition's committed SDC of functional mode at the grade, which still
# calls the sign-off helper; the partition's mission hand-off SDC at the slow
# corner with the scan outputs' -max delay 2 ns too long; the top's grade
# hand-off SDC of shift mode at the slow corner without the bound on scan_en
# and with a port that does not exist; and the top's grade hand-off SDC of
# functional mode at the slow corner given as the mission's. As the other
# negative cases of the own checks, the target fails only when the check has
# failed on every one.
SDC_CASES := helper late unbound swapped
SDC_CASE_helper  := siso_pair$(GRADE) func slow_1p08V_125C
SDC_CASE_late    := siso_pair func slow_1p08V_125C
SDC_CASE_unbound := tdec$(GRADE) shift slow_1p08V_125C
SDC_CASE_swapped := tdec func slow_1p08V_125C
SDC_FAULT_helper  := $(call sdc_source,siso_pair$(GRADE),func)
SDC_FAULT_late    := $(OWN_DIR)/handoff_sdc_late.sdc
SDC_FAULT_unbound := $(OWN_DIR)/handoff_sdc_unbound.sdc
SDC_FAULT_swapped := $(call sdc_file,tdec$(GRADE),func,slow_1p08V_125C)
SDC_SOURCE_late    := $(call sdc_file,siso_pair,func,slow_1p08V_125C)
SDC_SOURCE_unbound := $(call sdc_file,tdec$(GRADE),shift,slow_1p08V_125C)
sdc_case_env = $(call SDC_CHECK_ENV,$(word 1,$(SDC_CASE_$(1))),$(word 2,$(SDC_CASE_$(1))),$(word 3,$(SDC_CASE_$(1))),$(SDC_FAULT_$(1)))

# A faulted SDC that cannot be written, or is no different, ends the target
# without failing, so that the case counts as not caught.
handoff-sdc-check-negative: ## Must fail: an SDC that calls the sign-off helper, a wrong delay, an unbounded scan enable and a missing port, the other clock's SDC
	@mkdir -p $(OWN_DIR); \
	for fault in "awk -f tests/cases/late_scan_out.awk $(SDC_SOURCE_late) $(SDC_FAULT_late)" \
	             "sed -f tests/cases/unbound_scan_en.sed $(SDC_SOURCE_unbound) $(SDC_FAULT_unbound)"; do \
	  set -- $$fault; \
	  test -f $$4 || { echo "FAIL handoff sdc negative: no $$4, see make handoff-sdc"; exit 0; }; \
	  $$1 $$2 $$3 $$4 > $$5; \
	  ! cmp -s $$4 $$5 || { echo "FAIL handoff sdc negative: $$3 changed nothing"; exit 0; }; \
	done; \
	test -f $(SDC_FAULT_swapped) || { echo "FAIL handoff sdc negative: no $(SDC_FAULT_swapped), see make handoff-sdc"; exit 0; }; \
	caught=0; \
	$(foreach case,$(SDC_CASES),\
	  log=$(OWN_DIR)/handoff_sdc_negative_$(case).log; \
	  $(call sdc_case_env,$(case)) $(OWN_PNR) scripts/check_handoff_sdc.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  grep -q '^FAIL' $$log || echo "no FAIL from $(SDC_FAULT_$(case)), see $$log"; \
	  grep -E '^(FAIL|FIGURE)' $$log | cut -c1-300; \
	  [ $$status -ne 0 ] && grep -q '^FAIL' $$log && caught=$$((caught + 1));) \
	[ $$caught -ne $(words $(SDC_CASES)) ]

# Passes only when the check fails on each faulted SDC, on the items it aims at.
SDC_EXPECT := "FAIL handoff sdc siso_pair$(GRADE) func slow_1p08V_125C plain" "FAIL handoff sdc siso_pair func slow_1p08V_125C setup" \
              "FAIL handoff sdc tdec$(GRADE) shift slow_1p08V_125C read" "FAIL handoff sdc tdec$(GRADE) shift slow_1p08V_125C constrained" \
              "FAIL handoff sdc tdec func slow_1p08V_125C source" "FAIL handoff sdc tdec func slow_1p08V_125C setup"

test-handoff-sdc-check: ## The hand-off SDC check must fail on an SDC that calls the sign-off helper, a wrong delay, an unbounded scan enable and a missing port, the other clock's SDC
	@mkdir -p $(OWN_DIR); \
	if $(MAKE) --no-print-directory handoff-sdc-check-negative > $(OWN_DIR)/handoff_sdc_negative.summary 2>&1; then \
	  echo "FAIL handoff sdc negative: the check passed a faulted SDC, see $(OWN_DIR)/handoff_sdc_negative.summary"; exit 1; \
	fi; \
	for expected in $(SDC_EXPECT); do \
	  line=$$(grep -m1 "^$$expected" $(OWN_DIR)/handoff_sdc_negative.summary) || { echo "FAIL handoff sdc negative: no '$$expected'"; exit 1; }; \
	  echo "$${line:0:160}"; \
	done; \
	echo "PASS handoff sdc negative: the check fails on every faulted SDC"
