# ============================================================================
# signoff.mk : every level to GDS, sign-off runs and the project's checks
# ============================================================================

# Each level's whole sign-off run keeps its own folder (build/signoff/LEVEL).
# A level that fails does not stop the others, and the project's own checks
# run after all three; the target fails if any of them did.
SIGNOFF_LEVELS := fingerprint_bank verify_store distinct_filter

.PHONY: signoff signoff-layout

signoff-layout: bank-views verify-views top-finish

signoff: signoff-layout
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml > $(BUILD)/signoff_$$level.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff_$$level.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
