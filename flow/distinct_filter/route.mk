# ============================================================================
# route.mk : detailed routing settings of the distinct filter top level
# ============================================================================

# Read by the route stage alone, so that a change here reruns detailed
# routing and what follows, and not the clock tree or global routing.
#
# Detailed routing stops after iterations 0 to 5, and the ECO stage spreads
# the cells round the markers that are left and routes their nets again.
# On the second layout's global route the stock 64 iterations kept 267
# markers after iteration 5, all in one spot of the east block, and
# from then on each iteration took 5 to 14 minutes for a few markers less;
# the route had not ended after four hours. Spreading the densest bins
# before routing (tried as PRE_DETAIL_ROUTE_TCL) left 1,598 after it.
export DETAILED_ROUTE_END_ITERATION = 5
