# ============================================================================
# flow.sdc : distinct filter top level, implementation constraints
# ============================================================================

source constraints/distinct_filter/func.sdc

# The flow leaves the test controls free, so that the shift paths of the
# chains get their hold repair at the functional clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Functional mode has no hold check from the scan inputs, and shift mode
# times them at the mean register arrival with no minimum delay
# (shift.sdc). The flow times them as shift mode does, so that hold repair
# sees them: the second top layout missed shift hold by 56.8 ps from a
# scan input that no repair had looked at.
unset_path_exceptions -hold -from [get_ports scan_in*]
set flow_hclk_scan_bit [expr {[llength [get_ports scan_in*]] - 1}]
for {set bit 0} {$bit < $flow_hclk_scan_bit} {incr bit} {
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}$hclk_outside -min 0 [get_ports "scan_in\[$flow_hclk_scan_bit\]"]

# With test_mode free, hresetn also reaches the core_clk flops through the
# test bypass of the reset control. Shift mode bounds that path to one
# core_clk period from the pin (shift.sdc), where the functional mode gives
# the pin an hclk input delay of 1000 ps; the flow's bound counts that
# input delay, so that 938 ps are left for the path, as in shift mode.
set_max_delay 1938 -from [get_ports hresetn] -to [get_clocks core_clk]

