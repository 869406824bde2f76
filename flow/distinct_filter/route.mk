# ============================================================================
# route.mk : global and detailed routing settings of the distinct filter top
# ============================================================================

# Read by the global and detailed routing stages, so that a change here
# reruns them and what follows, and not the clock tree.
#
# Global routing repairs in a script of its own (grt_repair.tcl), with the
# stock repair off. On attempt 3i the clock tree stage met setup and hold
# at its estimates (+27.9 ps, +12.1 ps); global routing read -69.8 ps of
# setup on the counters' upper halves and 500 hold endpoints short of the
# margin, and after the stock repair its incremental route stopped on
# GRT-0232, 1,250 tracks over in the north-west corner beside the AHB
# block, where the register block's counters and their hold buffers sat at
# 85-95% density. Attempt 3j gave that block more room and routed without
# repair here (global route -4.5 ps setup, -5.6 ps hold, within 1 ps of
# the extracted figures), and its misses went to sign-off. The script's
# incremental routes allow congestion, as the first route does.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/grt_repair.tcl
#
# Layer capacity for global routing (fastroute.tcl: 15% of the tracks kept
# back, where the platform keeps 25%).
export PRE_GLOBAL_ROUTE_TCL    = $(LEVEL_DIR)/fastroute.tcl
#
# Detailed routing stops after iterations 0 to 9. On the second layout's
# global route the stock 64 iterations kept 267 markers after iteration 5,
# all in one spot of the east block, and from then on each iteration took
# 5 to 14 minutes for a few markers less; the route had not ended after
# four hours. Spreading the densest bins before routing (tried as
# PRE_DETAIL_ROUTE_TCL) left 1,598 after it. Attempt 3j stopped after
# iteration 5 with 236, 13 and 7 markers after iterations 3 to 5 (one spot
# beside bank 1's receive FIFOs, where LVS found its one short), so four
# more passes are given to that spot.
export DETAILED_ROUTE_END_ITERATION = 9
#
# Setup, hold and slew are repaired in the detailed routing session itself
# (drt_repair.tcl), whose second detailed_route starts from the routed
# wires. Attempt 3l left the route stage at -12.5 ps of setup on three
# endpoints (u_hash lane 3's sums and an input), hold +0.9 ps fast and 2
# slew misses, and an ECO in a session of its own routes every net again.
export POST_DETAIL_ROUTE_TCL   = $(LEVEL_DIR)/drt_repair.tcl
