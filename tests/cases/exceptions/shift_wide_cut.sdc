# ============================================================================
# shift_wide_cut.sdc -- shift constraints with a hold cut on scan inputs
# ============================================================================

source [file dirname [info script]]/../../../constraints/shift.sdc

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every input of the core registers, so the cut also takes the scan paths
# from the fabric lockup latches, which shift must keep timed
set core_inputs [get_pins -of_objects [all_registers -edge_triggered -clock clk -cells] \
                     -filter {direction == input && (name == D || name == SI)}]
set_false_path -hold -from [get_clocks hclk] -to $core_inputs
