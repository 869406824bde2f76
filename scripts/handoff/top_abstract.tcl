# ============================================================================
# top_abstract.tcl : LEF abstract of the top level
# ============================================================================

# Run from the project root:
#   DATABASE=6_final.odb OUTPUT=x.lef openroad -no_splash -exit scripts/handoff/top_abstract.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die   [$block getDieArea]
set ring  [[ord::get_db_tech] findLayer M7]

# The M7 bundles kept for the chip's ring bus are routing blockages over
# the full height of the die. They belong to the chip, so they are taken
# out of this session's copy before the abstract is written, and the LEF
# shows them free. The database file is not written.
set bundles 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $ring && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr bundles
  }
}
if {$bundles == 0} {
  error "top_abstract: no M7 ring bus blockage in $::env(DATABASE)"
}

write_abstract_lef $::env(OUTPUT)
puts "top_abstract: wrote $::env(OUTPUT), $bundles M7 ring bus bundles left free"
