# ============================================================================
# final_report.tcl : partition settings ahead of the final report
# ============================================================================

source flow/lib/net_names.tcl
source flow/lib/cut_resistance.tcl
