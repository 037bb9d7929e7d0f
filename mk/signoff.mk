# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: both levels to GDS and their views, the whole
# sign-off of the partition and then the top in the grade's and the
# mission's configurations, the tape-out run of the filled top, the hand-off
# SDCs, the fill bound and every own check. Every step runs even after a
# failure, and the target fails if any did.
SIGNOFF_THREADS := 7
TAPEOUT_THREADS := 2
SIGNOFF_JOBS    := 3
SIGNOFF_RC      := $(BUILD)/signoff/rc
SIGNOFF_RUNS    := siso_pair$(GRADE) siso_pair tdec$(GRADE) tdec tdec_tapeout

.PHONY: signoff signoff-layouts signoff-steps signoff-checks $(addprefix signoff-,$(SIGNOFF_RUNS)) $(addprefix signoff-run-,$(SIGNOFF_RUNS))

signoff: ## every level to GDS, the sign-off of each in the grade's and the mission's configurations, the tape-out run and the own checks
	@rm -rf $(SIGNOFF_RC); mkdir -p $(SIGNOFF_RC); status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps || status=1; \
	for run in $(SIGNOFF_RUNS) handoff-sdc own-checks own-checks-fill-bound; do \
	  printf '%-22s %s\n' $$run "$$(cat $(SIGNOFF_RC)/$$run 2>/dev/null || echo 'did not run')"; \
	  [ "$$(cat $(SIGNOFF_RC)/$$run 2>/dev/null)" = "exit 0" ] || status=1; \
	done; \
	echo "signoff: $$([ $$status -eq 0 ] && echo all steps passed || echo some steps failed)"; \
	exit $$status

signoff-layouts: gds-siso_pair views-siso_pair gds-tdec views-tdec

# Each partition run comes before the top's of its configuration, whose
# levels check reads it. The tape-out run reads the mission partition's
# report, and waits for both top runs, since its extra rules beside a top's
# run have run out of memory. The hand-off SDC check reads all four reports.
signoff-steps: $(addprefix signoff-run-,$(SIGNOFF_RUNS)) signoff-checks

signoff-run-tdec$(GRADE): signoff-run-siso_pair$(GRADE)
signoff-run-tdec: signoff-run-siso_pair
signoff-run-tdec_tapeout: signoff-run-siso_pair signoff-run-tdec signoff-run-tdec$(GRADE)

signoff-checks: signoff-run-siso_pair$(GRADE) signoff-run-siso_pair signoff-run-tdec$(GRADE) signoff-run-tdec
	@for step in handoff-sdc own-checks own-checks-fill-bound; do \
	  status=0; $(MAKE) --no-print-directory $$step || status=$$?; echo "exit $$status" > $(SIGNOFF_RC)/$$step; \
	done

# name, command; the step's exit status goes to its file under SIGNOFF_RC
define signoff_step
signoff-run-$(1):
	@mkdir -p $(SIGNOFF_RC); status=0; $(2) || status=$$$$?; echo "exit $$$$status" > $(SIGNOFF_RC)/$(1)

signoff-$(1): signoff-layouts
	$(2)
endef

signoff_command = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(1)
$(eval $(call signoff_step,siso_pair$(GRADE),$(call signoff_command,siso_pair$(GRADE))))
$(eval $(call signoff_step,siso_pair,$(call signoff_command,siso_pair)))
$(eval $(call signoff_step,tdec$(GRADE),$(call signoff_command,tdec$(GRADE))))
$(eval $(call signoff_step,tdec,$(call signoff_command,tdec)))

# TAPE-OUT RUN
# The kit's whole DRC deck with its extra rules and density on the filled
# top, which holds the partitions.
$(eval $(call signoff_step,tdec_tapeout,$(SIGNOFF) run signoff/tdec_tapeout.toml -j $(TAPEOUT_THREADS) --only drc --out $(BUILD)/signoff/tdec_tapeout))

# RELEASE
# The release bars of both levels in the grade's and the mission's
# configurations, on the layouts that make signoff built; nothing may be
# open. Each partition run comes before its top's.
RELEASE_RUNS := siso_pair$(GRADE) siso_pair tdec$(GRADE) tdec
RELEASE_RC   := $(BUILD)/release/rc

.PHONY: release release-steps $(addprefix release-run-,$(RELEASE_RUNS))

release: ## release runs of both levels, both configurations, on the built layouts
	@rm -rf $(RELEASE_RC); mkdir -p $(RELEASE_RC); status=0; \
	$(MAKE) --no-print-directory -k -j 2 release-steps || status=1; \
	for run in $(RELEASE_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(cat $(RELEASE_RC)/$$run 2>/dev/null || echo 'did not run')"; \
	  [ "$$(cat $(RELEASE_RC)/$$run 2>/dev/null)" = "exit 0" ] || status=1; \
	done; exit $$status

release-steps: $(addprefix release-run-,$(RELEASE_RUNS))
release-run-tdec$(GRADE): release-run-siso_pair$(GRADE)
release-run-tdec: release-run-siso_pair

$(foreach run,$(RELEASE_RUNS),$(eval release-run-$(run): ; @mkdir -p $(RELEASE_RC); status=0; $(SIGNOFF) run signoff/$(run).toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/$(run) || status=$$$$?; echo "exit $$$$status" > $(RELEASE_RC)/$(run)))
