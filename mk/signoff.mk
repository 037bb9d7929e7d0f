# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: both levels to GDS, the sign-off command on the
# partition and then the top, and the project's own checks. Every step runs
# even after a failure, and the target fails if any did.
SIGNOFF_THREADS := 8

.PHONY: signoff signoff-siso_pair signoff-tdec

signoff: ## every level to GDS, the sign-off of each and the own checks
	@status=0; \
	$(MAKE) signoff-siso_pair || status=1; \
	$(MAKE) signoff-tdec || status=1; \
	$(MAKE) handoff-sdc || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: $$([ $$status -eq 0 ] && echo all steps passed || echo some steps failed)"; \
	exit $$status

signoff-siso_pair: gds-siso_pair views-siso_pair ## the partition to GDS and its whole sign-off run, recorded
	$(SIGNOFF) run signoff/siso_pair.toml -j $(SIGNOFF_THREADS) --record

signoff-tdec: gds-siso_pair views-siso_pair gds-tdec ## the top to GDS and its whole sign-off run, recorded, after the partition's
	$(SIGNOFF) run signoff/tdec.toml -j $(SIGNOFF_THREADS) --record

# RELEASE
# The release bars of both levels on the layouts that make signoff built;
# nothing may be open.
.PHONY: release

release: ## release runs of both levels on the built layouts
	@status=0; \
	$(SIGNOFF) run signoff/siso_pair.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/siso_pair || status=1; \
	$(SIGNOFF) run signoff/tdec.toml -j $(SIGNOFF_THREADS) --release --out $(BUILD)/release/tdec || status=1; \
	exit $$status
