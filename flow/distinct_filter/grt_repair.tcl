# ============================================================================
# grt_repair.tcl : slew, setup and hold repair on the global route
# ============================================================================

# Runs as the global route stage's POST_GLOBAL_ROUTE_TCL, with the stock
# repair of that stage off (route.mk). On attempt 3j the clock tree stage
# met its margins at placement estimates (+22.8 ps setup, +24.5 / +17.2 ps
# hold), global routing read -4.5 ps of setup and -5.6 ps of hold at the
# fast corner, and sign-off of the detailed route read -4.1 ps and -5.1 ps
# and 61 slew misses (run top3j). Global routing's parasitics came within
# 1 ps of the extracted setup and hold there, so they are repaired here;
# on attempt 3i the stock repair here stopped on 1,250 tracks of overflow
# in the north-west corner, where the register block stood at 85-95%
# density, and that block has had more room since 3j.
#
# Design rule repair with the stage's margins, then setup and hold, hold
# again while it improves, each followed by an incremental route of the
# nets that it touched. The port registers' clock is not set here: on
# attempt 3j this stage's estimates put the east block's port registers
# some 45 ps later against the register mean than extraction did, as the
# tree stage's did (late_leaves.tcl aims them with that bias).

proc grt_incremental {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

proc grt_summary {} {
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  lappend text "[sta::max_slew_violation_count] slew misses"
  return [join $text "; "]
}

estimate_parasitics -global_routing
puts "grt: before repair, [grt_summary]"

repair_design_helper
grt_incremental congestion_post_repair_design.rpt
puts "grt: after design rule repair, [grt_summary]"

repair_timing_helper -max_buffer_percent 40
for {set round 1} {$round <= 3} {incr round} {
  set before [sta::worst_slack -min]
  if {$before >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  repair_timing_helper -hold -max_buffer_percent 40
  set after [sta::worst_slack -min]
  puts [format "grt: hold round %d, worst hold slack %.1f to %.1f ps" $round $before $after]
  if {$after <= $before} {
    break
  }
}
grt_incremental congestion_post_repair_timing.rpt
puts "grt: after timing repair, [grt_summary]"
