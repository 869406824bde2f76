# ============================================================================
# bus_layers.tcl : routing layers of each inter-partition bus, by bank
# ============================================================================

# Run from the project root on the top's routed database:
#   DATABASE=.../6_final.odb GUIDES=.../route.guide
#     openroad -no_splash -exit scripts/bus_layers.tcl
#
# For every bus of every bank instance (the pin groups of the bus plan), the
# nets on the bank's pins are followed through the top's buffers to the
# registers at the far end, and the global route's guides of those nets
# are summed by layer. The guides are the layers that global routing gave
# each net, which detailed routing follows; the figures are um of guide
# length, the share of each layer in percent. A bank, bus or layer that is
# missing is an error, never a zero.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set buses {
  row        {row_valid row_key* row_id* row_set* row_fingerprint*}
  row_ready  {row_ready}
  result     {res_valid res_key* res_id* res_kind* res_set* res_way* res_fingerprint*}
  res_ready  {res_ready}
  vreq       {vreq_*}
  vrsp       {vrsp_*}
  reset      {rst_n}
  control    {ctl_clear}
  events     {ctl_idle evt_*}
}

# guides: net name -> list of {layer length_um}
set guides [dict create]
set channel [open $::env(GUIDES) r]
set net ""
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} {
    continue
  }
  if {$line eq ")"} {
    set net ""
    continue
  }
  set fields [split $line]
  if {[llength $fields] == 1} {
    set net $line
    continue
  }
  if {[llength $fields] != 5} {
    error "bus_layers: unread guide line: $line"
  }
  lassign $fields x0 y0 x1 y1 layer
  set length [expr {max(abs($x1 - $x0), abs($y1 - $y0)) / double($dbu)}]
  dict lappend guides $net [list $layer $length]
}
close $channel
if {[dict size $guides] == 0} {
  error "bus_layers: no guides in $::env(GUIDES)"
}

# The nets of a bus: from each bank pin through buffers and inverters, up
# to the first cell that is neither.
proc bus_nets {start_nets} {
  set seen [dict create]
  set pending $start_nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getName]]} {
          lappend pending $other_net
        }
      }
    }
  }
  return [dict keys $seen]
}

puts "bus        instance   guide um   layers (share of the guide length)"
set missing 0
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fingerprint_bank" ? [$inst getName] : [continue]}}]] {
  set bank [$block findInst $inst]
  dict for {bus patterns} $buses {
    set start {}
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $pin] && [$iterm getNet] ne "NULL"} {
          lappend start [$iterm getNet]
          break
        }
      }
    }
    if {[llength $start] == 0} {
      puts "bus_layers: FAIL, no nets of $bus at $inst"
      incr missing
      continue
    }
    set by_layer [dict create]
    set total 0.0
    foreach name [bus_nets $start] {
      if {![dict exists $guides $name]} {
        continue
      }
      foreach guide [dict get $guides $name] {
        lassign $guide layer length
        if {![dict exists $by_layer $layer]} {
          dict set by_layer $layer 0.0
        }
        dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
        set total [expr {$total + $length}]
      }
    }
    if {$total == 0.0} {
      puts "bus_layers: FAIL, no guides for $bus at $inst"
      incr missing
      continue
    }
    set text {}
    foreach layer [lsort [dict keys $by_layer]] {
      set share [expr {100.0 * [dict get $by_layer $layer] / $total}]
      if {$share >= 1.0} {
        lappend text [format "%s %.0f%%" $layer $share]
      }
    }
    puts [format "%-10s %-9s %9.0f   %s" $bus $inst $total [join $text ", "]]
  }
}
if {$missing > 0} {
  puts "bus_layers: FAIL, $missing buses without nets or guides"
  exit 1
}
puts "bus_layers: PASS"
