# ============================================================================
# place.tcl : block membership, channels and scan after global placement
# ============================================================================

source [file join $::env(RESULTS_DIR) block_sizes.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ============================================================================
# Block boxes
# ============================================================================
# The blocks end where the channel blockage of fences.tcl begins.
set channels [lindex [$block getBlockages] 0]
set west_x [[$channels getBBox] xMin]
set east_x [[$channels getBBox] xMax]
set ahb_y  [expr {[$core yMax] - [ord::microns_to_dbu $ahb_height]}]

set boxes [dict create \
  west [list [$core xMin] [$core yMin] $west_x [$core yMax]] \
  ahb  [list [$core xMin] $ahb_y $west_x [$core yMax]] \
  east [list $east_x [$core yMin] [$core xMax] [$core yMax]]]

# ============================================================================
# Cells into their blocks
# ============================================================================
# Global placement puts a cell on either side of the closed channels by its
# wires alone, and a receive FIFO sits on a chain from a west bank's pins to
# the east ports that is as short at either end. A cell on the wrong side
# keeps its height where that lies in its block, and is spread across the
# block by a prime stride otherwise. Its neighbours there are found again by legalization and
# detailed placement.
set unmarked {}
set moved [dict create west 0 ahb 0 east 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst top_block]
  if {$property eq "NULL"} {
    lappend unmarked $inst
    continue
  }
  set name [$property getValue]
  lassign [dict get $boxes $name] x_low y_low x_high y_high
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x >= $x_low && $x + $width <= $x_high && $y >= $y_low && $y <= $y_high} {
    continue
  }
  set count  [dict get $moved $name]
  set height [[$inst getMaster] getHeight]
  set x [expr {$x_low + ($count * 7919) % max(1, $x_high - $x_low - $width)}]
  if {$y < $y_low || $y + $height > $y_high} {
    set y [expr {$y_low + ($count * 7907) % max(1, $y_high - $y_low - $height)}]
  }
  $inst setLocation $x $y
  dict incr moved $name
}
dict for {name count} $moved {
  puts [format "place: %-4s block, %5d cells moved in" $name $count]
}

# Buffers made since the floorplan (port buffers and those of timing-driven
# placement) carry no mark. Each goes to the centre of the pins on its nets,
# twice over so that a chain of them settles, a channel included.
for {set round 0} {$round < 2} {incr round} {
  foreach inst $unmarked {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found other_x other_y
          if {$found} {
            incr x $other_x
            incr y $other_y
            incr count
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
puts "place: [llength $unmarked] unmarked cells at the centre of their pins"

# ============================================================================
# Channels opened to repeaters
# ============================================================================
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

source flow/scripts/top_scan_stitch.tcl
