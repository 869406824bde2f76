# ============================================================================
# clock.tcl : verify store clock tree preparation
# ============================================================================

source flow/lib/clock.tcl

place_gates_at_loads
detach_macro_clocks

# ============================================================================
# Lane enable buffers
# ============================================================================
# Each lane's input gate takes its enable straight from the request port
# vreq<L>_valid. The placer had put lane 3's port buffer 32 um from its
# port, so the port's driver alone charged that wire, and sign-off read
# -12.8 ps at the gate with the request bus's earlier budget of 235 ps
# (run store7; lanes 0 to 2, whose buffers stood beside their ports' rows,
# met with 6 to 11 ps). Each enable port's buffer goes to the end of the
# row nearest its pin, and drives the wire to the gate itself.
proc place_enable_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  for {set lane 0} {$lane < 4} {incr lane} {
    set bterm [$block findBTerm vreq${lane}_valid]
    if {$bterm eq "NULL"} {
      utl::error FLW 940 "No port vreq${lane}_valid"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 941 "vreq${lane}_valid drives [llength $loads] pins, not one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]

    # the end of a row, nearest the pin
    set best_x 0
    set best_y 0
    set best_cost -1
    foreach row [$block getRows] {
      set box [$row getBBox]
      foreach x [list [$box xMin] [expr {[$box xMax] - $width}]] {
        set cost [expr {abs($x - $px) + abs([$box yMin] - $py)}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best_x $x
          set best_y [$box yMin]
        }
      }
    }
    $buffer setLocation $best_x $best_y
    incr moved
    utl::info FLW 942 [format "%s beside vreq%d_valid at (%.2f, %.2f) um" [$buffer getName] $lane \
      [ord::dbu_to_microns $best_x] [ord::dbu_to_microns $best_y]]
  }
  detailed_placement
  utl::info FLW 943 "Placed $moved enable port buffers at their rows' ends"
}

place_enable_buffers
