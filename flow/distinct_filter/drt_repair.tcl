# ============================================================================
# drt_repair.tcl : repair inside the detailed routing session
# ============================================================================

# Runs as POST_DETAIL_ROUTE_TCL, in the session whose detailed_route has
# just routed the design. A repair in a session of its own could not keep
# the routed wires: with the untouched nets' guides cleared the router
# counted 1.4 million markers half way through its first pass (attempt
# 3j), and with every net routed again setup fell from +14.3 to -88.4 ps
# (attempt 3k). Here the router still holds its own routes, so the second
# detailed_route only routes the nets that the repair changed.
#
# The routed layout is extracted with both corners loaded. Where setup or
# hold at either corner is short of its target or a slew is over its
# limit, slew, setup and then hold are repaired, hold with no setup target
# below zero; the new and resized cells are legalized with every other cell
# locked, the changed nets get guides from an incremental global route, and
# detailed routing runs again with the flow's arguments. Tried on the
# verify store's global route (store10, 3 threads): one hold buffer, and
# the second detailed_route started from the routed wires (23 markers
# after its first pass against 4,715 in the first route, 0 after the
# second), with hold +0.5 to +5.5 ps in this session and setup unchanged.

# Setup aims 10 ps above zero, for the change in the wires that the second
# detailed_route brings.
set drt_setup_target 10.0
set drt_hold_target  5.0
set drt_slew_margin  10

proc drt_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc drt_summary {} {
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend text "[sta::max_slew_violation_count] slew misses"
  return [join $text "; "]
}

# The constraints are read once the extraction is loaded, and the
# extraction again after them, as sign-off reads them. The port budgets
# count from the register nearest the mean clock arrival, which the
# constraints pick as they are read: read before the extraction, on
# attempt 3l, they gave s_axis_tkeep[18] to u_input.in_partial[2] -1.6 ps
# of setup where sign-off read -23.6 ps.
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
drt_parasitics 5_2_route_before_repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_before_repair.spef
}
puts "drt repair: before, [drt_summary]"

set setup_short [expr {[sta::worst_slack -max] < $drt_setup_target}]
set hold_short  [expr {[sta::worst_slack -min] < $drt_hold_target}]
set slew_over   [expr {[sta::max_slew_violation_count] > 0}]
# The extraction above has dropped the router's patches, so detailed
# routing runs again below even when nothing is repaired.
if {!$setup_short && !$hold_short && !$slew_over} {
  puts "drt repair: setup, hold and slew met, routing kept as it is"
  detailed_route {*}$::all_args
  return
}

# ============================================================================
# Repair
# ============================================================================
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
if {$slew_over} {
  repair_design -verbose -slew_margin $drt_slew_margin -cap_margin $drt_slew_margin
}
if {$setup_short} {
  repair_timing -verbose -setup -setup_margin $drt_setup_target -max_buffer_percent 5
}
if {$hold_short} {
  repair_timing -verbose -hold -setup_margin 0 -hold_margin $drt_hold_target \
    -max_buffer_percent 5
}

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists master_before($name)]} {
    continue
  }
  if {$master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_cells [expr {[llength [$block getInsts]] - [array size master_before]}]
puts "drt repair: $new_cells new cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# ============================================================================
# Detailed routing of the changed nets
# ============================================================================
# The session ends here, without another extraction: extract_parasitics
# drops the router's patches from the wires, and the flow writes the
# database after this script. On attempt 3x an extraction here left
# sign-off's routing check 24,178 minimum-area and 8,652 corner-spacing
# violations where the router had counted none. The route stage's report
# reads the routed database on an extraction of its own.
detailed_route {*}$::all_args
