# ============================================================================
# func.sdc : distinct filter top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 938  [get_ports core_clk]
create_clock -name hclk     -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ============================================================================
# Mode
# ============================================================================
# Scan shift is timed in shift.sdc, so functional timing holds the test
# controls at their functional values.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only and take 10%. They sit
# inside the partitions, so only flat timing across both levels sees them.
set regfile_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $regfile_cells
  set_timing_derate -late  1.10 -cell_delay $regfile_cells
}

# ============================================================================
# core_clk: column-reader input
# ============================================================================
set core_outside [at_mean_arrival core_clk]

set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 420 $s_axis_inputs
set_input_delay  {*}$core_outside -min 0   $s_axis_inputs
set_output_delay {*}$core_outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# ============================================================================
# core_clk: distinct output
# ============================================================================
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 375 $m_axis_outputs
set_output_delay {*}$core_outside -min 0   $m_axis_outputs
set_input_delay  {*}$core_outside -max 375 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# ============================================================================
# core_clk: spill stream
# ============================================================================
set spill_outputs [get_ports {spill_data* spill_valid}]
set_output_delay {*}$core_outside -max 470 $spill_outputs
set_output_delay {*}$core_outside -min 0   $spill_outputs
set_input_delay  {*}$core_outside -max 470 [get_ports spill_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports spill_ready]

# ============================================================================
# hclk: AHB-Lite
# ============================================================================
set hclk_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs

# AHB-Lite releases HRESETn on an HCLK edge. The address-phase capture
# samples the raw pin as data beside HTRANS (interface, section 7.2), so
# hresetn is timed as an AHB input under the same budget, into that capture
# and into the first stage of its own synchronizer.
set_input_delay  {*}$hclk_outside -max 1000 [get_ports hresetn]
set_input_delay  {*}$hclk_outside -min 0    [get_ports hresetn]
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# core_rst_n is asynchronous and enters through two-stage synchronizers in
# both domains, so it is bounded to one core_clk period and has no hold
# check. hresetn is an AHB input (above).
set reset_ports [get_ports core_rst_n]
set_max_delay 938 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Scan ports
# ============================================================================
# Chains shift only in shift mode. Here the scan inputs hold static levels and
# nothing samples the scan outputs, so both are bounded like the resets.
set_max_delay 938 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 938 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ============================================================================
# Crossings between core_clk and hclk
# ============================================================================
# The clocks are asynchronous. Every crossing is a four-phase handshake with
# two-stage synchronizers and held data, so each path is bounded to one
# core_clk period and has no hold check.
set_max_delay 938 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
