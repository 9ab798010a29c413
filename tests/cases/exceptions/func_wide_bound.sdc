# ============================================================================
# func_wide_bound.sdc -- functional constraints with a too-wide fabric bound
# ============================================================================

source [file dirname [info script]]/../../../constraints/func.sdc

# ============================================================================
# Clock domain crossings
# ============================================================================

# The clock pattern also matches clk, so this bound meant for the fabric to
# core crossings reaches every core register as well
set_max_delay -ignore_clock_latency 1000 -from [get_clocks *clk] -to [get_clocks clk]
