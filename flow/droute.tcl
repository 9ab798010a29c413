# ============================================================================
# droute.tcl -- detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/groute.odb
load_liberty
set ::clock_tree_built 1
load_constraints

# The router's result depends on the thread count, so it is fixed at
# eight whatever the rest of the flow uses
set_thread_count 8

if {![grt::have_routes]} {
    error "groute.odb holds no global routes"
}

# ============================================================================
# Detailed routing
# ============================================================================

# Pins on M1 are reached by vias, and nothing is routed above M7
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $pnr_dir/reports

detailed_route \
    -droute_end_iter      64 \
    -output_drc           $pnr_dir/reports/droute_drc.rpt \
    -output_maze          $pnr_dir/reports/droute_maze.log \
    -drc_report_iter_step 8 \
    -verbose              1

# ============================================================================
# Checks
# ============================================================================

check_antennas

if {![design_is_routed]} {
    error "nets are left unrouted"
}

set markers 0
set report [open $pnr_dir/reports/droute_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "Routing violations $markers"

report_design_area

write_stage droute
