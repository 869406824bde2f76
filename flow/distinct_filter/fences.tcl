# ============================================================================
# fences.tcl : channels closed to global placement
# ============================================================================

# Every cell is marked with its block (property top_block) while the netlist
# is still as synthesized, because the buffer trees that placement builds
# later would lead the membership search across both blocks. The channels
# and the gaps between the west and east blocks take a hard blockage, so that global placement keeps every cell in the two blocks and
# out of the hole between the store and the bank stack. place.tcl softens it
# after global placement, so that repeaters and clock buffers may use the
# channels. The flow's region fences are not used: global placement counts
# every partition against each fence's area and gives up.

source [file join [file dirname [info script]] blocks.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ============================================================================
# Partition pins on the top's tracks
# ============================================================================
# The macro placer shifts the placed partitions by up to a track pitch. Each
# one is moved back by less than a pitch, so that its M5 pins (on x) and M4
# pins (on y) land on the top's tracks in every orientation: a partition's
# pins lie at the track offset from its own origin, so a mirrored copy needs
# its origin at twice the offset less its size.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set x_offset [lindex [$m5_grid getGridX] 0]
set x_pitch  [expr {[lindex [$m5_grid getGridX] 1] - $x_offset}]
set y_offset [lindex [$m4_grid getGridY] 0]
set y_pitch  [expr {[lindex [$m4_grid getGridY] 1] - $y_offset}]

# The mirrored banks of a column share an edge, so each is moved away from
# the middle of the stack: the lower row down and the upper row up, never
# into its neighbour. Across the stack the shorter move is taken.
proc aligned {value want pitch direction} {
  set shift [expr {($want - $value) % $pitch}]
  if {$direction < 0 && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  } elseif {$direction == 0 && $shift > $pitch / 2} {
    set shift [expr {$shift - $pitch}]
  }
  return [expr {$value + $shift}]
}

set stack_low  [$core yMax]
set stack_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_low  [expr {min($stack_low, [[$inst getBBox] yMin])}]
    set stack_high [expr {max($stack_high, [[$inst getBBox] yMax])}]
  }
}
set stack_middle [expr {($stack_low + $stack_high) / 2}]

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend partitions $inst
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set x_want [expr {$orientation in {MY R180} ? 2 * $x_offset - [$master getWidth] : 0}]
  set y_want [expr {$orientation in {MX R180} ? 2 * $y_offset - [$master getHeight] : 0}]
  set box [$inst getBBox]
  if {[$box yMax] <= $stack_middle} {
    set y_direction -1
  } elseif {[$box yMin] >= $stack_middle} {
    set y_direction 1
  } else {
    set y_direction 0
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [aligned $x $x_want $x_pitch 0] [aligned $y $y_want $y_pitch $y_direction]
  $inst setPlacementStatus $status
  puts [format "fences: %-9s %s at %.3f %.3f um" [$inst getName] $orientation \
    {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
}

# The moves must leave every pair of partitions apart.
foreach first $partitions {
  foreach second $partitions {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "fences: [$first getName] and [$second getName] overlap after the track alignment"
    }
  }
}

# ============================================================================
# Partition edges closed to the low layers
# ============================================================================
# A partition's abstract leaves its outer edge strip (the core margin) open
# on every layer, and the first top layout ran M2 and M3 wires there, which
# the layout read as shorts into the partition. Its pins are on M4 and M5
# only, so M1 to M3 are closed over the whole outline.
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ============================================================================
# Block membership
# ============================================================================
lassign [top_block_members] members areas
dict for {name insts} $members {
  foreach inst $insts {
    odb::dbStringProperty_create $inst top_block $name
  }
  puts [format "fences: %-4s block %5d cells, %7.1f um2" $name [llength $insts] [dict get $areas $name]]
}

# ============================================================================
# Buffers whose loads lie in more than one block
# ============================================================================
# Synthesis leaves buffer chains on wide nets, and a buffer whose loads lie
# in two blocks takes the block that the membership search reached first.
# In the third layout a core reset buffer so marked east drove the register
# block's flops in the west, and the reset went from the west block to the
# east and back (-255 ps after the clock tree, which repair did not
# rebuild). Each such buffer or inverter gets a copy for every other block
# among its loads, driven from the same net, and that block's loads move to
# the copy.
proc cell_block {inst} {
  set property [odb::dbStringProperty_find $inst top_block]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}
proc split_block_buffers {block} {
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] || [cell_block $inst] eq ""} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set own [cell_block $inst]
    set loads [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load_block [cell_block [$iterm getInst]]
        if {$load_block ne "" && $load_block ne $own} {
          dict lappend loads $load_block $iterm
        }
      }
    }
    if {[dict size $loads] == 0} {
      continue
    }
    incr split
    dict for {load_block iterms} $loads {
      set name "[$inst getName]_$load_block"
      set index 1
      while {[$block findInst $name] ne "NULL"} {
        set name "[$inst getName]_${load_block}_$index"
        incr index
      }
      set copy [odb::dbInst_create $block $master $name]
      odb::dbStringProperty_create $copy top_block $load_block
      set net [odb::dbNet_create $block "${name}_net"]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
  }
  return [list $split $copies]
}

# A copy made for a buffer further down a chain is a new load of the
# buffer ahead of it, which may then need a copy of its own, so the passes
# go on until none splits.
for {set pass 1} {$pass <= 10} {incr pass} {
  lassign [split_block_buffers $block] split copies
  puts "fences: pass $pass, $split buffers and inverters with loads in other blocks, $copies copies"
  if {$split == 0} {
    break
  }
}
if {$split > 0} {
  error "fences: buffers with loads in other blocks remain after ten passes"
}

# ============================================================================
# Channels
# ============================================================================
set halo  [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

set stack_west [$core xMax]
set stack_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_west [expr {min($stack_west, [[$inst getBBox] xMin])}]
    set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
  }
}

odb::dbBlockage_create $block [expr {$stack_west - $halo}] [$core yMin] [expr {$stack_east + $halo}] [$core yMax]
puts [format "fences: channels closed from %.3f to %.3f um" \
  [ord::dbu_to_microns [expr {$stack_west - $halo}]] [ord::dbu_to_microns [expr {$stack_east + $halo}]]]
