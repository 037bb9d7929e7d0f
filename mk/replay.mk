# REPLAY BUFFER LOCKSTEP TEST
REPLAY_BUILD   := $(BUILD)/replay
REPLAY_WINDOWS := 16 20 24
REPLAY_MODEL   := $(REPLAY_BUILD)/qpp_agen_shift.v
REPLAY_BENCH   := -f tests/unit/replay_lockstep.f $(REPLAY_MODEL)
REPLAY_VL_OPTS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: replay-test replay-lint replay-sim replay-verilator replay-test-negative

replay-test: replay-lint replay-sim replay-verilator ## the address generator in lockstep with release 2.0's shifting replay buffer, in the simulator and in Verilator

# The model is release 2.0's generator, taken from its layouts commit at
# build time and renamed. It is never committed.
REPLAY_RELEASE := 87aa145

$(REPLAY_MODEL): mk/replay.mk
	@mkdir -p $(REPLAY_BUILD)
	git show $(REPLAY_RELEASE):rtl/qpp_agen.v | sed 's/^module qpp_agen #(/module qpp_agen_shift #(/' > $@.tmp
	grep -q '^module qpp_agen_shift #(' $@.tmp
	mv $@.tmp $@

replay-lint:
	$(VERILATE) --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module qpp_agen rtl/net_settings.v rtl/qpp_agen.v rtl/clock_gate.v tests/unit/engine_cells.v

# Every run ends with "replay lockstep WIN=N PASS: N passed, 0 failed" and
# exits non-zero on a miss.
replay-sim: $(REPLAY_MODEL)
	for win in $(REPLAY_WINDOWS); do \
	  $(SIM) $(REPLAY_BENCH) rtl/qpp_agen.v --top replay_lockstep_tb -GWIN=$$win > $(REPLAY_BUILD)/lockstep_$$win.log 2>&1; \
	  status=$$?; grep -E '^[0-9]+ blocks|^replay lockstep' $(REPLAY_BUILD)/lockstep_$$win.log; \
	  [ $$status -eq 0 ] && grep -q 'PASS: [0-9]* passed, 0 failed$$' $(REPLAY_BUILD)/lockstep_$$win.log || exit 1; \
	done

replay-verilator: $(REPLAY_MODEL)
	for win in $(REPLAY_WINDOWS); do \
	  $(VERILATE) $(REPLAY_VL_OPTS) -GWIN=$$win --top-module replay_lockstep_tb -Mdir $(REPLAY_BUILD)/vl_$$win $(REPLAY_BENCH) rtl/qpp_agen.v > $(REPLAY_BUILD)/vl_$$win.build.log 2>&1 || { tail -n 20 $(REPLAY_BUILD)/vl_$$win.build.log; exit 1; }; \
	  $(REPLAY_BUILD)/vl_$$win/Vreplay_lockstep_tb > $(REPLAY_BUILD)/vl_$$win.log 2>&1; \
	  status=$$?; grep -E '^[0-9]+ blocks|^replay lockstep' $(REPLAY_BUILD)/vl_$$win.log; \
	  [ $$status -eq 0 ] && grep -q 'PASS: [0-9]* passed, 0 failed$$' $(REPLAY_BUILD)/vl_$$win.log || exit 1; \
	done

# PLANTED FAULTS
# The bench must fail on a copy whose group select is registered once more,
# so that the first entry of each group stores zero, and on a copy that
# reads the entry beside the addressed one. Each copy must fail with a
# counted miss on a replay read, and the first copy only on reads of
# positions that sit in the first entry of a group.
BROKEN_LATE_SELECT := s/assign group_data\[group\]   = write_data & {13{group_select\[group\]}};/reg late_q; always @(posedge clk) late_q <= group_select[group]; assign group_data[group] = write_data \& {13{late_q}};/
BROKEN_READ_OFFSET := s/replay\[read_entry_q\]/replay[read_entry_q + 7'd1]/

define replay_broken
	sed -e "$(2)" rtl/qpp_agen.v > $(REPLAY_BUILD)/broken_$(1).v
	! cmp -s rtl/qpp_agen.v $(REPLAY_BUILD)/broken_$(1).v
	! $(SIM) $(REPLAY_BENCH) $(REPLAY_BUILD)/broken_$(1).v --top replay_lockstep_tb > $(REPLAY_BUILD)/broken_$(1).log 2>&1
	grep -E 'FAIL: [0-9]+ passed, [1-9][0-9]* failed$$' $(REPLAY_BUILD)/broken_$(1).log
	grep -m 3 '^FAIL read at' $(REPLAY_BUILD)/broken_$(1).log
endef

replay-test-negative: $(REPLAY_MODEL) ## the lockstep bench fails on planted faults of the replay buffer
	$(call replay_broken,late_select,$(BROKEN_LATE_SELECT))
	awk '/^FAIL read at/ { if (!match($$0, /position [0-9]+/) || substr($$0, RSTART + 9, RLENGTH - 9) % 8) bad++ } END { exit bad > 0 }' $(REPLAY_BUILD)/broken_late_select.log
	$(call replay_broken,read_offset,$(BROKEN_READ_OFFSET))
