# TOP-LEVEL DATAPATH UNIT TESTS
DATAPATH_BUILD   := $(BUILD)/datapath
DATAPATH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DATAPATH_MODELS  := -DFUNCTIONAL $(DATAPATH_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(DATAPATH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DATAPATH_RTL     := rtl/net_settings.v rtl/qpp_agen.v rtl/clock_gate.v tests/unit/engine_cells.v rtl/bank_net.v rtl/llr_bank.v rtl/sync_2ff.v rtl/reset_sync.v
DATAPATH_WINDOWS := 16 20 24
DATAPATH_VL_OPTS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: datapath-test datapath-lint datapath-sim datapath-verilator datapath-expect-fail

datapath-test: datapath-lint datapath-sim datapath-verilator ## address generator, bank network, LLR bank, synchronizer and round-trip tests, in the simulator and in Verilator

datapath-lint:
	@mkdir -p $(DATAPATH_BUILD)
	for top in qpp_agen bank_net sync_2ff reset_sync; do \
	  $(VERILATE) --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module $$top $(DATAPATH_RTL) || exit 1; \
	done
	$(VERILATE) --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module llr_bank rtl/llr_bank.v $(DATAPATH_MODELS) 2>&1 | grep -E '^%' | grep -v sg13g2_sram > $(DATAPATH_BUILD)/lint_llr_bank.log || true
	! grep -q '^%' $(DATAPATH_BUILD)/lint_llr_bank.log

# Every bench ends with "N passed, N failed" and exits non-zero on a miss.
datapath-sim:
	@mkdir -p $(DATAPATH_BUILD)
	for win in $(DATAPATH_WINDOWS); do \
	  $(SIM) -f tests/unit/qpp_agen.f --top qpp_agen_tb -GWIN=$$win > $(DATAPATH_BUILD)/qpp_agen_$$win.log 2>&1; \
	  status=$$?; tail -n 2 $(DATAPATH_BUILD)/qpp_agen_$$win.log; \
	  [ $$status -eq 0 ] && grep -q ' 0 failed$$' $(DATAPATH_BUILD)/qpp_agen_$$win.log || exit 1; \
	done
	$(SIM) -f tests/unit/bank_net.f --top bank_net_tb > $(DATAPATH_BUILD)/bank_net.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/bank_net.log; exit 1; }
	tail -n 1 $(DATAPATH_BUILD)/bank_net.log
	grep -q ' 0 failed$$' $(DATAPATH_BUILD)/bank_net.log
	$(SIM) -f tests/unit/llr_bank.f $(DATAPATH_MODELS) --top llr_bank_tb > $(DATAPATH_BUILD)/llr_bank.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/llr_bank.log; exit 1; }
	tail -n 2 $(DATAPATH_BUILD)/llr_bank.log
	grep -q ' 0 failed$$' $(DATAPATH_BUILD)/llr_bank.log
	$(SIM) -f tests/unit/sync.f --top sync_tb > $(DATAPATH_BUILD)/sync.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/sync.log; exit 1; }
	tail -n 1 $(DATAPATH_BUILD)/sync.log
	grep -q ' 0 failed$$' $(DATAPATH_BUILD)/sync.log
	for win in $(DATAPATH_WINDOWS); do \
	  $(SIM) -f tests/unit/datapath.f $(DATAPATH_MODELS) --top datapath_tb -GWIN=$$win > $(DATAPATH_BUILD)/datapath_$$win.log 2>&1; \
	  status=$$?; tail -n 1 $(DATAPATH_BUILD)/datapath_$$win.log; \
	  [ $$status -eq 0 ] && grep -q ' 0 failed$$' $(DATAPATH_BUILD)/datapath_$$win.log || exit 1; \
	done

datapath-verilator:
	@mkdir -p $(DATAPATH_BUILD)
	for win in $(DATAPATH_WINDOWS); do \
	  $(VERILATE) $(DATAPATH_VL_OPTS) -GWIN=$$win --top-module qpp_agen_tb -Mdir $(DATAPATH_BUILD)/vl_qpp_agen_$$win -f tests/unit/qpp_agen.f > $(DATAPATH_BUILD)/vl_qpp_agen_$$win.build.log 2>&1 || exit 1; \
	  $(DATAPATH_BUILD)/vl_qpp_agen_$$win/Vqpp_agen_tb > $(DATAPATH_BUILD)/vl_qpp_agen_$$win.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/vl_qpp_agen_$$win.log; exit 1; }; \
	  grep ' failed$$' $(DATAPATH_BUILD)/vl_qpp_agen_$$win.log; \
	done
	$(VERILATE) $(DATAPATH_VL_OPTS) --top-module bank_net_tb -Mdir $(DATAPATH_BUILD)/vl_bank_net -f tests/unit/bank_net.f > $(DATAPATH_BUILD)/vl_bank_net.build.log 2>&1
	$(DATAPATH_BUILD)/vl_bank_net/Vbank_net_tb > $(DATAPATH_BUILD)/vl_bank_net.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/vl_bank_net.log; exit 1; }
	grep ' failed$$' $(DATAPATH_BUILD)/vl_bank_net.log
	$(VERILATE) $(DATAPATH_VL_OPTS) --top-module llr_bank_tb -Mdir $(DATAPATH_BUILD)/vl_llr_bank -f tests/unit/llr_bank.f $(DATAPATH_MODELS) > $(DATAPATH_BUILD)/vl_llr_bank.build.log 2>&1
	$(DATAPATH_BUILD)/vl_llr_bank/Vllr_bank_tb > $(DATAPATH_BUILD)/vl_llr_bank.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/vl_llr_bank.log; exit 1; }
	grep ' failed$$' $(DATAPATH_BUILD)/vl_llr_bank.log
	$(VERILATE) $(DATAPATH_VL_OPTS) --top-module sync_tb -Mdir $(DATAPATH_BUILD)/vl_sync -f tests/unit/sync.f > $(DATAPATH_BUILD)/vl_sync.build.log 2>&1
	$(DATAPATH_BUILD)/vl_sync/Vsync_tb > $(DATAPATH_BUILD)/vl_sync.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/vl_sync.log; exit 1; }
	grep ' failed$$' $(DATAPATH_BUILD)/vl_sync.log
	$(VERILATE) $(DATAPATH_VL_OPTS) --top-module datapath_tb -Mdir $(DATAPATH_BUILD)/vl_datapath -f tests/unit/datapath.f $(DATAPATH_MODELS) > $(DATAPATH_BUILD)/vl_datapath.build.log 2>&1
	$(DATAPATH_BUILD)/vl_datapath/Vdatapath_tb > $(DATAPATH_BUILD)/vl_datapath.log 2>&1 || { tail -n 20 $(DATAPATH_BUILD)/vl_datapath.log; exit 1; }
	grep ' failed$$' $(DATAPATH_BUILD)/vl_datapath.log

# EXPECTED FAILURES
# Each bench must reject a broken copy of its unit: the step recursion of
# the design review's first finding (d(0) = f1), the replay buffer read one
# stage off (writes to a neighbor's word, in the generator bench and in the
# round trip through the banks), write settings taken one write early, P(1)
# without c2 in the switch settings, no collision handling in the bank, and a
# synchronizer of one flop. The target passes only when every copy fails its
# bench with a counted miss.
MUTANT_QPP_STEP      := s/first_step = {2.b00, cfg_f1} + {1.b0, cfg_f2};/first_step = cfg_f1;/
MUTANT_QPP_REPLAY    := s/read_entry_q  <= follow_after\[16:10\];/read_entry_q  <= follow_after[16:10] + 7'd1;/
MUTANT_QPP_SETTINGS  := s/\.q        (next_bank_q),/.q        (replay_out[12:10]),/
MUTANT_NET_SETTINGS  := s/p1 = q + c1 + c2;/p1 = q + c1;/
MUTANT_BANK_COLLIDE  := s/wire collide = rd_en_q & wr_en_q & (rd_addr_q == wr_addr_q);/wire collide = 0;/
MUTANT_SYNC_DEPTH    := s/sync_out  <= sync_meta;/sync_out  <= d;/

define datapath_mutant
	sed -e "$(3)" $(2) > $(DATAPATH_BUILD)/mutant_$(1).v
	! cmp -s $(2) $(DATAPATH_BUILD)/mutant_$(1).v
	! $(SIM) $(DATAPATH_BUILD)/mutant_$(1).v $(4) > $(DATAPATH_BUILD)/mutant_$(1).log 2>&1
	grep -E '[1-9][0-9]* failed$$' $(DATAPATH_BUILD)/mutant_$(1).log
endef

datapath-expect-fail: ## each datapath bench fails on a broken copy of its unit
	@mkdir -p $(DATAPATH_BUILD)
	$(call datapath_mutant,qpp_step,rtl/qpp_agen.v,$(MUTANT_QPP_STEP),rtl/net_settings.v rtl/clock_gate.v tests/unit/engine_cells.v tests/unit/qpp_agen_tb.sv --top qpp_agen_tb)
	$(call datapath_mutant,qpp_replay,rtl/qpp_agen.v,$(MUTANT_QPP_REPLAY),rtl/net_settings.v rtl/clock_gate.v tests/unit/engine_cells.v tests/unit/qpp_agen_tb.sv --top qpp_agen_tb)
	$(call datapath_mutant,qpp_settings,rtl/qpp_agen.v,$(MUTANT_QPP_SETTINGS),rtl/net_settings.v rtl/clock_gate.v tests/unit/engine_cells.v tests/unit/qpp_agen_tb.sv --top qpp_agen_tb)
	$(call datapath_mutant,round_trip,rtl/qpp_agen.v,$(MUTANT_QPP_REPLAY),rtl/net_settings.v rtl/clock_gate.v tests/unit/engine_cells.v rtl/bank_net.v rtl/llr_bank.v tests/unit/datapath_tb.sv $(DATAPATH_MODELS) --top datapath_tb)
	$(call datapath_mutant,net_settings,rtl/net_settings.v,$(MUTANT_NET_SETTINGS),rtl/bank_net.v tests/unit/bank_net_tb.sv --top bank_net_tb)
	$(call datapath_mutant,bank_collide,rtl/llr_bank.v,$(MUTANT_BANK_COLLIDE),tests/unit/llr_bank_tb.sv $(DATAPATH_MODELS) --top llr_bank_tb)
	$(call datapath_mutant,sync_depth,rtl/sync_2ff.v,$(MUTANT_SYNC_DEPTH),rtl/reset_sync.v tests/unit/sync_tb.sv --top sync_tb)
