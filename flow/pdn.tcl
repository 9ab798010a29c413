# ============================================================================
# pdn.tcl -- power grid from M1 rails to M9 pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/tapcell.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

connect_supply

source [file dirname [info script]]/pdn_grid.tcl

# ============================================================================
# Checks
# ============================================================================

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_stage pdn
