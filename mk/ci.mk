# ============================================================================
# ci.mk : landing checks
# ============================================================================

LEVELS     := fingerprint_bank verify_store distinct_filter
CI_CHECKS  ?= lock,design,bench
CI_VIEWS   := $(BUILD)/ci-views

.PHONY: ci ci-function ci-mutants ci-place ci-views ci-early ci-floorplan

ci: ci-function ci-mutants ci-place ci-early ci-floorplan

# function checks at every level
ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-$$level || exit 1; \
	done

# Coverage and mutants of the bench, which runs at the top level and
# reaches every partition through it.
ci-mutants:
	$(SIGNOFF) run signoff/distinct_filter.toml --only coverage,mutants --out $(BUILD)/signoff/ci-mutants

# the main partition through global placement
ci-place: bank-place bank-place-check

# The top synthesizes against partition views. CI has no routed partitions,
# so it writes views of the placed ones at every corner, in a folder of its own.
ci-views: bank-place verify-place
	@for level in fingerprint_bank verify_store; do \
	  for corner in slow fast typ; do \
	    mkdir -p $(CI_VIEWS)/$$level && \
	    LEVEL=$$level CORNER=$$corner DATABASE=$(call results,$$level)/3_place.odb \
	      VIEWS=$(CI_VIEWS)/$$level PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	      openroad -no_splash -exit -threads 1 flow/scripts/write_views.tcl \
	      > $(CI_VIEWS)/$$level.$$corner.log 2>&1 || { tail -20 $(CI_VIEWS)/$$level.$$corner.log; exit 1; }; \
	  done; \
	done

# constraints and taps before routing
ci-early: ci-place ci-views
	$(MAKE) --no-print-directory top-synth BANK_VIEWS=$(CI_VIEWS)/fingerprint_bank STORE_VIEWS=$(CI_VIEWS)/verify_store
	$(SIGNOFF) run signoff/fingerprint_bank.toml --early $(call results,fingerprint_bank)/3_place.odb \
	  --out $(BUILD)/signoff/early-fingerprint_bank
	$(SIGNOFF) run signoff/verify_store.toml --early $(call results,verify_store)/3_place.odb \
	  --out $(BUILD)/signoff/early-verify_store
	$(SIGNOFF) run signoff/distinct_filter.toml --early $(call results,distinct_filter)/1_2_yosys.v \
	  -D bank_views=$(CI_VIEWS)/fingerprint_bank -D store_views=$(CI_VIEWS)/verify_store \
	  --out $(BUILD)/signoff/early-distinct_filter

# floorplan and scan targets on the placed bank
ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan LEVEL=fingerprint_bank
