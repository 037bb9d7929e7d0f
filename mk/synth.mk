# SYNTHESIS
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RTL     := $(sort $(wildcard rtl/*.v))
SYNTH_REPORTS := $(BUILD)/synth
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SLOW_LIB  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PARITY_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth-siso_pair synth-tdec equiv-siso_pair

synth-siso_pair: $(BUILD)/siso_pair/synth.v ## Synthesize the partition at the slow corner

synth-tdec: $(BUILD)/tdec/synth.v ## Synthesize the top, with the partition as a black box

# Synthesis runs again only when the content of its inputs changed.
$(BUILD)/siso_pair/synth.v $(BUILD)/tdec/synth.v: $(BUILD)/%/synth.v: $(SYNTH_RTL) constraints/%$(GRADE).func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_REPORTS)/$*
	@if [ -f $@ ] && [ "$$(cat $@.sig 2>/dev/null)" = "$$(cat $^ | sha256sum | cut -c1-64)" ]; then touch $@; echo "$@: inputs unchanged"; exit 0; fi; \
	set -o pipefail; SYNTH_SDC=constraints/$*$(GRADE).func.sdc $(SYNTH) $(SYNTH_SCRIPT) $* $@ $(SYNTH_REPORTS)/$* $(SYNTH_RTL) 2>&1 | tee $(SYNTH_REPORTS)/$*.log; \
	cat $^ | sha256sum | cut -c1-64 > $@.sig
	@cat $(SYNTH_REPORTS)/$*/results.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQUIV_WORK := $(shell readlink -f $(BUILD))/synth/equiv-siso_pair

equiv-siso_pair: $(BUILD)/siso_pair/synth.v tools/siso_pair.equiv.yaml ## Prove the partition netlist equal to its RTL
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	cp -r $(SYNTH_REPORTS)/siso_pair/reference.v $(SYNTH_REPORTS)/siso_pair/reference.v.boxes $(SYNTH_REPORTS)/siso_pair/stages $(EQUIV_WORK)/in/
	cp $(BUILD)/siso_pair/synth.v $(EQUIV_WORK)/in/synth.v
	cp $(KIT_SLOW_LIB) $(EQUIV_WORK)/in/cells.lib
	cp $(PARITY_SLOW_LIB) $(EQUIV_WORK)/in/parity_sram.lib
	cp tools/siso_pair.equiv.yaml $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && $(EQUIV) --config job.yaml
