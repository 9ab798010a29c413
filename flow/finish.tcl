# ============================================================================
# finish.tcl -- fill, final checks and the routed views
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/eco.odb
load_liberty
set ::clock_tree_built 1
load_rc

set block     [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ============================================================================
# Fill
# ============================================================================

# Filler cells carry the M1 rails only, so they go in after routing. The
# placer matches each gap to the implant of its neighbours and needs
# fillers of every flavor.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
connect_supply

# Every row must be covered end to end by cells
set row_width  {}
set cell_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
}
set gaps 0
dict for {y width} $row_width {
    if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
        incr gaps
    }
}
if {$gaps > 0} {
    error "$gaps rows are not filled end to end"
}

# ============================================================================
# Checks
# ============================================================================

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
check_antennas
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# ============================================================================
# Routed views
# ============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}

write_db      $final_dir/diffa_cae.odb
write_def     $final_dir/diffa_cae.def
write_verilog -remove_cells $physical_only $final_dir/diffa_cae.v

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/diffa_cae.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/diffa_cae.spef
}
load_sdc

report_design_area
report_clock_skew -setup
report_clock_skew -hold
foreach corner {ss ff} {
    puts [format "Setup %s  WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
    puts [format "Hold  %s  WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
