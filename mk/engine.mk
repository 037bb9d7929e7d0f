# SISO PARTITION UNIT TEST
ENGINE_BUILD   := $(BUILD)/engine
ENGINE_RTL     := rtl/siso_pair.v rtl/siso_engine.v rtl/siso_acs.v rtl/siso_llr.v rtl/parity_bank.v rtl/clock_gate.v
ENGINE_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE_MODELS  := tests/unit/engine_cells.v $(ENGINE_SRAM)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $(ENGINE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ENGINE_BENCH   := tests/unit/siso_pair_tb.sv $(ENGINE_RTL) $(ENGINE_MODELS)
ENGINE_VECTORS := tests/cases/engine_pair.hex
ENGINE_ENV     := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: engine-test engine-vectors engine-lint

engine-vectors: ## regenerate the siso_pair unit vectors from the reference model
	$(ENGINE_ENV) $(PYTHON) tests/unit/engine_vectors.py $(ENGINE_VECTORS)

# Warnings are printed for reading; an error stops the target.
engine-lint: ## lint the partition RTL in Verilator with every warning on
	@mkdir -p $(ENGINE_BUILD)
	$(VERILATE) --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module siso_pair $(ENGINE_RTL) $(ENGINE_MODELS) > $(ENGINE_BUILD)/lint.log 2>&1
	grep -E '^%' $(ENGINE_BUILD)/lint.log | grep -v sg13g2_sram | grep -v tests/unit || true

# The committed vectors must match what the model gives today.
engine-test: engine-lint engine-test-windows ## siso_pair unit test against the reference model, in the simulator and in Verilator
	$(ENGINE_ENV) $(PYTHON) tests/unit/engine_vectors.py $(ENGINE_BUILD)/engine_pair.hex
	cmp $(ENGINE_BUILD)/engine_pair.hex $(ENGINE_VECTORS)
	set -o pipefail; $(SIM) -DFUNCTIONAL --top siso_pair_tb $(ENGINE_BENCH) 2>&1 | tee $(ENGINE_BUILD)/sim.log
	tail -n 3 $(ENGINE_BUILD)/sim.log | grep -q '^BENCH PASS'
	$(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module siso_pair_tb -Mdir $(ENGINE_BUILD)/verilator $(ENGINE_BENCH) > $(ENGINE_BUILD)/verilator_build.log 2>&1
	set -o pipefail; $(ENGINE_BUILD)/verilator/Vsiso_pair_tb 2>&1 | tee $(ENGINE_BUILD)/verilator.log | tail -n 4
	grep -q '^BENCH PASS' $(ENGINE_BUILD)/verilator.log

# The window length is the partition's sizing parameter, so both ends of its
# legal range are run from vectors generated on the spot.
ENGINE_WINS := 20 24

.PHONY: engine-test-windows
engine-test-windows: ## siso_pair unit test at W = 20 and 24, in the simulator
	@mkdir -p $(ENGINE_BUILD)
	set -e; for win in $(ENGINE_WINS); do \
	  $(ENGINE_ENV) $(PYTHON) tests/unit/engine_vectors.py $(ENGINE_BUILD)/engine_pair_w$$win.hex $$win; \
	  $(SIM) -DFUNCTIONAL -G WIN=$$win --top siso_pair_tb $(ENGINE_BENCH) +vectors=$(ENGINE_BUILD)/engine_pair_w$$win.hex > $(ENGINE_BUILD)/sim_w$$win.log 2>&1 || true; \
	  tail -n 2 $(ENGINE_BUILD)/sim_w$$win.log; \
	  tail -n 3 $(ENGINE_BUILD)/sim_w$$win.log | grep -q '^BENCH PASS'; \
	done
