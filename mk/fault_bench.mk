# STEP FAULT BENCH
# Fault runs force the partition strobes, which the sign-off bench may not
# reach, so they are a bench of their own around tdec_tb. Its monitors fail
# any strobe difference or step fault flag that nothing forced, so it also
# takes every run of the top-level bench.
FAULT_BUILD := $(BUILD)/fault
FAULT_TOP   := step_fault_tb
FAULT_FILES := tb/step_fault_tb.sv $(BENCH_FILES)
FAULT_RUNS  := { $(BENCH_RUNS); printf '%s\n' '+test=step_fault' '+test=step_fault +seed=2'; }

.PHONY: bench-fault bench-verilator-fault fault-mutants strobe-cone strobe-cone-negative

bench-fault: BENCH_RUNS = $(FAULT_RUNS)
bench-fault: ## every bench run and the fault runs in the fault bench, in the simulator
	@mkdir -p $(FAULT_BUILD)/sim
	$(call bench_runs,$(FAULT_BUILD)/sim,$(SIM) --cache $(FAULT_BUILD)/sim/cache $(BENCH_OPTS) --top $(FAULT_TOP) $(FAULT_FILES))

bench-verilator-fault: BENCH_RUNS = $(FAULT_RUNS)
bench-verilator-fault: ## every bench run and the fault runs in the fault bench, in Verilator
	@mkdir -p $(FAULT_BUILD)/verilator
	$(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(BENCH_OPTS) --top-module $(FAULT_TOP) \
	  -Mdir $(FAULT_BUILD)/verilator -o bench $(FAULT_FILES) > $(FAULT_BUILD)/verilator/build.log 2>&1 \
	  || { grep -E '^%Error' $(FAULT_BUILD)/verilator/build.log | head -n 20; exit 1; }
	$(call bench_runs,$(FAULT_BUILD)/verilator,$(FAULT_BUILD)/verilator/bench)

# FAULT RUN MUTANTS
# The sign-off mutants run on a flattened copy in which the partition nets
# have no names, so the fault runs can't take part there. These mutants of
# the compare, the flag and its read-out must each fail the fault run.
FAULT_MUTANTS := all0 all1 all2 all3 any0 any1 any2 any3 never_set no_reset \
                 presetn_clear status_swap invert2 stuck_set

fault-mutants: ## the fault run must catch each partition left out of the compare or inverted, a flag never set, stuck, cleared by presetn or by no reset, and a flag in the wrong STATUS bit
	@status=0; \
	for mutant in $(FAULT_MUTANTS); do \
	  dir=$(FAULT_BUILD)/mutants/$$mutant; \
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
	  sed "$$expr" rtl/tdec.v > $$dir/tdec.v; \
	  if cmp -s $$dir/tdec.v rtl/tdec.v; then echo "$$mutant: not applied"; status=1; continue; fi; \
	  $(SIM) --cache $$dir/cache $(BENCH_OPTS) --top $(FAULT_TOP) $(filter-out rtl/tdec.v,$(FAULT_FILES)) $$dir/tdec.v \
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
YOSYS      ?= yosys
CONE_PORTS := clk rst_n seq_size seq_start

# Partition inputs in the cone of wr_valid: sources, output file
define strobe_cone
	$(YOSYS) -q -p 'read_verilog -sv $(1); hierarchy -top siso_pair; proc; flatten; opt_clean; tee -q -o $(2).raw select -list w:wr_valid %ci* w:* %i i:* %i'
	sed 's|^siso_pair/||' $(2).raw | sort | tr '\n' ' ' | sed 's/ $$//' > $(2)
	test -s $(2)
	echo "wr_valid cone: $$(cat $(2))"
endef

strobe-cone: ## partition inputs in the cone of wr_valid, which must be clk, rst_n, seq_size and seq_start
	@mkdir -p $(FAULT_BUILD)/cone
	$(call strobe_cone,$(PAIR_RTL),$(FAULT_BUILD)/cone/wr_valid.txt)
	test "$$(cat $(FAULT_BUILD)/cone/wr_valid.txt)" = "$(CONE_PORTS)"

strobe-cone-negative: ## must fail the cone: a partition whose seq_start register also reads seq_last
	@mkdir -p $(FAULT_BUILD)/cone/faulted
	sed 's/seq_start_q <= seq_start;/seq_start_q <= seq_start \& ~seq_last;/' rtl/siso_pair.v > $(FAULT_BUILD)/cone/faulted/siso_pair.v
	! grep -q 'seq_start_q <= seq_start;' $(FAULT_BUILD)/cone/faulted/siso_pair.v
	$(call strobe_cone,$(filter-out rtl/siso_pair.v,$(PAIR_RTL)) $(FAULT_BUILD)/cone/faulted/siso_pair.v,$(FAULT_BUILD)/cone/faulted/wr_valid.txt)
	test "$$(cat $(FAULT_BUILD)/cone/faulted/wr_valid.txt)" != "$(CONE_PORTS)"
