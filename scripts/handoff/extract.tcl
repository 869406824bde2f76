# ============================================================================
# extract.tcl : extracted parasitics of one level
# ============================================================================

# Run from the project root:
#   DATABASE=6_final.odb OUTPUT=x.spef PLATFORM_DIR=...
#     openroad -no_splash -exit scripts/handoff/extract.tcl
# The kit has one set of extraction rules, so one file serves every corner.

read_db $::env(DATABASE)
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
puts "extract: wrote $::env(OUTPUT)"
