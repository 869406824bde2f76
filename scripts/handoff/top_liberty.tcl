# ============================================================================
# top_liberty.tcl : timing view of the top level at one corner
# ============================================================================

# Run from the project root:
#   CORNER=slow DATABASE=6_final.odb SPEF=x.spef OUTPUT=x.lib PLATFORM_DIR=...
#   BANK_LIB=... STORE_LIB=...
#     openroad -no_splash -exit scripts/handoff/top_liberty.tcl
# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output.

set level    distinct_filter
set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)

source scripts/handoff/libraries.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The flow's constraints, so that the scan arcs are in the view too. The
# top's constraints give every input a driving cell, and the model would
# count its delay into every arc, so set_driving_cell does nothing while
# they are read (the partitions' constraints leave it out for their views).
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
set ::drivers_left_out 0
proc set_driving_cell {args} {
  incr ::drivers_left_out
}
read_sdc constraints/$level/flow.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "top_liberty: $::drivers_left_out set_driving_cell commands left out"
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay in its arcs, so the clock
# source latency is left out.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)
puts "top_liberty: wrote $::env(OUTPUT)"
