# ============================================================================
# ir_trial.tcl -- static drop of a grid variant on a placed database
# ============================================================================

# The supply wires of IR_DB are replaced by the grid of IR_GRID, and each
# rail is solved with the cell power of a sign-off power run (IR_POWER,
# power/instances.tsv) plus the specification's estimate for each macro.
# This is an estimate for comparing grids before detailed routing, and no
# sign-off figure.

source [file dirname [info script]]/setup.tcl

read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set volts $::env(IR_VOLTS)
set out   $::env(IR_OUT)
file mkdir $out

# ============================================================================
# Grid
# ============================================================================

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source $::env(IR_GRID)

# ============================================================================
# Resistance
# ============================================================================

# Sheet resistance is the platform's per-micron value at minimum width.
# M8 and M9 have none in the platform, so they take M7's.
set per_micron {M1 7.04175e-2 M2 4.62311e-2 M3 3.63251e-2 M4 2.03083e-2
                M5 1.93005e-2 M6 1.18619e-2 M7 1.25311e-2 M8 1.25311e-2 M9 1.25311e-2}
set m7_width [[$tech findLayer M7] getWidth]
dict for {name value} $per_micron {
    set layer [$tech findLayer $name]
    set width [expr {$name in {M8 M9} ? $m7_width : [$layer getWidth]}]
    $layer setResistance [expr {$value * 1000.0 * $width / [$block getDbUnitsPerMicron]}]
}
set per_cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {name ohms} $per_cut {
    [$tech findLayer $name] setResistance $ohms
}

# ============================================================================
# Power
# ============================================================================

# mW per macro at 1 GHz (requirements, Memories)
set macro_mw {fakeram7_256x256 10.0 fakeram_256x128 6.0 fakeram7_256x32 3.0}

set watts {}
set handle [open $::env(IR_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {[dict exists $macro_mw $master]} {
        set total [expr {$total + [dict get $macro_mw $master] / 1000.0}]
    }
    dict set watts $name $total
}
close $handle

set matched 0
set total_w 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        psm::set_inst_power $inst [sta::cmd_scene] $power
        set total_w [expr {$total_w + $power}]
        incr matched
    }
}
puts [format "Instances with power  %d of %d, %.2f mW" $matched [dict size $watts] [expr {1000 * $total_w}]]

# ============================================================================
# Analysis
# ============================================================================

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
        -enable_em -em_outfile $out/$net_name.current.csv
}
write_def $out/grid.def
