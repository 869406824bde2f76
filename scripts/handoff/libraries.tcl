# ============================================================================
# libraries.tcl : Liberty of one corner for a hand-off session
# ============================================================================

# Sourced with platform, level and corner set. The top also reads the
# partitions' views of that corner, named by BANK_LIB and STORE_LIB.

array set corner_tag {slow SS typ TT fast FF}
if {![info exists corner_tag($corner)]} {
  error "handoff: no corner $corner (slow, typ or fast)"
}

# One release of each group, as in the flat checks: the kit holds two of a
# few groups at some corners.
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

define_corners $corner
foreach flavour {LVT RVT SLVT} {
  foreach {group version} $lib_groups {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_$corner_tag($corner)_nldm_${version}.lib*]
  }
}

# The register file has a typical view only, read at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {$level eq "distinct_filter"} {
  foreach view [list $::env(BANK_LIB) $::env(STORE_LIB)] {
    if {![file exists $view] || [file size $view] == 0} {
      error "handoff: no partition view $view"
    }
    read_liberty $view
  }
}
