# OWN CHECKS
# Targets that the sign-off command leaves to the project, run on the newest
# stage of both levels (final by default). They read the layout's outputs and
# never rebuild them. Each check prints PASS or FAIL lines with its figures
# and fails on a miss or on an input it cannot read.
OWN_SPEF_SET ?=
OWN_DIR     := $(BUILD)/own$(if $(OWN_SPEF_SET),_$(OWN_SPEF_SET))
OWN_CPUS    ?= 8-9
OWN_PNR     := taskset -c $(OWN_CPUS) $(PNR)
OWN_SIM     := taskset -c $(OWN_CPUS) $(SIM)
OWN_STAGE   ?= final
OWN_CHECKS  := flat-timing flat-timing-mission port-skew channels utilization keepout round-trip xprop scan-shift one-partition pair-budgets handoff-sdc-check pin-grid

OWN_PAIR_DEF  := $(PAIR_DIR)/$(OWN_STAGE).def
OWN_TOP_DEF   := $(TOP_DIR)/$(OWN_STAGE).def
OWN_PAIR_LEF  := $(PAIR_DIR)/siso_pair.lef
OWN_PAIR_LIB  := $(PAIR_DIR)/siso_pair_slow_1p08V_125C.lib
OWN_PAIR_V    := $(firstword $(wildcard $(PAIR_DIR)/$(OWN_STAGE).v) $(OWN_DIR)/siso_pair_$(OWN_STAGE).v)
OWN_TOP_V     := $(firstword $(wildcard $(TOP_DIR)/$(OWN_STAGE).v) $(OWN_DIR)/tdec_$(OWN_STAGE).v)
OWN_TOP_SPEF  := $(OWN_DIR)/tdec_$(OWN_STAGE)

# Simulation models: the kit's cells and SRAMs, timing checks off
OWN_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OWN_SRAMS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OWN_PARITY    := $(OWN_SRAMS)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $(OWN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_BANKS     := $(OWN_SRAMS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(OWN_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN_RTL_SIM   := -DFUNCTIONAL --timescale 1ns/1ps tests/unit/engine_cells.v $(OWN_PARITY) $(OWN_BANKS)
OWN_GATE_SIM  := -nospecify -DFUNCTIONAL --timescale 1ns/1ps $(OWN_CELLS)/sg13g2_stdcell.v $(OWN_CELLS)/sg13g2_udp.v $(OWN_PARITY)

# Runs one check into its log and shows its verdict lines. A run without
# any verdict, or with one FAIL, fails.
define own_verdict
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE)' $(1) || echo "FAIL no verdict, see $(1)"; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(1) && ! grep -q '^FAIL' $(1)
endef

# A bench passes when the simulator exits 0; its summary line is the figure.
define own_bench
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR)' $(1) | head -20; \
	summary=$$(grep -E '$(3)' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ]; then echo "PASS $$summary"; else echo "FAIL $${summary:-no summary, see $(1)} (exit $$status)"; exit 1; fi
endef

.PHONY: own-checks own-checks-negative own-views $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS))

# VIEWS OF THE STAGE
# The stage's own netlists where the flow writes them, else netlists written
# here from its DEF without physical-only cells; and the top's parasitics
# extracted from its DEF for the corners where its flow has written none.
own-views:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_PAIR_DEF) -a -f $(OWN_TOP_DEF) || { echo "FAIL views: $(OWN_PAIR_DEF) or $(OWN_TOP_DEF) missing"; exit 1; }
	@: > $(OWN_DIR)/views.log
	@test -f $(PAIR_DIR)/$(OWN_STAGE).v || DEF=$(OWN_PAIR_DEF) NETLIST=$(OWN_PAIR_V) $(OWN_PNR) scripts/def_netlist.tcl >> $(OWN_DIR)/views.log 2>&1
	@test -f $(TOP_DIR)/$(OWN_STAGE).v || DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) NETLIST=$(OWN_TOP_V) $(OWN_PNR) scripts/def_netlist.tcl >> $(OWN_DIR)/views.log 2>&1
	@DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) PAIR_LIB=$(OWN_PAIR_LIB) SPEF_PREFIX=$(OWN_TOP_SPEF) taskset -c $(OWN_CPUS) $(EXTRACT) scripts/extract_spef.tcl >> $(OWN_DIR)/views.log 2>&1
	@echo "views: $(OWN_TOP_V) with $(OWN_PAIR_V), parasitics $(call own_top_spef,CORNER) and $(PAIR_DIR)/siso_pair_CORNER.spef"

# FLAT TIMING
# Both levels in one hierarchy with each level's parasitics, one session for
# each mode and corner.
# The top's own file of a corner is taken where its flow has written one
# after the stage's DEF, else the extraction of own-views. Another set of
# parasitics, named by OWN_SPEF_SET, gives both levels' files by corner as
# own_top_spef_SET and own_pair_spef_SET (the fill bound's in fill_bound.mk);
# its logs go to their own folder.
own_top_spef = $(firstword $(shell test $(TOP_DIR)/tdec_$(1).spef -nt $(OWN_TOP_DEF) 2>/dev/null && echo $(TOP_DIR)/tdec_$(1).spef) $(OWN_TOP_SPEF)_$(1).spef)
own_pair_spef = $(PAIR_DIR)/siso_pair_$(1).spef
own_set_top_spef = $(call own_top_spef$(if $(OWN_SPEF_SET),_$(OWN_SPEF_SET)),$(1))
own_set_pair_spef = $(call own_pair_spef$(if $(OWN_SPEF_SET),_$(OWN_SPEF_SET)),$(1))
OWN_FLAT_ENV = TOP_NETLIST=$(OWN_TOP_V) PAIR_NETLIST=$(OWN_PAIR_V) TOP_SPEF=$(call own_set_top_spef,$(2)) \
               PAIR_SPEF=$(call own_set_pair_spef,$(2)) MODE=$(1) CORNER=$(2) SDC=constraints/$(or $(3),tdec$(GRADE)).$(1).sdc

# Every mode and corner of one configuration's constraints, each run into
# its own log: configuration, log prefix
define own_flat_runs
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory own-flat OWN_MODE=$$mode OWN_CORNER=$$corner OWN_CONFIG=$(1) OWN_FLAT_LOG=$(2) || status=1; \
	done; done; exit $$status
endef

flat-timing: own-views ## Setup and hold of both levels flat at the grade's 8.333 ns, both modes and corners, with hops between partitions
	$(call own_flat_runs,tdec$(GRADE),flat)

# The mission's 10 ns constraints on the same layouts, as its sign-off
# configurations read them
flat-timing-mission: own-views ## Setup and hold of both levels flat at the mission's 10 ns, both modes and corners, with hops between partitions
	$(call own_flat_runs,tdec,flat_mission)

.PHONY: own-flat
OWN_CONFIG   ?= tdec$(GRADE)
OWN_FLAT_LOG ?= flat
own-flat:
	$(call own_verdict,$(OWN_DIR)/$(OWN_FLAT_LOG)_$(OWN_MODE)_$(OWN_CORNER).log,$(call OWN_FLAT_ENV,$(OWN_MODE),$(OWN_CORNER),$(OWN_CONFIG)) $(OWN_PNR) scripts/flat_timing.tcl)

flat-timing-negative: own-views ## Must fail: u_pair1 clocked late, hold between neighbours
	$(call own_verdict,$(OWN_DIR)/flat_negative.log,FAULTS=tests/cases/late_partition_clock.tcl $(call OWN_FLAT_ENV,func,fast) $(OWN_PNR) scripts/flat_timing.tcl)

flat-timing-mission-negative: own-views ## Must fail: u_pair1 clocked late, hold between neighbours at 10 ns
	$(call own_verdict,$(OWN_DIR)/flat_mission_negative.log,FAULTS=tests/cases/late_partition_clock.tcl $(call OWN_FLAT_ENV,func,fast,tdec) $(OWN_PNR) scripts/flat_timing.tcl)

# PORT SKEW
port-skew: own-views ## Clock skew at partition port registers of both levels and at the four partition clock pins
	@status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory own-skew OWN_CORNER=$$corner || status=1; \
	done; exit $$status

.PHONY: own-skew
own-skew:
	$(call own_verdict,$(OWN_DIR)/skew_$(OWN_CORNER).log,$(call OWN_FLAT_ENV,func,$(OWN_CORNER)) $(OWN_PNR) scripts/port_skew.tcl)

port-skew-negative: own-views ## Must fail: u_pair1 clocked late
	$(call own_verdict,$(OWN_DIR)/skew_negative.log,FAULTS=tests/cases/late_partition_clock.tcl $(call OWN_FLAT_ENV,func,fast) $(OWN_PNR) scripts/port_skew.tcl)

# LAYOUT
channels: ## Channels between the partitions of the top's stage DEF
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/channels.log,DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) $(OWN_PNR) scripts/channels.tcl)

channels-negative: ## Must fail: one partition moved 30 um east
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/channels_negative.log,FAULTS=tests/cases/wide_channel.tcl DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) $(OWN_PNR) scripts/channels.tcl)

utilization: ## Partition starting utilization, and the same core in its stage DEF
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/utilization.log,FLOORPLAN_DEF=$(PAIR_DIR)/floorplan.def DEF=$(OWN_PAIR_DEF) $(OWN_PNR) scripts/utilization.tcl)

utilization-negative: ## Must fail: one parity bank taken out
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/utilization_negative.log,FAULTS=tests/cases/low_utilization.tcl FLOORPLAN_DEF=$(PAIR_DIR)/floorplan.def DEF=$(OWN_PAIR_DEF) $(OWN_PNR) scripts/utilization.tcl)

keepout: ## Nothing of the routed top in the south-west keep-out
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/keepout.log,DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) $(OWN_PNR) scripts/keepout.tcl)

keepout-negative: ## Must fail: a cell, a wire and a stripe in the keep-out
	@mkdir -p $(OWN_DIR)
	$(call own_verdict,$(OWN_DIR)/keepout_negative.log,FAULTS=tests/cases/keepout_intruder.tcl DEF=$(OWN_TOP_DEF) PAIR_LEF=$(OWN_PAIR_LEF) $(OWN_PNR) scripts/keepout.tcl)

# READ ROUND TRIP AND UNKNOWNS
# Both run the RTL; a negative case runs a patched copy of it.
OWN_RTL := $(sort $(wildcard rtl/*.v))

define own_patched_rtl
	@rm -rf $(1) && mkdir -p $(1) && cp $(OWN_RTL) $(1)/
	@sed -i -f $(2) $(1)/$(3)
	@! cmp -s rtl/$(3) $(1)/$(3) || { echo "FAIL $(2) changed nothing"; exit 1; }
endef

round-trip: ## Cycles from the read generator's register to every engine's branch metric input
	@mkdir -p $(OWN_DIR)
	$(call own_bench,$(OWN_DIR)/round_trip.log,$(OWN_SIM) --top round_trip_tb tests/unit/round_trip_tb.sv $(OWN_RTL) $(OWN_RTL_SIM),^round trip:)

round-trip-negative: ## Must fail: two more registers ahead of engine 0
	$(call own_patched_rtl,$(OWN_DIR)/round_trip_rtl,tests/cases/round_trip_slow.sed,siso_pair.v)
	$(call own_bench,$(OWN_DIR)/round_trip_negative.log,$(OWN_SIM) --top round_trip_tb tests/unit/round_trip_tb.sv $(OWN_DIR)/round_trip_rtl/*.v $(OWN_RTL_SIM),^round trip:)

xprop: ## Four-state run of the top RTL: no unknown control output after reset
	@mkdir -p $(OWN_DIR)
	$(call own_bench,$(OWN_DIR)/xprop.log,$(OWN_SIM) --top xprop_tb tests/unit/xprop_tb.sv $(OWN_RTL) $(OWN_RTL_SIM),^xprop:)

xprop-negative: ## Must fail: the LLR input's busy flag without reset
	$(call own_patched_rtl,$(OWN_DIR)/xprop_rtl,tests/cases/xprop_unreset.sed,llr_input.v)
	$(call own_bench,$(OWN_DIR)/xprop_negative.log,$(OWN_SIM) --top xprop_tb tests/unit/xprop_tb.sv $(OWN_DIR)/xprop_rtl/*.v $(OWN_RTL_SIM),^xprop:)

# SCAN SHIFT
# Every chain of the stitched partition alone, then of the top with its
# four partitions; the flop counts come from the netlists. The top's count
# takes in the plain flop that ends each core chain at its pin.
OWN_SCAN_FLOPS = $$(grep -cE '^ *(sg13g2_sdf|sg13g2_dfrbpq_1 +scan_end_)' $(1))

scan-shift: own-views ## Shift a pattern through every chain of both stitched netlists
	$(call own_bench,$(OWN_DIR)/scan_siso_pair.log,$(OWN_SIM) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(OWN_PAIR_V) $(OWN_GATE_SIM) +flops=$(call OWN_SCAN_FLOPS,$(OWN_PAIR_V)),^scan shift:)
	$(call own_bench,$(OWN_DIR)/scan_tdec.log,$(OWN_SIM) -DSCAN_TOP --top scan_shift_tb tests/scan/scan_shift_tb.sv $(OWN_TOP_V) $(OWN_PAIR_V) $(OWN_GATE_SIM) $(OWN_BANKS) +flops=$$(( $(call OWN_SCAN_FLOPS,$(OWN_TOP_V)) + 4 * $(call OWN_SCAN_FLOPS,$(OWN_PAIR_V)) )),^scan shift:)

scan-shift-negative: own-views ## Must fail: one partition chain cut
	@sed -f tests/cases/scan_broken_chain.sed $(OWN_PAIR_V) > $(OWN_DIR)/siso_pair_broken.v
	$(call own_bench,$(OWN_DIR)/scan_negative.log,$(OWN_SIM) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(OWN_DIR)/siso_pair_broken.v $(OWN_GATE_SIM) +flops=$(call OWN_SCAN_FLOPS,$(OWN_PAIR_V)),^scan shift:)

# ONE PARTITION, FOUR PLACEMENTS
# The merged top GDS, the top's DEF, abstract, netlist and sign-off views
# against what the partition wrote, compared by content.
OWN_ONE_ARGS = --top-def $(OWN_TOP_DEF) --top-gds $(TOP_DIR)/final.gds --top-lef $(TOP_PAIR_LEF) --top-netlist $(OWN_TOP_V) \
               --pair-gds $(PAIR_DIR)/siso_pair.gds --pair-lef $(OWN_PAIR_LEF) --pair-netlist $(OWN_PAIR_V) \
               --pair-written $(PAIR_DIR)/$(OWN_STAGE).v --pair-libs $(wildcard $(PAIR_DIR)/siso_pair_*.lib) --signoff signoff/tdec.toml \
               --fill-edge $(PAIR_FILL_EDGE) --fill-layers $(filter Metal% TopMetal%,$(PAIR_FILL_LAYERS))

one-partition: own-views ## One partition cell, abstract, Liberty views and netlist at all four placements
	$(call own_verdict,$(OWN_DIR)/one_partition.log,taskset -c $(OWN_CPUS) $(PYTHON) scripts/one_partition.py $(OWN_ONE_ARGS))

one-partition-negative: own-views ## Must fail: the third placement a modified copy, one abstract pin moved, an obstruction added in the edge band
	$(call own_verdict,$(OWN_DIR)/one_partition_negative.log,taskset -c $(OWN_CPUS) $(PYTHON) scripts/one_partition.py $(OWN_ONE_ARGS) --faults tests/cases/partition_copy.py)

# PIN GRID
# The kit's SRAMs draw some Metal1 pin shapes off the 5 nm grid inside their
# own cells. Every Metal1 pin shape of both levels outside those cells must
# lie on the grid.
.PHONY: pin-grid pin-grid-negative

pin-grid: ## Every Metal1 pin shape of both levels outside the kit's SRAMs on the 5 nm grid
	$(call own_verdict,$(OWN_DIR)/pin_grid_siso_pair.log,taskset -c $(OWN_CPUS) klayout -zz -r scripts/pin_grid.py -rd gds=$(PAIR_DIR)/siso_pair.gds -rd top=siso_pair)
	$(call own_verdict,$(OWN_DIR)/pin_grid_tdec.log,taskset -c $(OWN_CPUS) klayout -zz -r scripts/pin_grid.py -rd gds=$(TOP_DIR)/final.gds -rd top=tdec)

pin-grid-negative: ## Must fail: a Metal1 pin shape of the top 1 nm off the grid
	$(call own_verdict,$(OWN_DIR)/pin_grid_negative.log,taskset -c $(OWN_CPUS) klayout -zz -r scripts/pin_grid.py -rd gds=$(TOP_DIR)/final.gds -rd top=tdec -rd faults=tests/cases/pin_off_grid.py)

# PARTITION BUDGETS
# The flat view of flat-timing against the partition's own port budgets at
# every placement. The top's parasitics are taken from its flow only when
# they are newer than its DEF, else from the extraction of own-views.
own_fresh_spef = $(firstword $(shell test $(TOP_DIR)/tdec_$(1).spef -nt $(OWN_TOP_DEF) 2>/dev/null && echo $(TOP_DIR)/tdec_$(1).spef) $(OWN_TOP_SPEF)_$(1).spef)
# BUDGET_GRADE names the grade whose partition budgets the check holds the
# placements to: the grade built by default, or the mission's with
# BUDGET_GRADE= set empty.
BUDGET_GRADE ?= $(GRADE)
OWN_BUDGET_ENV = $(call OWN_FLAT_ENV,$(1),$(2)) PAIR_BUDGET_SDC=constraints/siso_pair$(BUDGET_GRADE).$(1).sdc TOP_SPEF=$(if $(OWN_SPEF_SET),$(call own_set_top_spef,$(2)),$(call own_fresh_spef,$(2)))
OWN_BUDGET_RUNS := func_slow func_fast shift_slow shift_fast

pair-budgets: own-views ## Arrival and required times at every partition pin of the four placements against the partition's budgets
	@status=0; \
	for run in $(OWN_BUDGET_RUNS); do \
	  $(MAKE) --no-print-directory own-budgets OWN_MODE=$${run%_*} OWN_CORNER=$${run#*_} || status=1; \
	done; \
	$(MAKE) --no-print-directory own-budget-table || status=1; exit $$status

.PHONY: own-budgets own-budget-table
own-budgets:
	$(call own_verdict,$(OWN_DIR)/budgets_$(OWN_MODE)_$(OWN_CORNER).log,$(call OWN_BUDGET_ENV,$(OWN_MODE),$(OWN_CORNER)) REPORT=$(OWN_DIR)/budgets_$(OWN_MODE)_$(OWN_CORNER).rpt $(OWN_PNR) scripts/pair_budgets.tcl)

# Worst margins in ns, setup and hold side, by group and placement
own-budget-table:
	@awk -v runs="$(OWN_BUDGET_RUNS)" ' \
	  BEGIN { count = split(runs, run, " ") } \
	  $$1 == "MARGIN" { key = sprintf("%-15s %-8s", $$4, $$5); if (!(key in seen)) { seen[key] = 1; order[++rows] = key } \
	    margin[key, $$2 "_" $$3] = sprintf("%8s %8s", $$6, $$7) } \
	  END { printf "%-24s", "group    placement"; for (i = 1; i <= count; i++) printf " %17s", run[i]; printf "\n"; \
	    for (r = 1; r <= rows; r++) { printf "%-24s", order[r]; \
	      for (i = 1; i <= count; i++) printf " %17s", ((order[r], run[i]) in margin) ? margin[order[r], run[i]] : "missing"; printf "\n" } }' \
	  $(foreach run,$(OWN_BUDGET_RUNS),$(OWN_DIR)/budgets_$(run).log) > $(OWN_DIR)/pair_budgets.txt
	@cat $(OWN_DIR)/pair_budgets.txt

pair-budgets-negative: own-views ## Must fail: five nanoseconds of net delay ahead of u_pair2's ld_valid
	$(call own_verdict,$(OWN_DIR)/budgets_negative.log,FAULTS=tests/cases/late_pair_input.tcl $(call OWN_BUDGET_ENV,func,slow) $(OWN_PNR) scripts/pair_budgets.tcl)

# SUMMARIES
own-checks: ## Every own check on the newest stage, with a summary
	@mkdir -p $(OWN_DIR); failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.summary 2>&1 || failed="$$failed $$check"; \
	done; \
	echo "OWN CHECKS on the $(OWN_STAGE) stage"; \
	for check in $(OWN_CHECKS); do \
	  verdict=PASS; case " $$failed " in *" $$check "*) verdict=FAIL;; esac; \
	  printf '%-12s %s\n' $$check $$verdict; \
	  grep -E '^(FAIL|FIGURE|PASS (round trip|xprop|scan shift))' $(OWN_DIR)/$$check.summary | sed 's/^/    /'; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# Each negative case must fail on the item that its fault aims at.
OWN_EXPECT_flat-timing := FAIL flat tdec$(GRADE) func fast hold metrics u_pair0-u_pair1
OWN_EXPECT_flat-timing-mission := FAIL flat tdec func fast hold metrics u_pair0-u_pair1
OWN_EXPECT_port-skew   := FAIL port skew fast clock pins
OWN_EXPECT_channels    := FAIL channels u_pair2-u_pair3
OWN_EXPECT_utilization := FAIL utilization start
OWN_EXPECT_keepout     := FAIL keepout wires and vias
OWN_EXPECT_round-trip  := FAIL round trip
OWN_EXPECT_xprop       := FAIL xprop
OWN_EXPECT_scan-shift  := FAIL chain
OWN_EXPECT_one-partition := FAIL one partition gds
OWN_EXPECT_handoff-sdc-check := FAIL handoff sdc siso_pair$(GRADE) func slow_1p08V_125C plain
OWN_EXPECT_pair-budgets := FAIL pair budgets func slow u_pair2 ld
OWN_EXPECT_pin-grid    := FAIL pin grid

own-checks-negative: ## Every negative case must fail its check, on the item it aims at
	@mkdir -p $(OWN_DIR); missed=""; \
	$(foreach check,$(OWN_CHECKS),\
	  log=$(OWN_DIR)/$(check)-negative.summary; \
	  if ! $(MAKE) --no-print-directory $(check)-negative > $$log 2>&1 && grep -q '^$(OWN_EXPECT_$(check))' $$log; then \
	    printf '%-12s fails as it must: %s\n' $(check) "$$(grep -m1 '^$(OWN_EXPECT_$(check))' $$log)"; \
	  else \
	    missed="$$missed $(check)"; printf '%-12s negative case not caught, see %s\n' $(check) $$log; \
	  fi;) \
	[ -z "$$missed" ] || { echo "negative cases not caught:$$missed"; exit 1; }
