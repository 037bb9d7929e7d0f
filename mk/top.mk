# TOP-LEVEL CONTROL UNIT TESTS
TOP_BUILD     := $(BUILD)/top
TOP_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_CELLS     := tests/unit/engine_cells.v
TOP_SRAM_SIM  := -DFUNCTIONAL $(TOP_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(TOP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(TOP_SRAM)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $(TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TOP_UNITS     := rtl/apb_regs.v rtl/tail_unit.v rtl/llr_input.v rtl/dec_output.v rtl/sequencer.v
TOP_ALL_RTL   := $(sort $(wildcard rtl/*.v))
TOP_VL_OPTS   := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
TOP_PHASES    := 0.5 3.7 7.3 13.1 19.4
TOP_ENV       := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

APB_BENCH     := tests/unit/apb_regs_tb.sv rtl/apb_regs.v rtl/sync_2ff.v rtl/reset_sync.v rtl/clock_gate.v $(TOP_CELLS)
TAIL_BENCH    := tests/unit/tail_unit_tb.sv rtl/tail_unit.v rtl/clock_gate.v $(TOP_CELLS)
INPUT_BENCH   := tests/unit/llr_input_tb.sv rtl/llr_input.v rtl/clock_gate.v $(TOP_CELLS)
OUTPUT_BENCH  := tests/unit/output_timing_tb.sv rtl/clock_gate.v $(TOP_CELLS)

.PHONY: top-test top-lint top-sim top-verilator output-timing-negative

top-test: top-lint top-sim top-verilator top-status ## control unit tests (APB crossing and resets, tail unit, LLR input, output timing, STATUS edges), in the simulator and in Verilator

# Own units lint clean with every warning on; the whole design must lint
# without errors, since the sign-off testbench runs in Verilator. The reset
# crossings sample each reset as data on purpose, and the cell model's file
# is named for its use.
TOP_LINT_WAIVE := -Wno-SYNCASYNCNET -Wno-DECLFILENAME

top-lint:
	@mkdir -p $(TOP_BUILD)
	for top in apb_regs tail_unit llr_input dec_output sequencer; do \
	  $(VERILATE) --lint-only -Wall $(TOP_LINT_WAIVE) --top-module $$top $(TOP_UNITS) rtl/clock_gate.v rtl/sync_2ff.v rtl/reset_sync.v $(TOP_CELLS) || exit 1; \
	done
	$(VERILATE) --lint-only -Wno-fatal --top-module tdec $(TOP_ALL_RTL) $(TOP_CELLS) $(TOP_SRAM_SIM) > $(TOP_BUILD)/lint_tdec.log 2>&1 || true
	! grep -q '^%Error' $(TOP_BUILD)/lint_tdec.log

$(TOP_BUILD)/tail_vectors.txt: tests/unit/tail_vectors.py model/tdec_model.py
	@mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(PYTHON) tests/unit/tail_vectors.py $@

# Every bench ends with "NAME: N passed, N failed" and exits non-zero on a miss.
top-sim: $(TOP_BUILD)/tail_vectors.txt
	for phase in $(TOP_PHASES); do \
	  $(SIM) $(APB_BENCH) --top apb_regs_tb +pclk_phase=$$phase > $(TOP_BUILD)/apb_regs_$$phase.log 2>&1 || { tail -n 20 $(TOP_BUILD)/apb_regs_$$phase.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(TOP_BUILD)/apb_regs_$$phase.log || exit 1; \
	  tail -n 1 $(TOP_BUILD)/apb_regs_$$phase.log; \
	done
	for seed in 1 2 3; do \
	  $(SIM) $(APB_BENCH) --top apb_regs_tb --two-state=random:$$seed --two-state-module apb_regs +pclk_phase=7.3 > $(TOP_BUILD)/apb_regs_random_$$seed.log 2>&1 || { tail -n 20 $(TOP_BUILD)/apb_regs_random_$$seed.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(TOP_BUILD)/apb_regs_random_$$seed.log || exit 1; \
	  echo "from random state $$seed: $$(tail -n 1 $(TOP_BUILD)/apb_regs_random_$$seed.log)"; \
	done
	$(SIM) $(TAIL_BENCH) --top tail_unit_tb +vectors=$(TOP_BUILD)/tail_vectors.txt > $(TOP_BUILD)/tail_unit.log 2>&1 || { tail -n 20 $(TOP_BUILD)/tail_unit.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/tail_unit.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/tail_unit.log
	$(SIM) $(INPUT_BENCH) --top llr_input_tb > $(TOP_BUILD)/llr_input.log 2>&1 || { tail -n 20 $(TOP_BUILD)/llr_input.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/llr_input.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/llr_input.log
	$(SIM) $(OUTPUT_BENCH) rtl/dec_output.v --top output_timing_tb > $(TOP_BUILD)/output_timing.log 2>&1 || { tail -n 20 $(TOP_BUILD)/output_timing.log; exit 1; }
	tail -n 2 $(TOP_BUILD)/output_timing.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/output_timing.log

# The output timing bench on an output unit that fetches fewer words ahead.
output-timing-negative: ## Must fail: the output timing bench on a slower output unit
	@mkdir -p $(TOP_BUILD)
	sed -f tests/cases/output_slow_fetch.sed rtl/dec_output.v > $(TOP_BUILD)/dec_output_slow.v
	! cmp -s rtl/dec_output.v $(TOP_BUILD)/dec_output_slow.v
	$(SIM) $(OUTPUT_BENCH) $(TOP_BUILD)/dec_output_slow.v --top output_timing_tb > $(TOP_BUILD)/output_timing_negative.log 2>&1 || { tail -n 20 $(TOP_BUILD)/output_timing_negative.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/output_timing_negative.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/output_timing_negative.log

top-verilator: $(TOP_BUILD)/tail_vectors.txt
	$(VERILATE) $(TOP_VL_OPTS) --top-module apb_regs_tb -Mdir $(TOP_BUILD)/vl_apb_regs $(APB_BENCH) > $(TOP_BUILD)/vl_apb_regs.build.log 2>&1
	$(TOP_BUILD)/vl_apb_regs/Vapb_regs_tb +pclk_phase=7.3 > $(TOP_BUILD)/vl_apb_regs.log 2>&1 || { tail -n 20 $(TOP_BUILD)/vl_apb_regs.log; exit 1; }
	grep ' failed$$' $(TOP_BUILD)/vl_apb_regs.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/vl_apb_regs.log
	$(VERILATE) $(TOP_VL_OPTS) --top-module tail_unit_tb -Mdir $(TOP_BUILD)/vl_tail_unit $(TAIL_BENCH) > $(TOP_BUILD)/vl_tail_unit.build.log 2>&1
	$(TOP_BUILD)/vl_tail_unit/Vtail_unit_tb +vectors=$(TOP_BUILD)/tail_vectors.txt > $(TOP_BUILD)/vl_tail_unit.log 2>&1 || { tail -n 20 $(TOP_BUILD)/vl_tail_unit.log; exit 1; }
	grep ' failed$$' $(TOP_BUILD)/vl_tail_unit.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/vl_tail_unit.log
	$(VERILATE) $(TOP_VL_OPTS) --top-module llr_input_tb -Mdir $(TOP_BUILD)/vl_llr_input $(INPUT_BENCH) > $(TOP_BUILD)/vl_llr_input.build.log 2>&1
	$(TOP_BUILD)/vl_llr_input/Vllr_input_tb > $(TOP_BUILD)/vl_llr_input.log 2>&1 || { tail -n 20 $(TOP_BUILD)/vl_llr_input.log; exit 1; }
	grep ' failed$$' $(TOP_BUILD)/vl_llr_input.log
	grep -q ' 0 failed$$' $(TOP_BUILD)/vl_llr_input.log

# TOP-LEVEL SMOKE TEST
# Each run streams one case through tdec and compares every output beat; the
# workload run prints the interval between block starts at K = 6144, I = 6.
# Two runs start from a random register state instead of unknowns.
SMOKE_BENCH := tests/unit/tdec_smoke_tb.sv $(TOP_ALL_RTL) $(TOP_CELLS) $(TOP_SRAM_SIM)
SMOKE_RUNS  := small workload mid saturated iter:+iter=6,3,1,8 big_small:+stall=70 malformed:+stall=40

# STATUS read in every clk cycle around the end of decoding (tests/unit/
# status_edges_tb.sv) at two pclk phases at 10 ns and once at 8.333 ns.
STATUS_BENCH := tests/unit/status_edges_tb.sv $(TOP_ALL_RTL) $(TOP_CELLS) $(TOP_SRAM_SIM)
STATUS_RUNS  := 10:3.7 10:13.1 8.333:5.9

.PHONY: top-status status-edges-negative

top-status: ## STATUS in every clk cycle across the end of decoding, on the whole top
	@mkdir -p $(TOP_BUILD)
	for run in $(STATUS_RUNS); do \
	  period=$${run%%:*}; phase=$${run#*:}; log=$(TOP_BUILD)/status_edges_$${period}_$${phase}.log; \
	  $(SIM) $(STATUS_BENCH) --top status_edges_tb +period_ns=$$period +pclk_phase=$$phase > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep -q ' 0 failed$$' $$log || { grep FAIL $$log; exit 1; }; \
	  echo "clk $$period ns, pclk phase $$phase ns: $$(tail -n 1 $$log) $$(grep FIGURE $$log)"; \
	done

status-edges-negative: ## Must fail: the STATUS bench on a sequencer whose decoding flag ends at the hand-over cycle
	@mkdir -p $(TOP_BUILD)/status_gap
	sed -f tests/cases/status_gap.sed rtl/sequencer.v > $(TOP_BUILD)/status_gap/sequencer.v
	! cmp -s rtl/sequencer.v $(TOP_BUILD)/status_gap/sequencer.v
	$(SIM) $(filter-out rtl/sequencer.v,$(STATUS_BENCH)) $(TOP_BUILD)/status_gap/sequencer.v --top status_edges_tb > $(TOP_BUILD)/status_gap/run.log 2>&1 || { tail -n 20 $(TOP_BUILD)/status_gap/run.log; exit 1; }
	grep FAIL $(TOP_BUILD)/status_gap/run.log | head -n 3
	grep -q ' 0 failed$$' $(TOP_BUILD)/status_gap/run.log

.PHONY: top-smoke

top-smoke: ## stream the test cases through the whole top in the simulator and in Verilator
	@mkdir -p $(TOP_BUILD)
	for run in $(SMOKE_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#$$name} | tr ':' ' '); \
	  $(SIM) $(SMOKE_BENCH) --top tdec_smoke_tb +case=tests/cases/$$name $$args > $(TOP_BUILD)/smoke_$$name.log 2>&1 || { tail -n 20 $(TOP_BUILD)/smoke_$$name.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(TOP_BUILD)/smoke_$$name.log || exit 1; \
	  echo "$$name: $$(grep ' failed$$' $(TOP_BUILD)/smoke_$$name.log) $$(grep FIGURE $(TOP_BUILD)/smoke_$$name.log)"; \
	done
	for seed in 1 2; do \
	  $(SIM) $(SMOKE_BENCH) --top tdec_smoke_tb --two-state=random:$$seed --two-state-module tdec +case=tests/cases/malformed > $(TOP_BUILD)/smoke_random_$$seed.log 2>&1 || { tail -n 20 $(TOP_BUILD)/smoke_random_$$seed.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(TOP_BUILD)/smoke_random_$$seed.log || exit 1; \
	  echo "malformed from random state $$seed: $$(grep ' failed$$' $(TOP_BUILD)/smoke_random_$$seed.log)"; \
	done
	$(VERILATE) $(TOP_VL_OPTS) --top-module tdec_smoke_tb -Mdir $(TOP_BUILD)/vl_smoke $(SMOKE_BENCH) > $(TOP_BUILD)/vl_smoke.build.log 2>&1
	for name in small workload; do \
	  $(TOP_BUILD)/vl_smoke/Vtdec_smoke_tb +case=tests/cases/$$name > $(TOP_BUILD)/vl_smoke_$$name.log 2>&1 || { tail -n 20 $(TOP_BUILD)/vl_smoke_$$name.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(TOP_BUILD)/vl_smoke_$$name.log || exit 1; \
	  echo "$$name (Verilator): $$(grep ' failed$$' $(TOP_BUILD)/vl_smoke_$$name.log) $$(grep FIGURE $(TOP_BUILD)/vl_smoke_$$name.log)"; \
	done
