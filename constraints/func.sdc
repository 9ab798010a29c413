# ============================================================================
# func.sdc -- functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# Period of clk in ps. The grade sets it: 1000 for the 1.0 GHz grade and
# 909 for the 1.1 GHz grade (signoff/diffa_cae_1100.toml and make
# GRADE=1100 pass CLK_PERIOD). Every bound of one core period below uses
# this variable. Unset, it is the 1.0 GHz grade's period, which the
# 1.1 GHz grade's limits refuse.
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 1000
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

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

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 20 [get_ports s_axis_tready]
set_load 5  [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[*]}]

# ============================================================================
# Core clock
# ============================================================================

set outside [at_mean_arrival clk]

# Input stream
set stream_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set stream_out [get_ports s_axis_tready]
set_input_delay  {*}$outside -max 550 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 550 $stream_out
set_output_delay {*}$outside -min 0   $stream_out

# Output stream
set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$outside -max 400 $result_in
set_input_delay  {*}$outside -min 0   $result_in
set_output_delay {*}$outside -max 400 $result_out
set_output_delay {*}$outside -min 0   $result_out

# Core reset
# rst_n is asynchronous and enters only the two-stage reset synchronizer.
# Its path to the first stage is bounded to one core period, and its hold
# check is cut because the arrival has no relation to clk. The zero input
# delay only gives the timer a start for the bound.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The chains carry no data in this mode and have no functional budget. A
# bound of one period with the hold check cut keeps the stitched chain ends
# constrained. The zero delays only give the timer a start and an end.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside 0 $scan_in
set_output_delay {*}$outside 0 $scan_out
set_max_delay -ignore_clock_latency $clk_period -from $scan_in
set_false_path -hold -from $scan_in
set_max_delay -ignore_clock_latency $clk_period -to $scan_out
set_false_path -hold -to $scan_out

# ============================================================================
# Fabric clock
# ============================================================================

set fabric [at_mean_arrival hclk]

# AHB-Lite, interrupt and fabric reset
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay  {*}$fabric -max 1100 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk and hclk are asynchronous. Each path between them ends in a
# synchronizer or in data that a four-phase handshake holds stable. The
# bounds name those endpoints, so that any other path between the clocks is
# timed as synchronous and fails.
set fabric_to_core [get_pins {u_seq.work_*_reg/D u_crossing.u_request_sync.stage1_reg/D
                              u_crossing.u_report_ack_sync.stage1_reg/D}]
set core_to_fabric [get_pins {u_crossing.u_ack_sync.stage1_reg/D u_crossing.u_report_sync.stage1_reg/D
                              u_ahb_regs.frames_failed[*]_reg/D u_ahb_regs.int_status[*]_reg/D}]

# Fabric to core paths are bounded to one clk period without clock latency
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $fabric_to_core
# Their hold check is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core

# Core to fabric paths are bounded to one hclk period without clock latency
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk] -to $core_to_fabric
# Their hold check is cut because the clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to $core_to_fabric

# Scan chains pass from hclk to clk through lockup latches into the scan
# inputs of core flops. scan_en is 0 in this mode, so these paths carry no
# data. They are bounded like the other crossings with the hold check cut,
# and timed in shift. The flow inserts the scan flops after synthesis, so
# the netlist may hold none yet.
set core_scan [get_pins -quiet -of_objects [all_registers -edge_triggered -clock clk -cells] \
                   -filter {direction == input && name == SI}]
if {[llength $core_scan] > 0} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $core_scan
    set_false_path -hold -from [get_clocks hclk] -to $core_scan
}
