# ============================================================================
# route.mk : detailed routing settings of the distinct filter top level
# ============================================================================

# Read by the route stage alone, so that a change here reruns detailed
# routing and what follows, and not the clock tree or global routing.
#
# spread.tcl pads and legalizes again the cells of 5 um bins that the clock
# tree stage's hold buffers packed over 90% of their free area, and routes
# their nets again globally, ahead of detailed routing. Where markers stay,
# detailed routing stops at its 20th iteration and the ECO stage reroutes
# their nets: the second layout held 26 markers from its 22nd iteration
# on, at some five minutes an iteration.
export PRE_DETAIL_ROUTE_TCL         = $(LEVEL_DIR)/spread.tcl
export DETAILED_ROUTE_END_ITERATION = 20
