# ============================================================================
# long_leaves.tcl : leaves whose flops lie far apart, split by location
# ============================================================================

# The tree builder clusters each gated net's flops into leaves of at most
# 20 flops within 20 um, but it can leave a last leaf with the flops that no
# cluster took. On attempt 3j one leaf of the input register's gate clocked
# 20 flops from y 3 to 164 um along the west edge (the s_axis port
# registers stand by their pins), and sign-off read a clock edge of
# 101.2 ps at the typical corner on it against 60 ps (run top3j). A leaf
# whose flops span more than split_span um (width plus height) is split:
# its flops are grouped along the longer side wherever two neighbours lie
# more than split_gap um apart, the group nearest the leaf buffer stays on
# it, and each other group gets a buffer of its own at its centre, fed from
# the net that feeds the leaf buffer. late_leaves.tcl then balances the new
# leaves with the rest.
#
# Sourced by clock.tcl after the tree is built, before late_leaves.tcl.

set split_span 60.0
set split_gap  15.0

proc leaf_flop_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc split_long_leaves {span_limit gap_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set flops [leaf_flop_iterms $net]
    if {[llength $flops] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $flops {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$width + $height <= $span_limit} {
      continue
    }

    # groups along the longer side
    set axis [expr {$height > $width ? 1 : 0}]
    set sorted [lsort -integer -index 1 [lmap iterm $flops {
      list $iterm [lindex [iterm_xy $iterm] $axis]
    }]]
    set groups {}
    set group {}
    set last ""
    foreach entry $sorted {
      lassign $entry iterm position
      if {$last ne "" && ($position - $last) > $gap_limit * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $iterm
      set last $position
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }

    # the group nearest the leaf buffer keeps it
    lassign [iterm_xy [$driver findITerm Y]] dx dy
    set keep 0
    set best 1e30
    set index 0
    foreach group $groups {
      foreach iterm $group {
        lassign [iterm_xy $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} {
          set best $distance
          set keep $index
        }
      }
      incr index
    }

    set feed [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set index 0
    foreach group $groups {
      if {$index == $keep} {
        incr index
        continue
      }
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [iterm_xy $iterm] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set name "clock_split_${split}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $leaf setNonDefaultRule [$net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr added
      incr index
    }
    puts [format "clock: leaf %s, %d flops over %.1f x %.1f um, split in %d" \
      [$net getName] [llength $flops] $width $height [llength $groups]]
    incr split
  }
  puts "clock: $split long leaves split, $added leaf buffers added"
}

split_long_leaves $split_span $split_gap

# The new leaf buffers were made in the database, so the wire estimates are
# made again before the next timing query: on attempt 3m's first tree stage
# the query after three splits stopped with EST-0104 (inconsistent
# parasitics state).
estimate_parasitics -placement
