# ============================================================================
# floorplan.tcl : distinct filter outline and block positions
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ============================================================================
# Partition sizes
# ============================================================================
set bank_master  [[$block findInst u_bank0] getMaster]
set store_master [[$block findInst $::top_setup(store)] getMaster]

set bank_width   [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height  [ord::dbu_to_microns [$bank_master getHeight]]
set store_width  [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]

# ============================================================================
# Outline
# ============================================================================
# The verify store stands at the full height of the bank stack. Each bank's
# verify pins count from its outer edge, so the upper banks share the store's
# north edge and the lower banks its south edge. The channels are the largest
# whole number of track steps within their limit.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set grid $::top_setup(macro_grid)
set gap  $::top_setup(store_gap)

set stack_height [expr {max($store_height, 2.0 * $bank_height)}]
if {$store_height < $stack_height} {
  puts [format "floorplan: warning, the verify store is %.3f um lower than the bank stack, so the lower lanes' pins miss their banks" \
    [expr {$stack_height - $store_height}]]
}
set channel      [snap_down $::top_setup(channel_width) $grid]
set die_height   [expr {$stack_height + 2.0 * $channel}]
set die_width    [expr {$::top_setup(aspect_ratio) * $die_height}]

# The east block is as wide as its synthesized cells need at the block
# utilization, and the west block takes the width that is left. The flow
# swaps in scan flops before the second pass, so the widths are taken from
# the synthesized netlist in the first pass and kept for the second.
source [file join [file dirname [info script]] blocks.tcl]
lassign [top_block_members] members areas

set margin      $::top_setup(core_margin)
set halo        [lindex $::env(MACRO_PLACE_HALO) 0]
set utilization $::top_setup(block_utilization)
set core_height [expr {$die_height - 2.0 * $margin}]
set block_sizes [file join $::env(RESULTS_DIR) block_sizes.tcl]

if {[llength [$block getRows]] == 0} {
  set east_cells [expr {[dict get $areas east] / ($utilization * $core_height)}]
  set east_width [snap_up [expr {$margin + $halo + $east_cells}] $grid]
  set west_width [expr {$die_width - 2.0 * $bank_width - $store_width - 2.0 * $gap - $east_width}]
  set west_cells [expr {$west_width - $margin - $halo}]
  set west_load  [expr {([dict get $areas west] + [dict get $areas ahb]) / ($west_cells * $core_height)}]
  if {$west_load > $utilization} {
    error [format "floorplan: the west block would be %.0f%% full, over %.0f%%" \
      [expr {100.0 * $west_load}] [expr {100.0 * $utilization}]]
  }

  # The AHB block takes the north end of the west block, as tall as its
  # cells need at the AHB utilization.
  set ahb_height [snap_up [expr {[dict get $areas ahb] / ($::top_setup(ahb_utilization) * $west_cells)}] $grid]

  set channel_file [open $block_sizes w]
  puts $channel_file [list set east_width $east_width]
  puts $channel_file [list set ahb_height $ahb_height]
  puts $channel_file [list set west_load $west_load]
  close $channel_file
} else {
  source $block_sizes
}
set west_width [expr {$die_width - 2.0 * $bank_width - $store_width - 2.0 * $gap - $east_width}]

# ============================================================================
# Block positions (lower left, um)
# ============================================================================
# Mirrored copies (MY, R180) keep their mirror edge, the east one, on the grid.
set west_column  [snap_up $west_width $grid]
set store_x      [snap_up [expr {$west_column + $bank_width + $gap}] $grid]
set east_edge    [snap_up [expr {$store_x + $store_width + $gap + $bank_width}] $grid]
set east_column  [expr {$east_edge - $bank_width}]
set lower_row    $channel
set upper_row    [expr {$channel + $stack_height - $bank_height}]

set column_x [dict create west $west_column east $east_column]
set row_y    [dict create south $lower_row north $upper_row]

set positions [dict create]
foreach {name column side orientation} $::top_setup(banks) {
  dict set positions $name [list [dict get $column_x $column] [dict get $row_y $side] $orientation]
}
dict set positions $::top_setup(store) [list $store_x [expr {$upper_row + $bank_height - $store_height}] R0]

# ============================================================================
# Report
# ============================================================================
puts [format "floorplan: outline %.3f x %.3f um" $die_width $die_height]
puts [format "floorplan: bank %.3f x %.3f, store %.3f x %.3f um" \
  $bank_width $bank_height $store_width $store_height]
puts [format "floorplan: channels %.3f um, west block %.3f um, east block %.3f um" \
  $channel $west_column [expr {$die_width - $east_edge}]]
puts [format "floorplan: cells %.1f um2 west, %.1f um2 AHB, %.1f um2 east, west block %.0f%% full" \
  [dict get $areas west] [dict get $areas ahb] [dict get $areas east] [expr {100.0 * $west_load}]]
puts [format "floorplan: gaps %.3f um (west banks to store) and %.3f um (store to east banks)" \
  [expr {$store_x - $west_column - $bank_width}] [expr {$east_column - $store_x - $store_width}]]
dict for {name position} $positions {
  puts [format "floorplan: %-9s %9.3f %9.3f %s" $name {*}$position]
}

# ============================================================================
# Outline before the rows exist, blocks after
# ============================================================================
# The flow sources this file twice: ahead of initialize_floorplan to set the
# die, and again as its macro placement script. The core keeps a margin, so
# that the outer rails lie inside the die and take their vias.
if {[llength [$block getRows]] == 0} {
  set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  return
}

dict for {name position} $positions {
  lassign $position x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

source [file join [file dirname [info script]] ring_bus.tcl]
