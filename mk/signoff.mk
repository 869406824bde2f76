# ============================================================================
# signoff.mk : every level to GDS, sign-off runs and the project's checks
# ============================================================================

# Each level's whole sign-off run writes its figures to runs/signoff.csv
# and keeps its own folder (build/signoff/LEVEL), which the flat checks and
# the hand-off read. A level that fails does not stop the others, and the
# project's own scripts run after all three; the target fails if any of
# them did.
SIGNOFF_LEVELS := fingerprint_bank verify_store distinct_filter

# The project's own scripts for the targets that the command does not
# measure: the target checks of mk/checks.mk (floorplan and partition
# utilization, scan shift through every chain, flat timing, clock arrival
# across the levels, SLVT share, M7 reservation, IR sum), the four-state
# Icarus run and the verify round trip at every bank (mk/bench.mk), and
# the sustained figure (signoff-sustained).
SIGNOFF_SCRIPTS := checks xcheck round-trip signoff-sustained

.PHONY: signoff signoff-layout signoff-runs signoff-scripts signoff-sustained

signoff-layout: bank-views verify-views top-finish

signoff: signoff-layout
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff-runs:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --record --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff_$$level.log 2>&1; \
	  echo "signoff $$level: $$(tail -n 1 $(BUILD)/signoff_$$level.log)"; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	exit $$status

signoff-scripts:
	@status=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || { echo "signoff: $$script FAIL"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Sustained rows per cycle
# ============================================================================
# scripts/sustained.sh measures the workload at REPLAY_DEPTH 8 and 24, the
# ends of the accepted range. The figure is also needed at the chosen
# depth, the one in rtl/ddf_pkg.sv, so its PASS line must be in the
# script's output too; a depth that the script does not run fails here.
SUSTAINED_LOG := $(BUILD)/tb/sustained.log

signoff-sustained:
	@mkdir -p $(dir $(SUSTAINED_LOG))
	@set -o pipefail; status=0; \
	$(MAKE) --no-print-directory sustained 2>&1 | tee $(SUSTAINED_LOG) || status=1; \
	chosen=$$(sed -n 's/.*localparam int *REPLAY_DEPTH *= *\([0-9]*\);.*/\1/p' rtl/ddf_pkg.sv); \
	if [ -z "$$chosen" ]; then \
	  echo "sustained: FAIL, no REPLAY_DEPTH in rtl/ddf_pkg.sv"; status=1; \
	fi; \
	for depth in $$(printf '%s\n' 8 24 $$chosen | sort -nu); do \
	  if ! grep -q "^sustained: REPLAY_DEPTH $$depth rows_per_cycle .* PASS$$" $(SUSTAINED_LOG); then \
	    echo "sustained: FAIL, no passing figure at REPLAY_DEPTH $$depth"; status=1; \
	  fi; \
	done; \
	exit $$status
