# ============================================================================
# flat_link.tcl : link of the assembled flat netlist
# ============================================================================

# Run from the project root:
#   NETLIST=x.v PLATFORM_DIR=... sta -no_splash -exit scripts/handoff/flat_link.tcl
# The partitions' modules must resolve from the netlist itself, so only the
# kit's cells and the register file come from Liberty.

set platform $::env(PLATFORM_DIR)
set level    flat
set corner   slow
source scripts/handoff/libraries.tcl

read_verilog $::env(NETLIST)
link_design -no_black_boxes distinct_filter

# Every partition instance must hold its cells, not stand as a leaf.
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_verify} {
  set count [llength [get_cells -quiet $instance/*]]
  if {$count == 0} {
    error "flat_link: $instance holds no cells"
  }
  puts "flat_link: $instance [get_property [get_cells $instance] ref_name], $count cells"
}
