# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: both levels to GDS, the sign-off command on the
# partition and then the top, and the project's own checks. Every step runs
# even after a failure, and the target fails if any did.
SIGNOFF_THREADS := 8

.PHONY: signoff signoff-siso_pair signoff-tdec signoff-siso_pair$(GRADE) signoff-tdec$(GRADE)

# The grade's runs first, then the mission's on the same layouts; each
# partition run before the top's of its configuration, whose levels check
# reads it.
signoff: ## every level to GDS, the sign-off of each in the grade's and the mission's configurations, and the own checks
	@status=0; \
	$(MAKE) signoff-siso_pair$(GRADE) || status=1; \
	$(MAKE) signoff-tdec$(GRADE) || status=1; \
	$(MAKE) signoff-siso_pair || status=1; \
	$(MAKE) signoff-tdec || status=1; \
	$(MAKE) handoff-sdc || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo all steps passed || echo some steps failed)"; \
	exit $$status

# level, configuration
define signoff_run
signoff-$(2): gds-siso_pair views-siso_pair $(if $(filter tdec,$(1)),gds-tdec) ## whole sign-off run of signoff/$(2).toml, recorded
	$$(SIGNOFF) run signoff/$(2).toml -j $$(SIGNOFF_THREADS) --record --out $$(BUILD)/signoff/$(2)
endef
$(eval $(call signoff_run,siso_pair,siso_pair$(GRADE)))
$(eval $(call signoff_run,tdec,tdec$(GRADE)))
$(eval $(call signoff_run,siso_pair,siso_pair))
$(eval $(call signoff_run,tdec,tdec))

# RELEASE
# The release bars of both levels in the grade's and the mission's
# configurations, on the layouts that make signoff built; nothing may be
# open.
.PHONY: release

release: ## release runs of both levels, both configurations, on the built layouts
	@status=0; \
	$(SIGNOFF) run signoff/siso_pair$(GRADE).toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/siso_pair$(GRADE) || status=1; \
	$(SIGNOFF) run signoff/tdec$(GRADE).toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/tdec$(GRADE) || status=1; \
	$(SIGNOFF) run signoff/siso_pair.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/siso_pair || status=1; \
	$(SIGNOFF) run signoff/tdec.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/tdec || status=1; \
	exit $$status
