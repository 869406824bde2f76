# ============================================================================
# floorplan.tcl : verify store pins and macros
# ============================================================================

source flow/lib/pins.tcl
source flow/lib/grid.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# The store has M5 strap pairs at half the core's pitch (pdn.tcl), so its M5
# pins keep off a band at every half pitch.
lassign [strap_band M5] m5_offset m5_pitch m5_width
set m5_band [list $m5_offset [expr {$m5_pitch / 2}] $m5_width]

# ============================================================================
# Lane pins
# ============================================================================
# Lane b faces bank b: lanes 0 and 2 on the west edge, 1 and 3 on the east,
# the upper lanes counted from the north edge and the lower ones from the
# south, as their banks are mirrored.
foreach {lane edge end} {
  0 west north
  1 east north
  2 west south
  3 east south
} {
  place_verify_pins [verify_bus_ports vreq${lane}_ vrsp${lane}_] $edge $end
}

# ============================================================================
# Clock, reset and scan pins
# ============================================================================
# These come from the north channel. Scan pins are spread over the width so
# that each chain's ends sit above its own strip of the store.
set middle [expr {$die_width / 2}]
set control [ports_matching {core_clk rst_n scan_en test_mode}]
place_edge_pins $control north M5 [expr {$middle - 1.0}] 0.480 $m5_band $core_lx

set chains [llength [get_ports scan_in*]]
set strip  [expr {($core_ux - $core_lx) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$core_lx + ($chain + 0.5) * $strip}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north M5 \
    [expr {$centre + 2.0}] 0.480 $m5_band $core_lx
}

# ============================================================================
# Macros
# ============================================================================
# Each lane has two columns of two macros in its quadrant, facing each other
# across the lane's logic. Pins are on the macro's west edge, so the outer
# west column and the inner east column are mirrored (MY). The two inner
# columns stand back to back on the centre line, where no pin faces. Upper
# lanes are flush with the north core edge, lower lanes with the south, so
# that no short rows form between macros.
set macro_width  8.36
set macro_height 33.6
set site_width   0.054
set row_height   0.27
set macro_pitch  [expr {ceil($macro_height / $row_height) * $row_height}]

set centre [expr {$core_lx + round(($core_ux - $core_lx) / 2 / $site_width) * $site_width}]
set columns [list \
  west  [list $core_lx MY] \
  inner_west [list [expr {$centre - $macro_width}] R0] \
  inner_east [list $centre MY] \
  east  [list [expr {$core_ux - $macro_width}] R0]]

# Lane to {column column stack} and way to {column slot}: ways 0 and 1 in
# the outer column, 2 and 3 in the inner one, the first of each pair nearer
# the core edge.
array set lane_place {
  0 {west inner_west upper}
  1 {east inner_east upper}
  2 {west inner_west lower}
  3 {east inner_east lower}
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane\D{0,3}(\d+)} $name -> lane] || ![regexp {way\D{0,3}(\d+)} $name -> way]} {
    utl::error FLW 902 "No lane and way in macro name $name"
  }
  lassign $lane_place($lane) outer inner stack
  set column [expr {$way < 2 ? $outer : $inner}]
  set slot   [expr {$way % 2}]
  lassign [dict get $columns $column] x orient

  if {$stack eq "upper"} {
    set top [expr {$core_ly + floor(($core_uy - $macro_height - $core_ly) / $row_height + 1e-6) * $row_height}]
    set y   [expr {$top - $slot * $macro_pitch}]
  } else {
    set y [expr {$core_ly + $slot * $macro_pitch}]
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr placed
}
if {$placed != 16} {
  utl::error FLW 903 "Placed $placed register file macros, expected 16"
}
