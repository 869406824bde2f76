# ============================================================================
# net_names.tcl : port names kept for port nets
# ============================================================================

# After scan stitching and port buffering, repair can leave an inner net
# named like a port bit that is no longer on it (a bank's scan_out[0] fed
# the row input register's fanout). The layout is right, but the Verilog
# netlist then joins that net to the port and gives it two drivers. Such a
# net is renamed before the final netlist is written.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new_name "${name}_inner"
    regsub -all {[\[\]]} $new_name _ new_name
    $net rename $new_name
    puts "net_names: inner net $name renamed $new_name"
  }
}
