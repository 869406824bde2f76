# ============================================================================
# eco.tcl : hold and routing ECO on a routed partition
# ============================================================================

# Repairs slew, setup, where it is missed, and hold on the routed and filled
# database, with the slow and fast corners loaded, so that every buffer it
# adds is judged against setup too.
# A first store ECO, run with the fast corner alone, put 360 ps of delay
# cells on a path to a register file's write enable and missed setup by 95
# ps. With both corners loaded, a branch behind a clock gate keeps the slow
# corner's latency up to the gate at the fast corner too, and hold from
# gated to free flops read 18 ps better than in a session of its own, as
# sign-off times it: the repair therefore aims hold_margin above zero.
#
# The layout is extracted here, with the vias' resistance. When timing is met
# and detailed routing left no marker, the database is copied on unchanged.
# With markers alone, the nets that carry them lose their wires and are
# routed again. Otherwise fillers come out, hold is repaired, the new and
# resized cells are legalized with every other cell locked, and routing and
# fill are redone. The database is written before the last extraction,
# which drops the wires' patches.

# Hold target (ps): the flow's 10, unless the level's own script set one
# before sourcing this one. With 30 the bank's repair found 7,771 endpoints
# under target and stopped at the buffer cap (RSZ-0060, 5,889 buffers),
# where sign-off read +2.5 ps of hold (bank3).
if {![info exists hold_margin]} {
  set hold_margin 10
}

# Setup target (ps), unless the level's own script set one: this session
# read setup 4.5 ps better than sign-off on the bank (+3.4 against -1.1,
# run bank3), so repair aims 10 ps above zero.
if {![info exists setup_margin]} {
  set setup_margin 10
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set level $::env(DESIGN_NAME)
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# The timer sees the extraction only once it is read back, for each corner:
# left as extracted, a store path read 35 ps of setup slack that sign-off
# put at -216, and the first ECO at 30 ps put its hold buffers on it.
proc read_parasitics {} {
  source flow/lib/cut_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "eco: parasitics extracted from the layout"
}
read_parasitics

proc slack_summary {} {
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend text "[sta::max_slew_violation_count] slew misses"
  return [join $text "; "]
}

# Slew is repaired to this margin (%) below the limits, unless the level's
# own script set slew_repair to 0: sign-off read 19 scan-enable pins of the
# store at up to 0.3349 ns against 0.32 (store5), where this session read
# none over the limit. The worst pin against its limit decides whether the
# repair runs.
set slew_margin 20
if {![info exists slew_repair]} {
  set slew_repair 1
}
proc slew_near_limit {} {
  if {!$::slew_repair} {
    return 0
  }
  set slack [sta::max_slew_check_slack]
  set limit [sta::max_slew_check_limit]
  return [expr {$limit > 0 && $slack < $limit * $::slew_margin / 100.0}]
}
puts "eco: before, [slack_summary]"

# Nets with markers left by detailed routing.
set block [ord::get_db_block]
set marker_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "eco: no detailed routing report $drc_report"
}
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $marker_nets $net] < 0} {
        lappend marker_nets $net
      }
    }
  }
}
close $channel
puts "eco: [llength $marker_nets] nets carry routing markers"

set timing_met [expr {[sta::worst_slack_cmd min] >= 0 && [sta::worst_slack -max] >= $setup_margin && \
  ![slew_near_limit]}]
puts [format "eco: worst slew slack %.1f ps against a limit of %.1f ps" \
  [sta::max_slew_check_slack] [sta::max_slew_check_limit]]
if {$timing_met && [llength $marker_nets] == 0} {
  puts "eco: timing met and no marker, database copied unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# the flow's detailed routing arguments
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

if {$timing_met} {
  # ==========================================================================
  # Markers alone
  # ==========================================================================
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net $marker_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  read_parasitics
  puts "eco: after, [slack_summary]"
  exit
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers

# cells and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The routing layers and adjustments of the flow's global routing.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$slew_repair} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
}
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells may move when they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The detailed router cannot mend a routed net in place here: with the old
# wires left on the untouched nets its first pass ran to some 200,000
# markers. Every signal wire is therefore taken out and the whole block is
# routed again from the global routes, with the new and resized cells in
# place.
puts "eco: [llength $changed] cells new or resized"
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1

# ============================================================================
# Fill and result
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
read_parasitics
puts "eco: after, [slack_summary]"
