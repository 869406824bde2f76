# ============================================================================
# route.mk : global and detailed routing settings of the distinct filter top
# ============================================================================

# Read by the global and detailed routing stages, so that a change here
# reruns them and what follows, and not the clock tree.
#
# Global routing does not repair. On attempt 3i the clock tree stage met
# setup and hold at its estimates (+27.9 ps, +12.1 ps); global routing read
# -69.8 ps of setup on the counters' upper halves and 500 hold endpoints
# short of the margin, and after its repair its incremental route stopped
# on GRT-0232, 1,250 tracks over in the north-west corner beside the AHB
# block (x 0-30 um, y 160-190 um), where the register block's counters and
# their hold buffers sit; its first route had no overflow. The ECO stage
# repairs on the extracted routed layout instead.
export SKIP_INCREMENTAL_REPAIR = 1
#
# Detailed routing stops after iterations 0 to 5, and the ECO stage spreads
# the cells round the markers that are left and routes their nets again.
# On the second layout's global route the stock 64 iterations kept 267
# markers after iteration 5, all in one spot of the east block, and
# from then on each iteration took 5 to 14 minutes for a few markers less;
# the route had not ended after four hours. Spreading the densest bins
# before routing (tried as PRE_DETAIL_ROUTE_TCL) left 1,598 after it.
export DETAILED_ROUTE_END_ITERATION = 5
