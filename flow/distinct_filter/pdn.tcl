# ============================================================================
# pdn.tcl : distinct filter power grid, M1 to M9
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# strap offsets count from the core origin
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# M7 windows between the ring bus bundles
# ============================================================================
# The straps sit at one and two thirds of each window, on tracks, so that the
# ring bus bundles keep every reserved track.
set m7 [$tech findLayer M7]
set bundles {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7} {
    lappend bundles [list [$box xMin] [$box xMax]]
  }
}
set bundles [lsort -integer -index 0 $bundles]
if {[llength $bundles] < 2} {
  error "pdn: no ring bus bundles on M7, so the strap windows are unknown"
}

set window_low  [lindex $bundles 0 1]
set window_high [lindex $bundles 1 0]
set period      [ord::dbu_to_microns [expr {[lindex $bundles 1 0] - [lindex $bundles 0 0]}]]
set window      [ord::dbu_to_microns [expr {$window_high - $window_low}]]

set tracks  [[$block findTrackGrid $m7] getGridX]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set m7_origin [ord::dbu_to_microns [lindex $tracks 0]]

proc on_track {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

set m7_width   $::top_setup(m7_strap_width)
set m7_power   [on_track [expr {[ord::dbu_to_microns $window_low] + $window / 3.0}] $m7_origin $m7_pitch]
set m7_ground  [on_track [expr {[ord::dbu_to_microns $window_low] + 2.0 * $window / 3.0}] $m7_origin $m7_pitch]
set m7_spacing [expr {$m7_ground - $m7_power - $m7_width}]
set m7_offset  [expr {fmod($m7_power - $core_x, $period)}]

# ============================================================================
# M9 under the bump pads
# ============================================================================
# Power straps sit 1.25 um beside each power pad centre and ground straps
# 1.25 um beside each ground pad centre, so that three straps of its own rail
# run under every pad of either rail.
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set first_pad  [lindex [top_pad_array $die_width $die_height] 0]

set m9_pitch   $::top_setup(m9_strap_pitch)
set m9_width   $::top_setup(m9_strap_width)
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
set m9_offset  [expr {fmod([lindex $first_pad 1] + 1.25 - $core_x, $m9_pitch)}]

set m8_pitch   $::top_setup(m8_strap_pitch)
set m8_width   $::top_setup(m8_strap_width)
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]

puts [format "pdn: M7 straps every %.3f um at %.3f (power) and %.3f (ground) in a %.3f um window" \
  $period $m7_power $m7_ground $window]

# ============================================================================
# Top grid
# ============================================================================
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $period \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_width / 2.0 + 0.5}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER

# V6 and V8 arrays take a wider cut pitch than the generated default, which
# breaks the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions
# ============================================================================
# Each partition brings its grid up to M6 pins, and the top M7 straps land on
# them. The halo keeps top straps clear of the partition edge. It is half
# the rows' halo, so that the straps reach past the rail of the first row
# beside a partition: with equal halos that rail took no via and was fed
# along its own length (41% of drop in the first whole sign-off run).
set store $::top_setup(store)
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [$inst getName] ne $store} {
    lappend partitions [$inst getName]
  }
}

define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The verify store's grid takes three pairs of M7 straps in each window
# (setup.tcl) in place of the top grid's one, whose straps end at its halo.
# A macro grid counts a strap's offset from the instance's west edge to
# the strap's centre. The edges in setup.tcl put the first and last pairs'
# inner straps where the top grid's own lie.
set store_west [ord::dbu_to_microns [[[$block findInst $store] getBBox] xMin]]
define_pdn_grid -name store -voltage_domains CORE -macro -instances [list $store] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch {0.078 0.078}
foreach pair $::top_setup(store_m7_pairs) {
  lassign $pair first edge spacing
  set centre [expr {[ord::dbu_to_microns $window_low] + $edge + $m7_width / 2.0}]
  set offset [expr {fmod(fmod($centre - $store_west, $period) + $period, $period)}]
  add_pdn_stripe -grid store -layer M7 -width $m7_width -spacing $spacing -pitch $period \
    -offset $offset -starts_with $first
}
add_pdn_connect -grid store -layers {M7 M8}
