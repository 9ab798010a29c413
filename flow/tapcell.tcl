# ============================================================================
# tapcell.tcl -- row halos around macros and well taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rows are cut 1.08 um around every macro. Row pieces beside a macro get
# a tap at each end, as endcaps use the tap cell too.
set tap_cell   TAPCELL_ASAP7_75t_L
set tap_pitch  25
set macro_halo 1.08

tapcell \
    -distance       $tap_pitch \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Tap reach
# ============================================================================

# Every site must lie within 30 um of a tap in its own row, which holds
# both of its wells.
set tap_reach 30.0
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set worst  0.0
set errors 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set y    [$box yMin]
    set taps {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend taps $x
            }
        }
    }
    if {[llength $taps] == 0} {
        puts "row [$row getName] has no tap"
        incr errors
        continue
    }
    set taps  [lsort -integer $taps]
    set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    for {set index 1} {$index < [llength $taps]} {incr index} {
        set gap [expr {([lindex $taps $index] - [lindex $taps [expr {$index - 1}]]) / 2}]
        set reach [expr {max($reach, $gap)}]
    }
    set worst [expr {max($worst, double($reach) / $dbu)}]
}
puts [format "Farthest site from a tap %.2f um" $worst]
if {$errors > 0 || $worst > $tap_reach} {
    error "tap rule broken: $errors rows without tap, farthest site $worst um"
}

write_stage tapcell
