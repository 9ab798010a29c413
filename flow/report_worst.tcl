# ============================================================================
# report_worst.tcl -- worst setup or hold endpoints of clk at one corner
# ============================================================================
#
# WORST_DB, WORST_SPEF (that corner's sign-off extraction), WORST_CORNER
# (ss, tt or ff), WORST_DELAY (max for setup, min for hold), WORST_COUNT.
# One corner is loaded, as the sign-off times one corner a session.

source [file dirname [info script]]/setup.tcl

set corner $::env(WORST_CORNER)
set delay  $::env(WORST_DELAY)
set count  [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]

read_db $::env(WORST_DB)
load_liberty $corner
set ::clock_tree_built 1
load_constraints [list read_spef -corner $corner $::env(WORST_SPEF)]

puts "Worst $count [expr {$delay eq "max" ? "setup" : "hold"}] endpoints of clk at $corner, [get_property [get_clocks clk] period] ps"
report_checks -path_delay $delay -corner $corner -path_group clk -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
