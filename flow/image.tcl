# ============================================================================
# image.tcl -- picture of a placed or routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IMAGE_DB)

set report_dir $pnr_dir/reports
file mkdir $report_dir

# Display controls need the GUI, which cannot save offscreen here. The
# supply wires would hide the cells, so this session drops them and
# writes no database.
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -width 1600 $::env(IMAGE_PNG)
