# ============================================================================
# eco.tcl : slew, setup and hold ECO on the routed top level
# ============================================================================

# Runs inside the flow's environment (make run RUN_SCRIPT=...) on the routed
# and filled database, with the slow and fast corners loaded, and writes the
# database that the finish stage reads (5_route.odb).
#
# The layout is extracted here, with the vias' resistance, and read back for
# each corner. When timing and the design rules are met and detailed routing
# left no marker, the database is copied on unchanged. Otherwise fillers
# come out, slew, setup and hold are repaired, the new and resized cells are
# legalized with every other cell locked, and every signal net is routed
# again from its global route, as the partitions' ECO does: this router
# does not keep the wires of a database that it did not route in the same
# session (with them kept it counted 2,853,304 markers on attempt 3i and
# 1,403,898 half way through its first pass on 3j, runs/top_layout3.rst,
# sections 7 and 10), so the stage costs a whole detailed route. With
# spread_markers set, the cells round the markers are spread as well; on
# attempt 3j that left 2,161 markers where they were spread (section 9).
# The database is written before the last extraction, which drops the
# wires' patches.

# Targets (ps). On the first top layout this session read setup -60.7 ps
# and hold -27.1 ps, as sign-off did, so small margins serve: they cover
# the change in parasitics that the reroute brings.
set setup_margin 5
set hold_margin  10

# Slew and capacitance margin (%). The flow's 20 covers the gap between its
# estimates and the extraction; this session reads the extraction as
# sign-off does, so half of it serves, and fewer nets are touched.
set slew_margin  10

# Spread the cells round routing markers (see above): off, since the
# reroute that a spread needs takes as long as the detailed route.
set spread_markers 0

# Repair and reroute, or the routed database passed on unchanged. Off. The
# repairs before detailed routing (grt_repair.tcl) took attempt 3k to
# setup +14.3 ps and hold +14.1 ps at the slow corner with no marker, but
# its fast corner read -6.7 ps of hold on the east block's spill and merge
# registers and the extraction 44 slew misses. This stage, run on that
# routed database (409 cells new or resized, every signal net routed again,
# 0 markers after iteration 7), met hold (+8.7 ps fast) and left 21 slew
# misses, but read setup -88.4 ps after the reroute: routed again from the
# global route, the wires are not those that the repair was timed on
# (runs/top_layout3.rst, section 10). The layout therefore goes to GDS as
# detailed routing left it.
set eco_repair 0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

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

# The constraints are read after the parasitics, and the parasitics again
# after them, as sign-off reads them (the port reference register is
# picked as the constraints are read).
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc slack_summary {} {
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend text "[sta::max_slew_violation_count] slew misses"
  return [join $text "; "]
}
puts "eco: before, [slack_summary]"

set block [ord::get_db_block]

# Nets with markers left by detailed routing.
set marker_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "eco: no detailed routing report $drc_report"
}
# Marker region: the 5 um bins that hold a marker, with their neighbours.
set dbu [$block getDbUnitsPerMicron]
set marker_bin [expr {5 * $dbu}]
set marker_bins [dict create]
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set i [expr {int(($x0 + $x1) / 2.0 * $dbu) / $marker_bin}]
    set j [expr {int(($y0 + $y1) / 2.0 * $dbu) / $marker_bin}]
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        dict set marker_bins "[expr {$i + $di}],[expr {$j + $dj}]" 1
      }
    }
  }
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
puts "eco: [llength $marker_nets] nets carry routing markers, in [dict size $marker_bins] bins of 5 um with their neighbours"

set timing_met [expr {[sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0 && \
  [sta::max_slew_violation_count] == 0}]
# The router does not take up the wires of a database that it did not
# route in its own session: on attempt 3x a detailed_route here, on the
# routed database and its guides, counted 1,532,405 markers half way
# through its first pass. The routed database is therefore passed on.
if {!$eco_repair} {
  puts "eco: repair off, database copied unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$timing_met && [llength $marker_nets] == 0} {
  puts "eco: timing met and no marker, database copied unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ============================================================================
# State before the edits
# ============================================================================
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
# One call stops its hold passes early (attempt 3h's clock tree stage left
# 2,077 endpoints that a second call mended), so it is called again while
# the worst hold slack is short of the margin and still improves.
for {set round 1} {$round <= 3} {incr round} {
  set hold_before [sta::worst_slack -min]
  if {$hold_before >= $hold_margin} {
    break
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  set hold_after [sta::worst_slack -min]
  puts [format "eco: hold round %d, worst hold slack %.1f to %.1f ps" $round $hold_before $hold_after]
  if {$hold_after <= $hold_before} {
    break
  }
}

# Only new and resized cells may move when they are legalized, and the
# cells of the marker region. Markers that stay after detailed routing sit
# where a receive FIFO's read multiplexer, its scan links and their hold
# buffers crowd M2 to M4 (second and third routes of the second layout), so
# those cells get a site of padding on each side and spread out, and all
# their nets are routed again.
set locked {}
set changed 0
set spread {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $marker_bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $marker_bin}]"
  if {![dict exists $before $name] || [dict get $before $name] ne [$master getName]} {
    incr changed
  } elseif {$spread_markers && [$inst getPlacementStatus] eq "PLACED" && ![$master isBlock] && [dict exists $marker_bins $key]} {
    dpl::set_padding_inst $inst 1 1
    lappend spread $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spread {
  dpl::set_padding_inst $inst 0 0
}
puts "eco: $changed cells new or resized, [llength $spread] cells of the marker region spread"

# ============================================================================
# Reroute
# ============================================================================
set rerouted {}
foreach net [concat [$block getNets] $marker_nets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net] && \
      [lsearch -exact $marker_nets $net] < 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength [lsort -unique $rerouted]] nets with new pins or markers"
global_route -end_incremental -allow_congestion
# Every signal net is routed again (see above).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: every signal net loses its wires, [llength $spread] cells spread"

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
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
