# ECO: FAULT RUNS ON THE ROUTED TOP
# The two fault runs on the ECO's routed netlist, with the partitions from
# their RTL, so that the spare wiring is simulated and not only proven.
ECO_GATE_BUILD := $(ECO_BUILD)/gate_fault
ECO_GATE_SRC   := $(ECO_GATE_BUILD)/src
ECO_GATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_GATE_RUNS  := printf '%s\n' '+test=step_fault' '+test=step_fault +seed=2'

# The kit's model of the clock gating cell replaces the bench's stand-in,
# which has the same name, for the top's gates and the partitions' alike.
ECO_GATE_FILES := $(ECO_GATE_SRC)/tb/step_fault_tb.sv $(addprefix $(ECO_GATE_SRC)/,$(BENCH_TB)) $(ECO_PAIR_RTL) \
                  $(ECO_GATE_CELLS)/sg13g2_stdcell.v $(ECO_GATE_CELLS)/sg13g2_udp.v \
                  $(filter-out tests/unit/engine_cells.v,$(BENCH_MODELS))

# One fault bench build on the netlist copy in a folder
ECO_GATE_SIM    = $(SIM) --cache $(1)/cache $(BENCH_OPTS) $(SIM_NO_TIMING) $(call sim_incdir,$(ECO_GATE_SRC)/tb) \
                  --top $(ECO_FAULT_TOP) $(ECO_GATE_FILES) $(1)/tdec.v

.PHONY: eco-gate-src eco-gate-fault eco-gate-fault-negative

# PATCHED COPY
# The gate runs keep a patched copy of their own, so that they never rebuild
# the copy that the ECO's sign-off reads.
eco-gate-src:
	@$(MAKE) --no-print-directory eco-rtl ECO_SRC=$(ECO_GATE_SRC)

# NETLIST COPY
# The fault bench reads the flag, the core reset and two sequencer outputs
# of the RTL top by name. The netlist has a net step_fault of its own, and
# the include names the other three at partition pins.
$(ECO_GATE_BUILD)/tdec.v: $(BUILD)/tdec_eco/final.def
	@mkdir -p $(@D)
	sed 's/^endmodule$$/`include "step_fault_gate.svh"\n&/' $(BUILD)/tdec_eco/final.v > $@
	test "$$(grep -c '^`include "step_fault_gate.svh"$$' $@)" = 1 || { rm -f $@; exit 1; }

# Moving u_pair2's strobe buffer onto u_pair3's strobe leaves u_pair2 out
# of the compare.
$(ECO_GATE_BUILD)/negative/tdec.v: $(ECO_GATE_BUILD)/tdec.v
	@mkdir -p $(@D)
	strobe=$$(sed -n '/siso_pair u_pair3 (/,/;/s/.*\.wr_valid(\([^)]*\)).*/\1/p' $<); \
	test -n "$$strobe" && sed "/sg13g2_buf_4 spare_pair2_0_buffer (/,/;/s/\.A([^)]*)/.A($$strobe)/" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "strobe fault not applied"; rm -f $@; exit 1; }

# RUNS
# A run passes when the simulator exits 0 and its last BENCH line says PASS.
eco-gate-fault: eco-gate-src $(ECO_GATE_BUILD)/tdec.v ## the two fault runs on the ECO's routed top netlist, the partitions from their RTL
	@status=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_GATE_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call ECO_GATE_SIM,$(ECO_GATE_BUILD)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-22s %-8s exit %-3s %s\n' "$$name" "$${seconds}s" "$$code" "$${result:-BENCH FAIL: no verdict}"; \
	  [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ] || status=1; \
	done < <($(ECO_GATE_RUNS)); \
	exit $$status

# The faulted run counts only beside passing runs of the same netlist, and
# only a BENCH FAIL verdict is a catch: a build that fails is no result.
eco-gate-fault-negative: eco-gate-fault $(ECO_GATE_BUILD)/negative/tdec.v ## the fault run must fail on the routed top with u_pair2's strobe left out of the compare
	@log=$(ECO_GATE_BUILD)/negative/test=step_fault.log; \
	start=$$(date +%s.%N); \
	$(call ECO_GATE_SIM,$(ECO_GATE_BUILD)/negative) +test=step_fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	printf '%-22s %-8s exit %-3s %s\n' "strobe_moved" "$${seconds}s" "$$code" "$${result:-no verdict}"; \
	case "$$result" in "BENCH FAIL"*) ;; *) exit 1 ;; esac
