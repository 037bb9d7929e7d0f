# ECO: STEP FAULT CHECK
# The frozen rtl/, tb/, doc/ and tests/unit/ stay as released. The ECO's
# patches are applied to a copy of the folders they touch in $(ECO_SRC), and
# its benches run on that copy.
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DIRS     := $(sort $(shell sed -n 's|^+++ b/\(.*\)/[^/]*$$|\1|p' $(ECO_PATCHES)))
ECO_FROZEN   := $(sort $(foreach dir,$(ECO_DIRS),$(shell find $(dir) -type f)))
ECO_STAMP    := $(ECO_SRC)/.patched

ECO_RTL      := $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_TB       := $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_FILES    := $(ECO_TB) $(ECO_RTL) $(BENCH_MODELS)
ECO_FAULT_TB := $(ECO_SRC)/tb/step_fault_tb.sv $(ECO_FILES)

# Fault runs force the partition strobes, which the sign-off bench may not
# reach, so they are a bench of their own around tdec_tb. Its monitors fail
# any strobe difference or step fault flag that nothing forced, so it also
# takes every run of the top-level bench.
ECO_FAULT_TOP  := step_fault_tb
ECO_MAIN_RUNS  := $(BENCH_RUNS)
ECO_FAULT_RUNS := { $(ECO_MAIN_RUNS); printf '%s\n' '+test=step_fault' '+test=step_fault +seed=2'; }

.PHONY: eco-rtl eco-bench eco-bench-main eco-bench-fault eco-bench-verilator eco-bench-verilator-main eco-bench-verilator-fault
.PHONY: eco-unit eco-unit-sim eco-unit-verilator

eco-rtl: $(ECO_STAMP) ## copy of the frozen sources with the ECO's patches applied

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_DIRS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# BENCH ON THE PATCHED COPY
# Every run of the top-level bench, then the same runs and the fault runs in
# the fault bench, each judged as the bench target judges them.
eco-bench: ## every bench run, alone and in the fault bench, and the fault runs on the patched copy, in the simulator
	@status=0; \
	$(MAKE) --no-print-directory eco-bench-main || status=1; \
	$(MAKE) --no-print-directory eco-bench-fault || status=1; \
	exit $$status

eco-bench-main: $(ECO_STAMP)
	@mkdir -p $(ECO_BUILD)/sim
	$(call bench_runs,$(ECO_BUILD)/sim,$(SIM) --cache $(ECO_BUILD)/sim/cache $(BENCH_OPTS) --top $(BENCH_TOP) $(ECO_FILES))

eco-bench-fault: BENCH_RUNS = $(ECO_FAULT_RUNS)
eco-bench-fault: $(ECO_STAMP)
	@mkdir -p $(ECO_BUILD)/sim_fault
	$(call bench_runs,$(ECO_BUILD)/sim_fault,$(SIM) --cache $(ECO_BUILD)/sim_fault/cache $(BENCH_OPTS) --top $(ECO_FAULT_TOP) $(ECO_FAULT_TB))

eco-bench-verilator: ## every bench run, alone and in the fault bench, and the fault runs on the patched copy, in Verilator
	@status=0; \
	$(MAKE) --no-print-directory eco-bench-verilator-main || status=1; \
	$(MAKE) --no-print-directory eco-bench-verilator-fault || status=1; \
	exit $$status

# One Verilator build of a bench top: build folder, top, files
define eco_verilate
	@mkdir -p $(1)
	$(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(BENCH_OPTS) --top-module $(2) \
	  -Mdir $(1) -o bench $(3) > $(1)/build.log 2>&1 \
	  || { grep -E '^%Error' $(1)/build.log | head -n 20; exit 1; }
endef

eco-bench-verilator-main: $(ECO_STAMP)
	$(call eco_verilate,$(ECO_BUILD)/verilator,$(BENCH_TOP),$(ECO_FILES))
	$(call bench_runs,$(ECO_BUILD)/verilator,$(ECO_BUILD)/verilator/bench)

eco-bench-verilator-fault: BENCH_RUNS = $(ECO_FAULT_RUNS)
eco-bench-verilator-fault: $(ECO_STAMP)
	$(call eco_verilate,$(ECO_BUILD)/verilator_fault,$(ECO_FAULT_TOP),$(ECO_FAULT_TB))
	$(call bench_runs,$(ECO_BUILD)/verilator_fault,$(ECO_BUILD)/verilator_fault/bench)

# UNIT TEST ON THE PATCHED COPY
# The register file's unit test with the five-bit status, run as the control
# unit tests run it.
ECO_UNIT_BUILD := $(ECO_BUILD)/unit
ECO_APB_BENCH  := $(ECO_SRC)/tests/unit/apb_regs_tb.sv $(addprefix $(ECO_SRC)/rtl/,apb_regs.v sync_2ff.v reset_sync.v clock_gate.v) \
                  tests/unit/engine_cells.v

eco-unit: eco-unit-sim eco-unit-verilator ## register file unit test on the patched copy, in the simulator and in Verilator

eco-unit-sim: $(ECO_STAMP)
	@mkdir -p $(ECO_UNIT_BUILD)
	for phase in $(TOP_PHASES); do \
	  $(SIM) --cache $(ECO_UNIT_BUILD)/cache $(ECO_APB_BENCH) --top apb_regs_tb +pclk_phase=$$phase > $(ECO_UNIT_BUILD)/apb_regs_$$phase.log 2>&1 || { tail -n 20 $(ECO_UNIT_BUILD)/apb_regs_$$phase.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(ECO_UNIT_BUILD)/apb_regs_$$phase.log || exit 1; \
	  tail -n 1 $(ECO_UNIT_BUILD)/apb_regs_$$phase.log; \
	done
	for seed in 1 2 3; do \
	  $(SIM) --cache $(ECO_UNIT_BUILD)/cache $(ECO_APB_BENCH) --top apb_regs_tb --two-state=random:$$seed --two-state-module apb_regs +pclk_phase=7.3 > $(ECO_UNIT_BUILD)/apb_regs_random_$$seed.log 2>&1 || { tail -n 20 $(ECO_UNIT_BUILD)/apb_regs_random_$$seed.log; exit 1; }; \
	  grep -q ' 0 failed$$' $(ECO_UNIT_BUILD)/apb_regs_random_$$seed.log || exit 1; \
	  echo "from random state $$seed: $$(tail -n 1 $(ECO_UNIT_BUILD)/apb_regs_random_$$seed.log)"; \
	done

eco-unit-verilator: $(ECO_STAMP)
	@mkdir -p $(ECO_UNIT_BUILD)
	$(VERILATE) $(TOP_VL_OPTS) --top-module apb_regs_tb -Mdir $(ECO_UNIT_BUILD)/vl_apb_regs $(ECO_APB_BENCH) > $(ECO_UNIT_BUILD)/vl_apb_regs.build.log 2>&1 \
	  || { grep -E '^%Error' $(ECO_UNIT_BUILD)/vl_apb_regs.build.log | head -n 20; exit 1; }
	$(ECO_UNIT_BUILD)/vl_apb_regs/Vapb_regs_tb +pclk_phase=7.3 > $(ECO_UNIT_BUILD)/vl_apb_regs.log 2>&1 || { tail -n 20 $(ECO_UNIT_BUILD)/vl_apb_regs.log; exit 1; }
	grep ' failed$$' $(ECO_UNIT_BUILD)/vl_apb_regs.log
	grep -q ' 0 failed$$' $(ECO_UNIT_BUILD)/vl_apb_regs.log

# FAULT RUN MUTANTS
# The sign-off mutants run on a flattened copy in which the partition nets
# have no names, so the fault runs can't take part there. These mutants of
# the compare, the flag and its read-out must each fail the fault run, which
# passes unmutated.
ECO_MUTANTS := all0 all1 all2 all3 any0 any1 any2 any3 never_set no_reset \
               presetn_clear status_swap invert2 stuck_set

.PHONY: eco-fault-mutants

eco-fault-mutants: eco-bench-fault ## the fault run must catch each partition left out of the compare or inverted, a flag never set, stuck, cleared by presetn or by no reset, and a flag in the wrong STATUS bit
	@status=0; \
	for mutant in $(ECO_MUTANTS); do \
	  dir=$(ECO_BUILD)/mutants/$$mutant; \
	  mkdir -p $$dir; \
	  case $$mutant in \
	    all*) expr="/wire step_all/s/pair_wr_valid\[$${mutant#all}\]/1'b1/" ;; \
	    any*) expr="/wire step_any/s/pair_wr_valid\[$${mutant#any}\]/1'b0/" ;; \
	    never_set) expr="s/step_fault <= 1'b1;/step_fault <= 1'b0;/" ;; \
	    no_reset) expr="s/step_fault <= 1'b0;/step_fault <= step_fault;/" ;; \
	    presetn_clear) expr="s/end else if (step_any & ~step_all) begin/end else if (!presetn) begin step_fault <= 1'b0; end else if (step_any \& ~step_all) begin/" ;; \
	    status_swap) expr="s/{step_fault, header_wait,/{header_wait, step_fault,/" ;; \
	    invert2) expr="/wire step_\(all\|any\) /s/pair_wr_valid\[2\]/~pair_wr_valid[2]/" ;; \
	    stuck_set) expr="s/step_fault <= 1'b0;/step_fault <= 1'b1;/" ;; \
	    *) echo "$$mutant: unknown"; status=1; continue ;; \
	  esac; \
	  sed "$$expr" $(ECO_SRC)/rtl/tdec.v > $$dir/tdec.v; \
	  if cmp -s $$dir/tdec.v $(ECO_SRC)/rtl/tdec.v; then echo "$$mutant: not applied"; status=1; continue; fi; \
	  $(SIM) --cache $$dir/cache $(BENCH_OPTS) --top $(ECO_FAULT_TOP) $(filter-out $(ECO_SRC)/rtl/tdec.v,$(ECO_FAULT_TB)) $$dir/tdec.v \
	    +test=step_fault +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/run.log | tail -n 1); \
	  printf '%-14s %s\n' "$$mutant" "$${result:-no verdict}"; \
	  case "$$result" in "BENCH FAIL"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# STROBE CONE
# The step check rests on wr_valid depending on these partition inputs
# alone. The query lists the inputs in its cone through every register; a
# partition copy whose seq_start register also reads seq_last must fail it.
YOSYS          ?= yosys
ECO_PAIR_RTL   := $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/siso_pair.json"))["files"])')
ECO_CONE_PORTS := clk rst_n seq_size seq_start

# Partition inputs in the cone of wr_valid: sources, output file
define eco_cone
	$(YOSYS) -q -p 'read_verilog -sv $(1); hierarchy -top siso_pair; proc; flatten; opt_clean; tee -q -o $(2).raw select -list w:wr_valid %ci* w:* %i i:* %i'
	sed 's|^siso_pair/||' $(2).raw | sort | tr '\n' ' ' | sed 's/ $$//' > $(2)
	test -s $(2)
	echo "wr_valid cone: $$(cat $(2))"
endef

.PHONY: eco-strobe-cone eco-strobe-cone-negative

eco-strobe-cone: ## partition inputs in the cone of wr_valid, which must be clk, rst_n, seq_size and seq_start
	@mkdir -p $(ECO_BUILD)/cone
	$(call eco_cone,$(ECO_PAIR_RTL),$(ECO_BUILD)/cone/wr_valid.txt)
	test "$$(cat $(ECO_BUILD)/cone/wr_valid.txt)" = "$(ECO_CONE_PORTS)"

eco-strobe-cone-negative:
	@mkdir -p $(ECO_BUILD)/cone/faulted
	sed 's/seq_start_q <= seq_start;/seq_start_q <= seq_start \& ~seq_last;/' rtl/siso_pair.v > $(ECO_BUILD)/cone/faulted/siso_pair.v
	! grep -q 'seq_start_q <= seq_start;' $(ECO_BUILD)/cone/faulted/siso_pair.v
	$(call eco_cone,$(filter-out rtl/siso_pair.v,$(ECO_PAIR_RTL)) $(ECO_BUILD)/cone/faulted/siso_pair.v,$(ECO_BUILD)/cone/faulted/wr_valid.txt)
	test "$$(cat $(ECO_BUILD)/cone/faulted/wr_valid.txt)" != "$(ECO_CONE_PORTS)"
