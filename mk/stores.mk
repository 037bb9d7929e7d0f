# STORE GROUPS UNIT TEST
STORE_BUILD := $(BUILD)/stores
STORE_BENCH  = tests/unit/store_groups_tb.sv tests/unit/siso_pair_tb.sv $(ENGINE_MODELS)
STORE_WINS  := 16 20 24

.PHONY: store-test store-test-negative equiv-stores equiv-stores-negative

# $(call store_verdict,LOG,EXIT): both the partition bench and the store
# checker must pass
define store_verdict
grep -E '^engine [01]:' $(1) | sed "s|^|$$(basename $(1) .log): |"; \
if [ $(2) -ne 0 ] || ! grep -q '^BENCH PASS' $(1) || ! grep -q '^STORES PASS' $(1); then \
  echo "FAIL $(1) (exit $(2))"; exit 1; \
fi
endef

# The committed vectors serve W = 16; the others are generated on the spot.
store-test: ## Every entry of the window and alpha stores against the ungated write word, W = 16, 20 and 24, in the simulator and in Verilator
	@mkdir -p $(STORE_BUILD)
	@set -e; for win in $(STORE_WINS); do \
	  vectors=tests/cases/engine_pair.hex; \
	  if [ $$win -ne 16 ]; then \
	    vectors=$(STORE_BUILD)/engine_pair_w$$win.hex; \
	    $(ENGINE_ENV) $(PYTHON) tests/unit/engine_vectors.py $$vectors $$win > /dev/null; \
	  fi; \
	  log=$(STORE_BUILD)/sim_w$$win.log; status=0; \
	  $(SIM) -DFUNCTIONAL -G WIN=$$win --top store_groups_tb $(STORE_BENCH) $(ENGINE_RTL) +vectors=$$vectors > $$log 2>&1 || status=$$?; \
	  $(call store_verdict,$$log,$$status); \
	  $(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GWIN=$$win --top-module store_groups_tb \
	    -Mdir $(STORE_BUILD)/verilator_w$$win $(STORE_BENCH) $(ENGINE_RTL) > $(STORE_BUILD)/verilator_build_w$$win.log 2>&1; \
	  log=$(STORE_BUILD)/verilator_w$$win.log; status=0; \
	  $(STORE_BUILD)/verilator_w$$win/Vstore_groups_tb +vectors=$$vectors > $$log 2>&1 || status=$$?; \
	  $(call store_verdict,$$log,$$status); \
	done
	@echo "store-test: PASS"

# $(call store_fault,CASE,MESSAGE): the engine patched by tests/cases/CASE.sed
# must end the store checker with STORES FAIL and print MESSAGE
define store_fault
	@rm -rf $(STORE_BUILD)/$(1) && mkdir -p $(STORE_BUILD)/$(1)
	@sed -f tests/cases/$(1).sed rtl/siso_engine.v > $(STORE_BUILD)/$(1)/siso_engine.v
	@! cmp -s rtl/siso_engine.v $(STORE_BUILD)/$(1)/siso_engine.v || { echo "FAIL $(1).sed changed nothing"; exit 1; }
	@$(SIM) -DFUNCTIONAL --top store_groups_tb $(STORE_BENCH) $(filter-out rtl/siso_engine.v,$(ENGINE_RTL)) \
	  $(STORE_BUILD)/$(1)/siso_engine.v > $(STORE_BUILD)/$(1)/sim.log 2>&1 || true
	@grep -q '^STORES FAIL' $(STORE_BUILD)/$(1)/sim.log && grep -qE '$(2)' $(STORE_BUILD)/$(1)/sim.log \
	  || { echo "FAIL $(1): the store checker did not catch it, see $(STORE_BUILD)/$(1)/sim.log"; exit 1; }
	@echo "$(1): STORES FAIL as required, $$(grep -m1 -oE '$(2).*' $(STORE_BUILD)/$(1)/sim.log)"
endef

store-test-negative: ## The store checker must fail on a late alpha group select, a wrong window bank select, open alpha clock gates and a read index past the window
	$(call store_fault,store_alpha_late,alpha entry [0-9]+ holds 0+. not its write word)
	$(call store_fault,store_window_wrong_bank,window bank [0-3] entry [0-9]+ holds 0+. not its write word)
	$(call store_fault,store_alpha_open_gate,alpha entry [0-9]+ holds [0-9a-f]+. changed without its enable)
	$(call store_fault,store_index_past_end,(backward|alpha) read index [0-9]+ used. past the window)
	@$(VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module store_groups_tb \
	  -Mdir $(STORE_BUILD)/store_alpha_late/verilator $(STORE_BENCH) $(filter-out rtl/siso_engine.v,$(ENGINE_RTL)) \
	  $(STORE_BUILD)/store_alpha_late/siso_engine.v > $(STORE_BUILD)/store_alpha_late/verilator_build.log 2>&1
	@$(STORE_BUILD)/store_alpha_late/verilator/Vstore_groups_tb > $(STORE_BUILD)/store_alpha_late/verilator.log 2>&1 || true
	@grep -qE 'alpha entry [0-9]+ holds 0+, not its write word' $(STORE_BUILD)/store_alpha_late/verilator.log \
	  && ! grep -q '^STORES PASS' $(STORE_BUILD)/store_alpha_late/verilator.log \
	  || { echo "FAIL store_alpha_late in Verilator: not caught"; exit 1; }
	@echo "store_alpha_late in Verilator: caught, $$(grep -m1 -oE 'alpha entry [0-9]+ holds.*' $(STORE_BUILD)/store_alpha_late/verilator.log)"

# EQUIVALENCE OF THE STORES WITH RELEASE 2.0
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
STORE_RELEASE := 87aa145
STORE_EQUIV   := $(shell readlink -f $(BUILD))/stores/equiv
STORE_FILES   := siso_pair.v siso_engine.v siso_acs.v siso_llr.v parity_bank.v clock_gate.v
STORE_PROVE    = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" SYNTH_SDC=constraints/siso_pair$(GRADE).func.sdc tools/equiv_stores.sh

# Release 2.0's partition RTL, taken from its commit on every run
define store_release
	@rm -rf $(STORE_EQUIV)/release_rtl && mkdir -p $(STORE_EQUIV)/release_rtl
	@set -e; for file in $(STORE_FILES); do git show $(STORE_RELEASE):rtl/$$file > $(STORE_EQUIV)/release_rtl/$$file; done
endef

equiv-stores: ## Prove the partition with its gated stores equal to release 2.0's RTL
	$(store_release)
	$(STORE_PROVE) $(STORE_EQUIV)/current $(STORE_EQUIV)/release_rtl $(addprefix rtl/,$(STORE_FILES))

# The sequential job has to find the difference with a trace (exit 1). The
# paired job ends without a trace (exit 2) once a fault leaves registers or
# clock gates without a partner, and then has to name them or the points
# that differ; an exit 2 for want of time fails.
equiv-stores-negative: ## The equivalence of the stores must fail on a wrong alpha group select and a late one
	$(store_release)
	@set -e; for fault in store_group_bits store_alpha_late; do \
	  rm -rf $(STORE_EQUIV)/$$fault-rtl && mkdir -p $(STORE_EQUIV)/$$fault-rtl; \
	  sed -f tests/cases/$$fault.sed rtl/siso_engine.v > $(STORE_EQUIV)/$$fault-rtl/siso_engine.v; \
	  ! cmp -s rtl/siso_engine.v $(STORE_EQUIV)/$$fault-rtl/siso_engine.v || { echo "FAIL $$fault.sed changed nothing"; exit 1; }; \
	  STORE_JOBS="sequential paired" $(STORE_PROVE) $(STORE_EQUIV)/$$fault $(STORE_EQUIV)/release_rtl \
	    $(addprefix rtl/,$(filter-out siso_engine.v,$(STORE_FILES))) $(STORE_EQUIV)/$$fault-rtl/siso_engine.v | sed "s|^|$$fault |" || true; \
	  test "$$(cat $(STORE_EQUIV)/$$fault/sequential/exit 2>/dev/null)" = 1 \
	    || { echo "FAIL $$fault sequential: no difference found"; exit 1; }; \
	  case "$$(cat $(STORE_EQUIV)/$$fault/paired/exit 2>/dev/null)" in \
	    1) ;; \
	    2) grep -qE 'points that differ|registers without partner' $(STORE_EQUIV)/$$fault/paired/run.log \
	         || { echo "FAIL $$fault paired: no answer"; exit 1; } ;; \
	    *) echo "FAIL $$fault paired: no difference found"; exit 1 ;; \
	  esac; \
	done
	@echo "equiv-stores-negative: both jobs failed on both faults"
