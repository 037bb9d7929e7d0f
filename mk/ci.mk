# CONTINUOUS INTEGRATION
# Every landing runs these in order. Sign-off verdicts SIGNOFF PARTIAL and
# SIGNOFF OPEN exit 0; FAIL and ERROR stop the run.
SIGNOFF     := signoff
CI_OUT      := $(BUILD)/ci
CI_THREADS  := 8

.PHONY: ci ci-units ci-function ci-flow ci-early

ci: tools-present ci-units ci-function ci-flow ci-early ## everything that runs on each landing
	@echo "ci: all steps passed"

ci-units: model-test engine-test datapath-test datapath-expect-fail top-test replay-test store-test equiv-stores ## model and unit tests

ci-function: ## sign-off of the bench on the RTL, with coverage and mutants, at the grade's limits
	$(SIGNOFF) run signoff/tdec$(GRADE).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/tdec_function

ci-flow: place-siso_pair check-floorplan-siso_pair test-check-floorplan test-stage-checks equiv-place-siso_pair equiv-place-negative ## the partition through placement, its checks and equivalence

ci-early: place-siso_pair synth-tdec ## constraints and taps of both levels before routing, in the grade's and the mission's configurations
	$(SIGNOFF) run signoff/siso_pair$(GRADE).toml --early $(BUILD)/siso_pair/place.def -j $(CI_THREADS) --out $(CI_OUT)/siso_pair$(GRADE)_early
	$(SIGNOFF) run signoff/tdec$(GRADE).toml --early $(BUILD)/tdec/synth.v -j $(CI_THREADS) --out $(CI_OUT)/tdec$(GRADE)_early
	$(SIGNOFF) run signoff/siso_pair.toml --early $(BUILD)/siso_pair/place.def -j $(CI_THREADS) --out $(CI_OUT)/siso_pair_early
	$(SIGNOFF) run signoff/tdec.toml --early $(BUILD)/tdec/synth.v -j $(CI_THREADS) --out $(CI_OUT)/tdec_early

# EQUIVALENCE OF THE PLACED PARTITION
PAIR_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/siso_pair.json"))["files"])')

.PHONY: equiv-place-siso_pair equiv-place-negative

$(BUILD)/siso_pair/place.v: $(BUILD)/siso_pair/place.def flow/netlist.tcl
	DEF=$< NETLIST=$@ $(PNR) flow/netlist.tcl > $(BUILD)/siso_pair/netlist.log 2>&1 || { tail $(BUILD)/siso_pair/netlist.log; exit 1; }

equiv-place-siso_pair: $(BUILD)/siso_pair/place.v ## Prove the placed partition netlist equal to its RTL
	$(EQUIV_NETLIST) siso_pair $< $(BUILD)/equiv/place $(PAIR_RTL) > $(BUILD)/equiv-place.log 2>&1 || { tail -5 $(BUILD)/equiv-place.log; exit 1; }
	grep -m1 'Verdict' $(BUILD)/equiv-place.log | sed 's/.*Verdict/Verdict/' | cut -c1-60

# One NAND gate of the placed netlist turned into a NOR must be found.
equiv-place-negative: $(BUILD)/siso_pair/place.v
	$(PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); m=re.search(r"sg13g2_nand2_1 ", t); open(sys.argv[2],"w").write(t[:m.start()]+"sg13g2_nor2_1 "+t[m.end():])' $< $(BUILD)/siso_pair/place_faulted.v
	$(EQUIV_NETLIST) siso_pair $(BUILD)/siso_pair/place_faulted.v $(BUILD)/equiv/faulted $(PAIR_RTL) > $(BUILD)/equiv-negative.log 2>&1; test $$? -eq 1
	grep -m1 'Verdict: NOT-EQUIVALENT' $(BUILD)/equiv-negative.log | sed 's/.*Verdict/Verdict/' | cut -c1-60
