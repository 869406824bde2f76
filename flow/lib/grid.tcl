# ============================================================================
# grid.tcl : supply grid of a partition
# ============================================================================

# Straps (um): the offsets count from the core origin.
array set ::grid {
  M5,width  0.120   M5,spacing 0.072   M5,pitch 5.4   M5,offset 0.300
  M6,width  0.288   M6,spacing 0.096   M6,pitch 5.4   M6,offset 0.513
}

# Width of one VDD and VSS strap pair, for pins that must keep off it.
proc strap_band {layer} {
  set width [expr {2 * $::grid($layer,width) + $::grid($layer,spacing)}]
  return [list $::grid($layer,offset) $::grid($layer,pitch) $width]
}

# Rails on M1 and M2, straps on M5 and M6, and pins on M6 for the top to
# join from M7. The register files take their M4 rails from the M5 straps
# that cross them. The flow runs pdngen after this.
proc build_partition_grid {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS

  # standard cell grid
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach layer {M5 M6} {
    add_pdn_stripe -grid core -layer $layer -width $::grid($layer,width) \
      -spacing $::grid($layer,spacing) -pitch $::grid($layer,pitch) \
      -offset $::grid($layer,offset)
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # register file macros: their own M5 straps at half the core's pitch, so
  # that each 8.4 um wide macro meets four pairs. With the core's straps
  # alone (one or two pairs a macro), the rows beside the store's macros
  # dropped 0.97% at sign-off, against 0.07% on average.
  define_pdn_grid -name regfile -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid regfile -layer M5 -width $::grid(M5,width) \
    -spacing $::grid(M5,spacing) -pitch [expr {$::grid(M5,pitch) / 2}] -offset 0.6
  add_pdn_connect -grid regfile -layers {M4 M5}
  add_pdn_connect -grid regfile -layers {M5 M6}
}
