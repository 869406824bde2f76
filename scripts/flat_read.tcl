# ============================================================================
# flat_read.tcl : all levels linked flat in one sta session
# ============================================================================

# Sourced by flat_timing.tcl and clock_levels.tcl. TOP_NETLIST, BANK_NETLIST
# and STORE_NETLIST name each level's netlist (scripts/level_netlist.sh),
# MODE the top's constraint file and CORNER, when set, the one corner to
# load. Sets ::routed when every level is final and every parasitic file
# was read.

set platform     $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(MODE)
set bank_copies  {u_bank0 u_bank1 u_bank2 u_bank3}
set corners      {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [dict filter $corners key $::env(CORNER)]
  if {[dict size $corners] == 0} {
    error "flat: no corner $::env(CORNER)"
  }
}
set lib_groups   {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

set netlists [dict create \
  distinct_filter  $::env(TOP_NETLIST) \
  fingerprint_bank $::env(BANK_NETLIST) \
  verify_store     $::env(STORE_NETLIST)]
set instances [dict create \
  distinct_filter  {{}} \
  fingerprint_bank $bank_copies \
  verify_store     {u_verify}]

# ============================================================================
# Libraries
# ============================================================================
# The register file has one typical view, read at both corners.
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavour {LVT RVT SLVT} {
    foreach {group version} $lib_groups {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${version}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ============================================================================
# Netlists
# ============================================================================
set ::routed 1
dict for {level netlist} $netlists {
  if {![file exists $netlist]} {
    error "flat: no netlist $netlist for $level"
  }
  if {![string match */layout/final.v $netlist] && ![string match */6_final.v $netlist]} {
    set ::routed 0
  }
  read_verilog $netlist
}
link_design distinct_filter

# ============================================================================
# Parasitics
# ============================================================================
# signoff's extraction of each level, named by the corner's Liberty (SS or
# WC, FF or BC), else the flow's final one. A level's file is read once for
# each of its instances.
# Drivers of loaded nets left without parasitics that the check allows.
if {![info exists ::flat_unannotated_limit]} { set ::flat_unannotated_limit 10 }

proc parasitics_of {level corner} {
  set names [dict get {slow {slow SS WC} fast {fast FF BC}} $corner]
  set candidates [lmap name $names {string cat build/signoff/$level/parasitics/ $name .spef}]
  lappend candidates build/$level/results/asap7/$level/base/6_final.spef
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  return ""
}

if {$::routed} {
  # This sta keeps one set of parasitics for each corner, and read_spef
  # -corner replaced it with every file read: only the last level read kept
  # its parasitics. Each level's file is therefore read once for all
  # corners, which needs the corners' files to be the same (ASAP7 has one
  # set of extraction rules, and sign-off writes it for each corner).
  dict for {level copies} $instances {
    set spefs {}
    foreach corner [dict keys $corners] {
      set spef [parasitics_of $level $corner]
      if {$spef eq ""} {
        error "flat: $level is routed but has no parasitics for $corner"
      }
      lappend spefs $spef
    }
    foreach other [lrange $spefs 1 end] {
      if {[catch {exec cmp -s [lindex $spefs 0] $other}]} {
        error "flat: $level's parasitics differ between corners ([lindex $spefs 0], $other), which this session cannot read apart"
      }
    }
    foreach copy $copies {
      if {$copy eq ""} {
        read_spef [lindex $spefs 0]
      } else {
        read_spef -path $copy [lindex $spefs 0]
      }
    }
  }
  # A driver that no SPEF annotates times as a bare pin load, which reads
  # clock trees and buses far too fast, so the check stops unless nearly
  # every driver is annotated. On the second top layout's sign-off SPEFs
  # this session found 169,510 drivers without parasitics, and the figures
  # it printed were not the layout's.
  # Drivers that drive no load have no wire to annotate: the clock tree's
  # load cells (clkload*) and unread inputs. They are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat: no parasitic annotation report"
  }
  set loaded 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "flat: unparsed line of the annotation report: $name"
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] > 0} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  if {$loaded + $unloaded != $unannotated} {
    error "flat: the annotation report lists [expr {$loaded + $unloaded}] drivers, not $unannotated"
  }
  if {$loaded > $::flat_unannotated_limit} {
    error "flat: $loaded drivers of loaded nets have no parasitics (at most $::flat_unannotated_limit)"
  }
  puts "flat: $loaded drivers of loaded nets and $unloaded drivers without loads have no parasitics"
  set ::clock_tree_built 1
  set ::flat_label "final netlists with extracted parasitics, propagated clocks"
} else {
  set ::flat_label "ESTIMATE: placed netlists without parasitics, ideal clocks"
}

# ============================================================================
# Constraints
# ============================================================================
read_sdc constraints/distinct_filter/$mode.sdc
if {$::routed} {
  set_propagated_clock [all_clocks]
}

puts "flat: mode $mode, $::flat_label"
dict for {level netlist} $netlists {
  puts "flat: $level $netlist"
}
