# ============================================================================
# stage_report.tcl : timing, clock arrivals, port register skew and area
# ============================================================================

# One corner a session, as sign-off times it, with the tree built. The mode
# is the functional one unless SDC names another file (the flow's SDC, with
# the test controls free, shows hold on the shift paths). Parasitics come
# from placement, from global routing, or from extraction.

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set platform   $::env(PLATFORM_DIR)
set parasitics $::env(PARASITICS)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/func.sdc"}]

array set corner_tag {slow SS fast FF typ TT}
define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_$corner_tag($corner)_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(DATABASE)
source flow/lib/parasitics.tcl

# Before the tree the clock port drives registers and gates itself, and
# clocks are taken as ideal. After it the port drives the root buffer alone.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    source flow/lib/cut_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The timer sees the extraction only once it is read back: left as
    # extracted, a store path read 35 ps of slack that sign-off put at -216.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] stage_report_[pid].spef]
    write_spef $spef
    read_spef $spef
  }
}

# The constraints are read after the parasitics, and the parasitics again
# after them, as sign-off reads them: the port budgets count from the
# register nearest the mean clock arrival, picked as the constraints are
# read, and the top's stage report read -1.6 ps where sign-off read
# -23.6 ps on one input path with the constraints read first (attempt 3l).
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $spef
    file delete $spef
  }
}
puts "stage report: $level, $corner corner, $sdc, $parasitics parasitics,\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
set block [ord::get_db_block]

# ============================================================================
# Area
# ============================================================================
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area $utilization]

# ============================================================================
# Sinks by gate
# ============================================================================
# Each register clock pin is grouped by the clock gate above it, or "free"
# when only buffers stand between it and the clock port. An arrival is the
# mean of the early and the late one, as port budgets count it.
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return free
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $input] != 1} {
      return "[get_full_name $cell] ($master)"
    }
    set net [get_nets -of_objects $input]
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach cell [get_cells -quiet -filter "ref_name=~ICG*"] {
  lappend sinks [get_pins [get_full_name $cell]/CLK]
}

array set group_arrivals {}
set slowest_slew 0.0
set slow_pins {}
set slew_limit 60.0
proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

foreach pin $sinks {
  set arrival [pin_arrival $pin]
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    set group "gates"
  } elseif {[string match fakeregfile* $master]} {
    set group "register files"
  } else {
    set group [gate_above $pin]
  }
  lappend group_arrivals($group) $arrival
  set slew [get_property $pin slew_max_rise]
  set slowest_slew [expr {max($slowest_slew, $slew)}]
  if {$slew > $slew_limit} {
    lappend slow_pins [list $name $slew]
  }
}

proc statistics {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

puts [format "%-40s %6s %8s %8s %8s" "clock arrival (ps)" sinks min mean max]
foreach group [lsort [array names group_arrivals]] {
  lassign [statistics $group_arrivals($group)] count low mean high
  puts [format "%-40s %6d %8.1f %8.1f %8.1f" $group $count $low $mean $high]
}

# ============================================================================
# Port registers
# ============================================================================
# Registers that a port reaches, or that reach a port, in functional mode.
set port_registers [dict create]
set inputs [all_inputs -no_clocks]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 8] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}

set port_arrivals {}
foreach name [dict keys $port_registers] {
  lappend port_arrivals [list $name [pin_arrival [get_pins $name]]]
}
set mean [mean_clock_arrival core_clk]
set values [lmap entry $port_arrivals {lindex $entry 1}]
lassign [statistics $values] count low port_mean high
puts [format "port registers: %d, arrival min %.1f mean %.1f max %.1f ps" $count $low $port_mean $high]
puts [format "mean flop arrival %.1f ps, port registers from %+.1f to %+.1f ps of it" \
  $mean [expr {$low - $mean}] [expr {$high - $mean}]]
set outliers [lsort -real -index 1 [lmap entry $port_arrivals {
  if {abs([lindex $entry 1] - $mean) <= 30.0} continue
  set entry
}]]
puts "port registers over 30 ps from the mean: [llength $outliers]"
foreach entry [lrange $outliers 0 4] {
  puts [format "  %-60s %8.1f" {*}$entry]
}
if {[llength $outliers] > 5} {
  foreach entry [lrange $outliers end-4 end] {
    puts [format "  %-60s %8.1f" {*}$entry]
  }
}

# ============================================================================
# Clock slew
# ============================================================================
puts [format "clock pin slew: worst %.1f ps, %d pins over %.0f ps" $slowest_slew [llength $slow_pins] $slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $slow_pins] 0 4] {
  puts [format "  %-60s %8.1f" {*}$entry]
}

# ============================================================================
# Timing
# ============================================================================
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns  [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 1]
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::clock_tree_built} {
  set clock_figures [format "port skew %+5.1f %+5.1f slew %5.1f" [expr {$low - $mean}] [expr {$high - $mean}] $slowest_slew]
} else {
  set clock_figures "ideal clocks"
}
puts [format "summary %-16s %-4s %-5s cells %6d area %7.1f util %4.1f%% setup %7s / %8s hold %7s / %8s %s" \
  $level $corner [file rootname [file tail $sdc]] $cells $cell_area $utilization \
  $setup_wns $setup_tns $hold_wns $hold_tns $clock_figures]
