# ============================================================================
# blocks.tcl : top-level cells sorted into the west and east blocks
# ============================================================================

# Flat synthesis keeps the module path in flop and clock gate names only
# (a dot, or a dollar sign for the top's own flops). Those cells go to a
# block by the rules below. Every other cell, port and repair buffers too,
# joins the block of the nearest named cell through the netlist, so that a
# FIFO's read mux stays with its entries. Nets of more than 32 pins (reset,
# enables, select lines) are not followed, because they reach across both
# blocks.
set ::top_blocks(rules) {
  east {^g_receive  ^u_merge\.  ^u_spill\.  ^u_east_reset_sync[./]  ^east_}
  ahb  {^u_register_block\.}
}
set ::top_blocks(default)      west
# port name patterns by the block at their edge (pins.tcl)
set ::top_blocks(port_rules)   {east {^(m_axis_|spill_)} ahb {^(ahb_|hclk$|hresetn$)} west {^s_axis_}}
set ::top_blocks(fanout_limit) 32

proc named_block {name} {
  foreach {block patterns} $::top_blocks(rules) {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $block
      }
    }
  }
  return $::top_blocks(default)
}

# Spreads each owner in the wave to the cells one net step away, until no
# new cell is reached.
proc spread_blocks {owner_name wave} {
  upvar 1 $owner_name owner
  while {[llength $wave] > 0} {
    set next {}
    foreach inst $wave {
      set block $owner([$inst getName])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::top_blocks(fanout_limit)} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[info exists owner([$neighbour getName])] || [[$neighbour getMaster] isBlock] || [$neighbour isFixed]} {
            continue
          }
          set owner([$neighbour getName]) $block
          lappend next $neighbour
        }
      }
    }
    set wave $next
  }
}

# Dict of block name to its instances, and the cell area of each (um2).
proc top_block_members {} {
  set db_block [ord::get_db_block]
  array set owner {}
  set members [dict create west {} east {} ahb {}]
  set wave {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {[.$]} $name]} {
      set owner($name) [named_block $name]
      lappend wave $inst
    }
  }

  spread_blocks owner $wave

  # A cell on a port's net that no named cell reaches (a port buffer on a
  # constant output, say) joins the block at the port's edge, as pins.tcl
  # places them: the first top layout left five constant spill outputs'
  # buffers in the west block, 320 um from their east pins. This second
  # pass comes after the first, so that the named cells claim all they
  # reach.
  set wave {}
  foreach bterm [$db_block getBTerms] {
    set block ""
    foreach {edge_block pattern} $::top_blocks(port_rules) {
      if {[regexp $pattern [$bterm getName]]} {
        set block $edge_block
        break
      }
    }
    set net [$bterm getNet]
    if {$block eq "" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists owner([$inst getName])] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set owner([$inst getName]) $block
      lappend wave $inst
    }
  }
  spread_blocks owner $wave

  # A gate that drives only named cells of one block joins that block. The
  # search above gives a gate between the blocks to the side that reaches
  # it first: in the third layout a gate of the core reset and an east
  # signal, which drives the west block's scan control flop alone, went
  # east, so the reset ran from the west into the east block and back
  # (-270.8 ps after global routing).
  set moved 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$inst isFixed] || [regexp {[.$]} $name] || ![info exists owner($name)]} {
      continue
    }
    set load_blocks {}
    set named 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set named 0
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_name [[$load getInst] getName]
        if {![regexp {[.$]} $load_name] || ![info exists owner($load_name)]} {
          set named 0
          break
        }
        lappend load_blocks $owner($load_name)
      }
    }
    set load_blocks [lsort -unique $load_blocks]
    if {$named && [llength $load_blocks] == 1 && [lindex $load_blocks 0] ne $owner($name)} {
      set owner($name) [lindex $load_blocks 0]
      incr moved
    }
  }
  puts "blocks: $moved gates join the block of the named cells that they drive"

  set areas [dict create west 0.0 east 0.0 ahb 0.0]
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    set block [expr {[info exists owner($name)] ? $owner($name) : $::top_blocks(default)}]
    dict lappend members $block $inst
    dict set areas $block [expr {[dict get $areas $block] + \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $members $areas]
}
