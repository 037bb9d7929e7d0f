# TOP-LEVEL TESTBENCH
BENCH_BUILD   := $(BUILD)/bench
BENCH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_READ     = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(str(x) for x in $(1)))')
BENCH_RTL     := $(call BENCH_READ,d["files"])
BENCH_TB      := $(call BENCH_READ,d["bench"]["files"])
BENCH_TOP     := $(call BENCH_READ,[d["bench"]["top"]])
BENCH_PERIOD  := $(call BENCH_READ,[d["clocks"][0]["period_ns"]])
BENCH_MODELS  := tests/unit/engine_cells.v \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES   := $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)
BENCH_OPTS    := -DFUNCTIONAL --timescale 1ns/1ps
BENCH_RUNS    := $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")'

# A run passes when its last BENCH line says PASS. The verdict and figures of
# every run are printed, and the target fails if any run did.
define bench_runs
	@status=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-22s %-8s %s %s\n' "$$name" "$${seconds}s" "$${result:-BENCH FAIL: no verdict}" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done < <($(BENCH_RUNS)); \
	exit $$status
endef

.PHONY: bench bench-verilator

bench: ## every run of the top-level testbench in the simulator
	@mkdir -p $(BENCH_BUILD)/sim
	$(call bench_runs,$(BENCH_BUILD)/sim,$(SIM) --cache $(BENCH_BUILD)/sim/cache $(BENCH_OPTS) --top $(BENCH_TOP) $(BENCH_FILES))

bench-verilator: ## every run of the top-level testbench in Verilator, as sign-off runs it
	@mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(BENCH_OPTS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator -o bench $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { grep -E '^%Error' $(BENCH_BUILD)/verilator/build.log | head -n 20; exit 1; }
	$(call bench_runs,$(BENCH_BUILD)/verilator,$(BENCH_BUILD)/verilator/bench)
