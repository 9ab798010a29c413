# ============================================================================
# shift.sdc -- scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clock ports with one 100 MHz waveform, so the two
# domains are timed as synchronous in this mode.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical corner only and its figures are estimates,
# so the macros carry twice the OCV of the standard cells.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_en at 1, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# The output stream sees the tester in this mode, so it gets 10 fF
# rather than its functional 5 fF
set_load 20 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[*]}]

# ============================================================================
# Core clock
# ============================================================================

set tester [at_mean_arrival clk]

# Streams, core reset and scan
set core_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser m_axis_tready rst_n scan_en scan_in[*]}]
set core_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser scan_out[*]}]
set_input_delay  {*}$tester -max 4000 $core_in
set_input_delay  {*}$tester -min 0    $core_in
set_output_delay {*}$tester -max 4000 $core_out
set_output_delay {*}$tester -min 0    $core_out

# ============================================================================
# Fabric clock
# ============================================================================

set tester_fabric [at_mean_arrival hclk]

# AHB-Lite, interrupt and fabric reset
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay  {*}$tester_fabric -max 4000 $ahb_in
set_input_delay  {*}$tester_fabric -min 0    $ahb_in
set_output_delay {*}$tester_fabric -max 4000 $ahb_out
set_output_delay {*}$tester_fabric -min 0    $ahb_out

# ============================================================================
# Clock domain crossings
# ============================================================================

# Shift loads every flop from its scan input, and each capture pattern pulses
# one domain only, so no flop captures a D input launched from the other
# domain in test. Those D paths lose their hold check here, while scan paths
# between the domains keep it.
set core_data   [get_pins -of_objects [all_registers -edge_triggered -clock clk -cells] \
                     -filter {direction == input && name == D}]
set fabric_data [get_pins -of_objects [all_registers -edge_triggered -clock hclk -cells] \
                     -filter {direction == input && name == D}]

# Fabric to core data is never captured in test
set_false_path -hold -from [get_clocks hclk] -to $core_data
# Core to fabric data is never captured in test
set_false_path -hold -from [get_clocks clk] -to $fabric_data
