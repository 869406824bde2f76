# ============================================================================
# route.mk : detailed routing settings of the partitions
# ============================================================================

# The bank's first detailed routing came down to 14 markers by its fifth
# pass (signal wires on M3 beside the supply via stacks from M2 to M5, and
# a few end-of-line cases on M1 and M2), and its next pass ran 18 minutes
# to 70% with 14 GB. Routing stops after twelve passes, so that the
# database is written and its markers are reported; the ECO stage routes
# the nets that still carry markers again.
export DETAILED_ROUTE_END_ITERATION = 12

# Extraction in the final report counts the vias' resistance, and inner
# nets named like a port are renamed before the netlist is written.
export PRE_FINAL_REPORT_TCL = flow/lib/final_report.tcl
