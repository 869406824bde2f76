# ============================================================================
# cut_resistance.tcl : via resistance for extraction
# ============================================================================

# The technology LEF gives the cut layers no resistance, so extract_parasitics
# left every via at zero. The platform's wire estimates (setRC.tcl) give V1
# to V3 17.2 ohm a cut, V4 and V5 11.8, V6 and V7 8.2 and V8 6.3; V9 takes
# V8's figure. Without them a verify store path read 130 ps better at the
# slow corner than with sign-off's extraction, and the partitions' timing
# views came out as optimistic. Sourced after the database is read and
# before each extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "cut_resistance: no layer $layer in the technology"
  }
  $cut setResistance $ohms
}
