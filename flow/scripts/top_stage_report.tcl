# ============================================================================
# top_stage_report.tcl : top-level timing, clocks and area of one stage
# ============================================================================

# One corner a session, as sign-off times it, with the partitions by their
# views of that corner. The mode is the functional one unless SDC names
# another file. Parasitics come from placement, global routing or
# extraction.

set corner     $::env(CORNER)
set platform   $::env(PLATFORM_DIR)
set parasitics $::env(PARASITICS)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/distinct_filter/func.sdc"}]

array set corner_tag {slow SS fast FF typ TT}
define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_$corner_tag($corner)_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(BANK_VIEWS)/fingerprint_bank_$corner.lib
read_liberty $::env(STORE_VIEWS)/verify_store_$corner.lib

read_db $::env(DATABASE)
source flow/lib/parasitics.tcl
set block [ord::get_db_block]

# Before the tree the clock port drives registers and gates itself, and
# clocks are taken as ideal. After it the port drives buffers alone.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # The stage's guides read back give the clock nets no wires (the tree
    # read 250 ps early), so the report routes again: about two minutes
    # once the feeds into the partitions lost their spacing rule. It keeps
    # back the share of tracks that the stage's route kept (fastroute.tcl):
    # at the platform's 25% the report's own route ran congested for an hour
    # on attempt 3w and read -2,700 ps on its own detours.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.15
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
# after them, as sign-off reads them. The port budgets count from the
# register nearest the mean clock arrival, picked as the constraints are
# read: read first, on attempt 3l's final layout, s_axis_tkeep[18] to
# u_input.in_partial[2] read -1.6 ps of setup where sign-off read -23.6 ps.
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

puts "top report: $corner corner, $sdc, $parasitics parasitics,\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"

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
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "top cells %d, cell area %.1f um2, partitions %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Partition clock pins
# ============================================================================
# A partition's registers see its pin arrival plus the insertion delay that
# its view states, taken as the middle of the earliest and latest register.
proc view_insertion {master corner} {
  set views [dict create fingerprint_bank $::env(BANK_VIEWS) verify_store $::env(STORE_VIEWS)]
  set channel [open [file join [dict get $views $master] ${master}_$corner.lib] r]
  set text [read $channel]
  close $channel
  set pattern {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
  regexp [format $pattern min_clock_tree_path] $text -> earliest
  regexp [format $pattern max_clock_tree_path] $text -> latest
  return [expr {($earliest + $latest) / 2.0}]
}

set flop_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==CLK"]
set core_flop_pins {}
foreach pin $flop_pins {
  set clocks [get_property $pin clocks]
  if {[lsearch [lmap clock $clocks {get_name $clock}] core_clk] >= 0} {
    lappend core_flop_pins $pin
  }
}
set total 0.0
set low 1e30
set high -1e30
foreach pin $core_flop_pins {
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  set low  [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
set top_mean [expr {$total / [llength $core_flop_pins]}]
puts [format "top core_clk flops %d, arrival min %.1f mean %.1f max %.1f ps" \
  [llength $core_flop_pins] $low $top_mean $high]

puts [format "%-10s %10s %10s %10s %10s" partition pin insertion registers offset]
foreach inst [expr {$::clock_tree_built ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
  set insertion [view_insertion [$master getName] $corner]
  set registers [expr {$pin_arrival + $insertion}]
  puts [format "%-10s %10.1f %10.1f %10.1f %+10.1f" [$inst getName] $pin_arrival $insertion $registers \
    [expr {$registers - $top_mean}]]
}

# ============================================================================
# Timing
# ============================================================================
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "summary %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

puts "worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# clock gate enables
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*"] -filter "name==ENA"]
if {[llength $gate_pins] > 0} {
  puts "clock gate enables"
  report_checks -path_delay max -to $gate_pins -group_path_count 3 -endpoint_path_count 1 -format end
}

# ============================================================================
# Picture outline
# ============================================================================
# Boxes for flow/scripts/top_image.py: die, partitions, cells and blockages.
if {[info exists ::env(BOXES)]} {
  set channel [open $::env(BOXES) w]
  set die [$block getDieArea]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP} && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      puts $channel "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $channel
}
