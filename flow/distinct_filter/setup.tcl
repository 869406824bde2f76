# ============================================================================
# setup.tcl : distinct filter top level, floorplan and grid settings
# ============================================================================

# ============================================================================
# Outline and channels (um)
# ============================================================================
set ::top_setup(channel_width)    12.0
set ::top_setup(store_gap)         4.0
set ::top_setup(aspect_ratio)      2.0
set ::top_setup(core_margin)       1.08

# Share of a block's rows that its synthesized cells fill, which leaves room
# for the scan flops and for repair. It sets the east block width and the
# AHB block's height. At 45% the AHB block filled 85 to 95% of its rows
# once the tree's hold repair had put 4,230 buffers between the counters and
# their snapshot copies (attempt 3i, against 65 to 85% in the rest of the
# west block), its routed clock leaves spread by over 100 ps, and every
# routing, DRC and LVS miss of that layout lay in it. At 30% an earlier
# attempt spread the counter and snapshot branches apart and broke 3,550
# hold checks at the fast corner, before hold repair was called again.
set ::top_setup(block_utilization) 0.45
set ::top_setup(ahb_utilization)   0.38

# Partition origins and mirror edges step by the M4 and M5 track pitch, so
# that every copy's pins land on the top's tracks.
set ::top_setup(macro_grid)        0.048

# ============================================================================
# Block placement
# ============================================================================
# Each bank faces its verify ports to the store and its row and result ports
# to the die edge, so the four copies are mirror images of one layout.
set ::top_setup(banks) {
  u_bank0 west north R0
  u_bank1 east north MY
  u_bank2 west south MX
  u_bank3 east south R180
}
set ::top_setup(store) u_verify

# ============================================================================
# Ring bus reservation on M7
# ============================================================================
# The chip keeps one third of the M7 tracks over the whole outline. The
# reservation is a bundle of 64 tracks in every 192, so that each window
# between bundles takes a pair of supply straps.
set ::top_setup(ring_layer)          M7
set ::top_setup(ring_period_tracks)  192
set ::top_setup(ring_bundle_tracks)  64

# ============================================================================
# Supply straps (um)
# ============================================================================
# The verify store draws 125 mW of the top's 202 mW (second layout's power
# run) on a sixth of the outline. With 1.6 um straps on M8 and M9 and one
# pair of M7 straps a window, the drop at the store read 2.67% (VDD) and
# 3.27% (VSS) against the top's 2.25%. The same power on the floorplan's
# grid (the sign-off's drop script on that database) read 2.67% and 3.27%
# again; with 1.9 um straps on M8 and M9 and three M7 pairs a window over
# the store (store_m7_pairs), 2.22% and 1.67% with the M7 pairs alone, and
# 2.18% and 1.93% with the wider straps and two pairs.
set ::top_setup(m7_strap_width)  0.544
set ::top_setup(m8_strap_width)  1.9
set ::top_setup(m8_strap_pitch)  5.0
set ::top_setup(m9_strap_width)  1.9
set ::top_setup(m9_strap_pitch)  5.0

# M7 straps over the verify store, in each window: the first rail, the left
# edge of its strap from the window's west edge, and the spacing to the
# other rail's strap (um). The first and last pairs take in the top grid's
# own straps, which end at the store's halo.
set ::top_setup(store_m7_pairs) {
  {GROUND 0.960 0.960}
  {POWER  3.500 0.256}
  {GROUND 5.216 0.960}
}

# ============================================================================
# Bump pads (um)
# ============================================================================
# Each rail has its pads on a 50 um square pitch, and the two rails are offset
# by half a pitch in both directions.
set ::top_setup(pad_size)        16.0
set ::top_setup(pad_pitch)       50.0
set ::top_setup(source_step)      2.0

# Pad centres of both rails, as a list of {net x y}, centred on the outline.
proc top_pad_array {die_width die_height} {
  set size  $::top_setup(pad_size)
  set pitch $::top_setup(pad_pitch)
  set half  [expr {$pitch / 2.0}]

  set columns [expr {int(floor(($die_width - $size - $half) / $pitch)) + 1}]
  set rows    [expr {int(floor(($die_height - $size - $half) / $pitch)) + 1}]
  set x0 [expr {($die_width - $half - $pitch * ($columns - 1)) / 2.0}]
  set y0 [expr {($die_height - $half - $pitch * ($rows - 1)) / 2.0}]

  set pads {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $pitch * $column}]
      set y [expr {$y0 + $pitch * $row}]
      lappend pads [list VDD $x $y]
      lappend pads [list VSS [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return $pads
}
