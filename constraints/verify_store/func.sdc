# ============================================================================
# func.sdc : verify store, functional mode
# ============================================================================

set period_ps 938

# ============================================================================
# Mode
# ============================================================================
# Scan shift is timed in shift.sdc, so functional timing holds the test
# controls at their functional values.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common/partition.tcl

# Every bus between levels is registered on both sides. The store keeps 235 ps
# (25%) of the period for itself and leaves 703 ps to the top.
set outside_ps 703

# The request bus crosses only the 4 um gap to its bank, so the store keeps
# 335 ps of it and leaves 603 ps to the bank and the gap. With 235 ps the
# lane inputs, which carry the hold delay of a zero minimum budget, missed
# setup by 12.8 ps (run store7), where flat timing read 525 ps or more of
# setup slack on every request bus (run top3k).
set request_outside_ps 603

# ============================================================================
# core_clk: verify lanes
# ============================================================================
set request_ports  [get_ports {vreq0_* vreq1_* vreq2_* vreq3_*}]
set response_ports [get_ports {vrsp0_* vrsp1_* vrsp2_* vrsp3_*}]
set_input_delay  {*}$core_outside -max $request_outside_ps $request_ports
set_input_delay  {*}$core_outside -min 0           $request_ports
set_output_delay {*}$core_outside -max $outside_ps $response_ports
set_output_delay {*}$core_outside -min 0           $response_ports

# ============================================================================
# core_clk: reset and scan
# ============================================================================
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$core_outside -max $outside_ps $control_inputs
set_input_delay  {*}$core_outside -min 0           $control_inputs
set_output_delay {*}$core_outside -max $outside_ps [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0           [get_ports scan_out*]
