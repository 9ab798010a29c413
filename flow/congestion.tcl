# ============================================================================
# congestion.tcl -- global route estimate of the repaired placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/repair.odb

set report_dir $pnr_dir/reports
file mkdir $report_dir

# The platform's derating of every layer by a quarter. The reserved M7
# tracks are obstructions, so their third of M7 is gone already.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt
