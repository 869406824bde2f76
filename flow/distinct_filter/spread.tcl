# ============================================================================
# spread.tcl : room for detailed routing where the clock tree stage packed
#              cells, ahead of detailed routing of the top level
# ============================================================================

# Sourced by the flow as PRE_DETAIL_ROUTE_TCL, on the globally routed
# database. The clock tree stage's hold buffers (8,484 in the second layout)
# are legalized beside their sinks, and in the east and west blocks, 24.7
# and 56 um wide, that packed 5 um bins of standard cells to 95 to 99% of
# their free area (second layout, global route database), against 40 to 60%
# a little further off. Detailed routing of that layout kept 26 markers from
# its 22nd iteration on, all in the densest of those bins (around 362, 158
# um), and every late iteration spent some five minutes on one worker there.
#
# Each standard cell whose centre lies in a bin over the threshold gets one
# site of padding on each side and is legalized again, so that the bin's
# cells spread into the emptier bins round it; cells elsewhere move only as
# far as the legalizer needs. The nets of the moved cells are routed again
# by incremental global routing, so that detailed routing reads guides that
# match the placement. The padding is taken off again afterwards.

set ::spread_bin_um    5.0
set ::spread_threshold 0.90
set ::spread_pad_sites 1

# Utilization of each bin (used area over the area that no macro covers),
# as a dict from "i,j" to the fraction; bins that macros cover for more than
# 70% are left out.
proc ::spread_bin_utilization {block bin} {
  set used [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set kind [expr {[$master isBlock] ? "blocked" : "used"}]
    for {set i [expr {$x0 / $bin}]} {$i <= ($x1 - 1) / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= ($y1 - 1) / $bin} {incr j} {
        set ox [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
        set oy [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
        if {$ox > 0 && $oy > 0} {
          set area [expr {double($ox) * $oy}]
          if {[dict exists [set $kind] "$i,$j"]} {
            set area [expr {$area + [dict get [set $kind] "$i,$j"]}]
          }
          dict set $kind "$i,$j" $area
        }
      }
    }
  }
  set full [expr {double($bin) * $bin}]
  set result [dict create]
  dict for {key area} $used {
    set covered [expr {[dict exists $blocked $key] ? [dict get $blocked $key] : 0.0}]
    set free [expr {$full - $covered}]
    if {$free >= 0.3 * $full} {
      dict set result $key [expr {$area / $free}]
    }
  }
  return $result
}

proc ::spread_summary {utilization threshold} {
  set over 0
  set worst 0.0
  dict for {key value} $utilization {
    if {$value > $threshold} {
      incr over
    }
    set worst [expr {max($worst, $value)}]
  }
  return [format "%d bins over %.2f, densest %.2f" $over $threshold $worst]
}

# One round: pads the cells of the bins over the threshold and legalizes.
# Returns the number of such cells.
proc ::spread_round {block bin} {
  set utilization [::spread_bin_utilization $block $bin]
  puts "spread: [::spread_summary $utilization $::spread_threshold]"
  set dense {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
    if {[dict exists $utilization $key] && [dict get $utilization $key] > $::spread_threshold} {
      lappend dense $inst
    }
  }
  puts "spread: [llength $dense] cells in bins over $::spread_threshold"
  if {[llength $dense] == 0} {
    return 0
  }
  foreach inst $dense {
    dpl::set_padding_inst $inst $::spread_pad_sites $::spread_pad_sites
  }
  detailed_placement
  foreach inst $dense {
    dpl::set_padding_inst $inst 0 0
  }
  return [llength $dense]
}

# Up to three rounds, since a padded bin's cells partly stay in it.
proc ::spread_dense_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($::spread_bin_um * $dbu)}]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  for {set round 1} {$round <= 3} {incr round} {
    if {[::spread_round $block $bin] == 0} {
      break
    }
  }
  check_placement

  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
  }
  puts [format "spread: %d cells moved, farthest %.2f um" $moved $farthest]
  global_route -end_incremental -allow_congestion
  puts "spread: after, [::spread_summary [::spread_bin_utilization $block $bin] $::spread_threshold]"
}

source $::env(FASTROUTE_TCL)
::spread_dense_cells
