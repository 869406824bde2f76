# ============================================================================
# checks.mk : project checks of targets that signoff does not measure
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
CHECK_THREADS ?= 4
CHECK_DIR     := build/checks

# Warnings of the kit's Liberty files fill the logs, so they stay there.
check_run = set -o pipefail; mkdir -p $(CHECK_DIR); $(1) 2>&1 | tee $(CHECK_DIR)/$(2).log | grep -v '^Warning'

flat_netlists = export FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$$(scripts/level_netlist.sh distinct_filter) \
  BANK_NETLIST=$$(scripts/level_netlist.sh fingerprint_bank) \
  STORE_NETLIST=$$(scripts/level_netlist.sh verify_store)

.PHONY: checks check-floorplan check-scan check-flat-timing check-clock-levels check-slvt check-m7 check-ir bus-layers

# ============================================================================
# Floorplan, pins, macros, chains and layers
# ============================================================================
# LEVEL names one level, as CI does for the placed bank.
FLOORPLAN_LEVELS = $(or $(LEVEL),fingerprint_bank verify_store distinct_filter)

check-floorplan:
	@status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  $(call check_run,LEVEL=$$level openroad -no_splash -exit scripts/check_floorplan.tcl,floorplan_$$level) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Scan shift through every chain
# ============================================================================
check-scan:
	@$(call check_run,FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh,scan_shift)

# ============================================================================
# Flat timing and clock arrival across the levels
# ============================================================================
check-flat-timing:
	@$(flat_netlists); status=0; \
	for mode in func shift; do \
	  $(call check_run,MODE=$$mode sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,flat_timing_$$mode) || status=1; \
	done; \
	exit $$status

check-clock-levels:
	@$(flat_netlists); status=0; \
	for corner in slow fast; do \
	  $(call check_run,CORNER=$$corner sta -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_levels.tcl,clock_levels_$$corner) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Threshold mix, ring bus tracks and IR drop
# ============================================================================
check-slvt:
	@$(call check_run,scripts/slvt_share.py,slvt_share)

check-m7:
	@$(call check_run,openroad -no_splash -exit scripts/m7_reservation.tcl,m7_reservation)

check-ir:
	@$(call check_run,scripts/ir_sum.py,ir_sum)

# ============================================================================
# Layers of each inter-partition bus (bus plan, section 5)
# ============================================================================
# A report for the bus plan, from the top's routed database and its global
# route guides; not one of the target checks.
bus-layers:
	@$(call check_run,DATABASE=$(call results,distinct_filter)/6_final.odb \
	  GUIDES=$(call results,distinct_filter)/route.guide \
	  openroad -no_splash -exit -threads 1 scripts/bus_layers.tcl,bus_layers)

# ============================================================================
# All of them
# ============================================================================
# Every check runs even when an earlier one fails, and the PENDING lines of
# all of them are gathered at the end.
CHECKS := check-floorplan check-scan check-flat-timing check-clock-levels check-slvt check-m7 check-ir

checks:
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "checks: open items"; \
	grep -h '^PENDING' $(CHECK_DIR)/*.log | sed 's/^PENDING /  /' || true; \
	exit $$status
