# ============================================================================
# pins.tcl : distinct filter port sides
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# ============================================================================
# Column-reader input, west edge
# ============================================================================
# The pins keep 20 um clear of each corner. Spread to the corners, their
# input hold chains met the AHB block and the bank stack's feeds there:
# attempt 3n's global route overflowed and its detailed route kept 1,705
# markers in the two west corners.
#
# Within that range the pin placer follows the placed cells, and on attempt
# 3p it put 208 of the 419 s_axis pins between y 20 and 40 um (10 a um),
# 133 between 150 and 170 and none between 50 and 120. The port registers,
# their input hold chains and the repair's hold buffers followed: the
# square from (0, 10) to (20, 30) um held 2,554 cells at 77% (513 input
# hold cells, 1,015 hold buffers), and 2,916 of the 2,928 markers after
# the detailed route's iteration 5 lay in it. The pins are therefore held
# to even bands: each lane's 104 pins (lane i of tdata, tkeep and tuser,
# interface, section 2) take a quarter of the range, lane 0 to the south,
# and within it each byte (its 8 tdata bits, its tkeep bit and 4 tuser
# bits) an eighth, about 2.8 pins a um everywhere. tvalid, tlast and
# tready stand at the middle of the range.
set s_axis_edge_start 20.0
set s_axis_edge_end [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 20.0}]
set s_axis_band [expr {($s_axis_edge_end - $s_axis_edge_start) / 32.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  for {set byte 0} {$byte < 8} {incr byte} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "s_axis_tdata\[[expr {64 * $lane + 8 * $byte + $bit}]\]"
    }
    lappend names "s_axis_tkeep\[[expr {8 * $lane + $byte}]\]"
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend names "s_axis_tuser\[[expr {32 * $lane + 4 * $byte + $bit}]\]"
    }
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
      }
    }
    set band [expr {8 * $lane + $byte}]
    set low  [expr {$s_axis_edge_start + $band * $s_axis_band}]
    set high [expr {$low + $s_axis_band}]
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $names
  }
}
set s_axis_middle [expr {($s_axis_edge_start + $s_axis_edge_end) / 2.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$s_axis_middle - 2.0}] [expr {$s_axis_middle + 2.0}]] \
  -pin_names [ports_matching $block {^s_axis_t(valid|last|ready)$}]

# ============================================================================
# Distinct output and spill stream, east edge
# ============================================================================
set_io_pin_constraint -region right:* -pin_names [ports_matching $block {^(m_axis_|spill_)}]

# ============================================================================
# AHB-Lite, north edge above the west block
# ============================================================================
# The pins are placed before the partitions, so the west block's width is
# worked out as floorplan.tcl does.
source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(RESULTS_DIR) block_sizes.tcl]
set bank_width  [ord::dbu_to_microns [[[$block findInst u_bank0] getMaster] getWidth]]
set store_width [ord::dbu_to_microns [[[$block findInst $::top_setup(store)] getMaster] getWidth]]
set west_edge   [expr {$die_width - 2.0 * $bank_width - $store_width - 2.0 * $::top_setup(store_gap) - $east_width}]
set_io_pin_constraint -region top:0-$west_edge -pin_names [ports_matching $block {^(ahb_|hclk$|hresetn$)}]

# ============================================================================
# Clock, reset and test, south edge
# ============================================================================
# core_clk enters at the middle of the south edge, under the verify store, so
# that the tree reaches both bank columns and both end blocks alike.
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] -pin_names {core_clk}
#
# The partitions' scan pins lie on their north edges as placed: the upper
# banks' (u_bank0 R0, u_bank1 MY) and the verify store's at the die's north
# edge, the lower banks' (MX, R180) at its south edge. A chain through an
# upper bank or the store takes its scan ports on the north edge east of
# the AHB pins, the others on the south edge. With every scan port on the
# south edge, the third layout's scan outputs of u_bank1 ran from its north
# edge round the bank stack to the south edge (-359.5 ps after global
# routing on the functional bound of the static scan outputs).
proc scan_port_partition {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  # the port's net, and one buffer beyond it
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach n $nets {
    foreach iterm [$n getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}
set north_scan {}
set south_scan {}
foreach name [ports_matching $block {^scan_(in|out)\[}] {
  set partition [scan_port_partition $block [$block findBTerm $name]]
  if {$partition in [list u_bank0 u_bank1 $::top_setup(store)]} {
    lappend north_scan $name
  } else {
    lappend south_scan $name
  }
}
puts "pins: [llength $north_scan] scan ports on the north edge, [llength $south_scan] on the south edge"
set channel [open rtl/ddf_pkg.sv r]
set package [read $channel]
close $channel
regexp {localparam\s+int\s+BANK_SCAN_CHAINS\s*=\s*(\d+)\s*;} $package -> bank_chains
regexp {localparam\s+int\s+VERIFY_SCAN_CHAINS\s*=\s*(\d+)\s*;} $package -> store_chains
set north_count [expr {2 * (2 * $bank_chains + $store_chains)}]
if {[llength $north_scan] != $north_count} {
  error "pins: [llength $north_scan] scan ports through the upper banks and the store, where their chains need $north_count"
}
set_io_pin_constraint -region top:$west_edge-$die_width -pin_names $north_scan
set_io_pin_constraint -region bottom:* \
  -pin_names [concat [ports_matching $block {^(core_rst_n$|scan_en$|test_mode$)}] $south_scan]
