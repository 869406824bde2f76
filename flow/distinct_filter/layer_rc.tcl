# ============================================================================
# layer_rc.tcl : resistance of the M8 and M9 supply layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The vias' resistance, for the final extraction.
source flow/lib/cut_resistance.tcl
