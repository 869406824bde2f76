# ============================================================================
# fastroute.tcl : global routing capacity of the distinct filter top
# ============================================================================

# Sourced ahead of global routing (PRE_GLOBAL_ROUTE_TCL). The floorplan
# stage stores the platform's adjustment in the database, so it is set
# again here; the layers stay as the floorplan set them.

# The platform keeps 25% of every layer's tracks back. Attempt 3n's global
# route (RTL 638b733, 2,606 input hold buffers at the tree stage, 3m: 2,231)
# ended with 112 tracks of overflow in a few routing cells along the west
# edge, at x 6 to 9 um near both corners (y 4 to 12 um and 181 to 186 um),
# where the s_axis ports' hold chains stand beside their pins: capacity 15
# to 24 tracks against a use of 17 to 25 in each, at most 3 over. Every
# other part of the die used 15 to 51% of its tracks. The stock stage then
# stopped on GRT-0116 in its incremental route after the power recovery.
# With 15% kept back, those cells have some 13% more tracks, and detailed
# routing resolves the rest in place.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
