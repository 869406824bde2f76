# ============================================================================
# pdn.tcl : verify store supply grid
# ============================================================================

source flow/lib/grid.tcl

build_partition_grid

# A second set of M5 strap pairs halfway between the core's pairs, so that a
# row is never more than 1.95 um of M1/M2 rail from a strap. The macros cut
# the core's pairs, and the rows that start beside a macro pair's halo were
# fed from a strap 4.65 um along the rail, where each register file's clock
# buffer stands: sign-off read 0.863% of drop on VDD and 0.831% on VSS there
# (run store7) against the partition's 0.75%. The pins on M5 keep off both
# sets (floorplan.tcl).
add_pdn_stripe -grid core -layer M5 -width $::grid(M5,width) \
  -spacing $::grid(M5,spacing) -pitch $::grid(M5,pitch) \
  -offset [expr {$::grid(M5,offset) + $::grid(M5,pitch) / 2}]
