# ============================================================================
# report_decap.tcl -- decap capacitance by region against the budget
# ============================================================================

read_db $::env(DECAP_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set volts 0.63
set hertz 1.0e9

# Budget of the Diffa-CAE plan, section 11.2, in pF at SS
set budget_pf {sram_edge 46.7 clock 98.0 lanes 52.4 rest 64.6}

# ============================================================================
# Cell figures
# ============================================================================

set figures {}
set handle [open [file dirname [info script]]/decap_cells.tsv]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "master*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        error "unreadable line in decap_cells.tsv: $line"
    }
    foreach value [lrange $fields 1 end] {
        if {![string is double -strict $value] || $value <= 0} {
            error "unreadable line in decap_cells.tsv: $line"
        }
    }
    dict set figures [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

# ============================================================================
# Regions
# ============================================================================

# The core is cut into bins of four rows by 1.08 um. A bin that holds a
# clock tree cell or a lane register, or touches one that does, belongs to
# that region. Within 5.4 um (one strap pitch) of a macro outline is SRAM
# edge, which takes precedence, then clock, then lanes.
set bin    [expr {int(1.08 * $dbu)}]
set reach  [expr {int(5.4 * $dbu)}]
set core   [$block getCoreArea]
set macros {}
set marks  {}

proc bin_of {x y} {
    global bin core
    list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
        continue
    }
    if {[string match clock_* $name] || [string match macro_clock_buffer_* $name]
        || [string match ICG* [$master getName]]} {
        set kind clock
    } elseif {[string match *.g_lane* $name] && [string match SDF* [$master getName]]} {
        set kind lanes
    } else {
        continue
    }
    set box [$inst getBBox]
    lassign [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] column row
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {$kind eq "clock" || ![dict exists $marks $key]} {
                dict set marks $key $kind
            }
        }
    }
}
if {[llength $macros] != 8} {
    error "expected 8 macros, found [llength $macros]"
}

proc region_of {inst} {
    global macros marks reach
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set dx [expr {max([$macro xMin] - $x, 0, $x - [$macro xMax])}]
        set dy [expr {max([$macro yMin] - $y, 0, $y - [$macro yMax])}]
        if {$dx <= $reach && $dy <= $reach} {
            return sram_edge
        }
    }
    set key [bin_of $x $y]
    if {[dict exists $marks $key]} {
        return [dict get $marks $key]
    }
    return rest
}

# ============================================================================
# Decap cells
# ============================================================================

set count_by_master {}
set cap_by_region   {}
set count_by_region {}
dict for {region value} $budget_pf {
    dict set cap_by_region   $region 0.0
    dict set count_by_region $region 0
}
set cap_ss  0.0
set cap_tt  0.0
set leak_ss 0.0
set leak_tt 0.0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DECAP* $master]} {
        continue
    }
    if {![dict exists $figures $master]} {
        error "$master of [$inst getName] has no figures in decap_cells.tsv"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        error "[$inst getName] is not placed"
    }
    lassign [dict get $figures $master] cell_ss cell_leak_ss cell_tt cell_leak_tt
    dict incr count_by_master $master
    set region [region_of $inst]
    dict set cap_by_region $region [expr {[dict get $cap_by_region $region] + $cell_ss}]
    dict incr count_by_region $region
    set cap_ss  [expr {$cap_ss + $cell_ss}]
    set cap_tt  [expr {$cap_tt + $cell_tt}]
    set leak_ss [expr {$leak_ss + $cell_leak_ss}]
    set leak_tt [expr {$leak_tt + $cell_leak_tt}]
}

# Switched charge by region, from a sign-off power/instances.tsv if given.
# The macros are kept apart, since they have no budget.
set charge_pc {}
if {[info exists ::env(DECAP_POWER)] && $::env(DECAP_POWER) ne ""} {
    set macro_mw {fakeram7_256x256 10.0 fakeram_256x128 6.0 fakeram7_256x32 3.0}
    set dynamic {}
    set handle [open $::env(DECAP_POWER)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name master internal switching leakage total
        if {![string is double -strict $internal] || ![string is double -strict $switching]} {
            error "unreadable line in $::env(DECAP_POWER): $line"
        }
        set watts [expr {$internal + $switching}]
        if {[dict exists $macro_mw $master]} {
            set watts [expr {$watts + [dict get $macro_mw $master] / 1000.0}]
        }
        dict set dynamic $name $watts
    }
    close $handle

    dict for {region value} $budget_pf {
        dict set charge_pc $region 0.0
    }
    dict set charge_pc macros 0.0
    set matched 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $dynamic $name]} {
            continue
        }
        incr matched
        set region [expr {[[$inst getMaster] isBlock] ? "macros" : [region_of $inst]}]
        set charge [expr {1e12 * [dict get $dynamic $name] / ($volts * $hertz)}]
        dict set charge_pc $region [expr {[dict get $charge_pc $region] + $charge}]
    }
    if {$matched == 0} {
        error "no instance of $::env(DECAP_POWER) is in the database"
    }
    puts [format "Instances with power    %d of %d" $matched [dict size $dynamic]]
    dict for {region charge} $charge_pc {
        puts [format "Switched charge %-9s %8.2f pC a cycle" $region $charge]
    }
}

if {[dict size $count_by_master] == 0} {
    puts "FAIL  $::env(DECAP_DB) holds no decap cell"
    exit 1
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "Decap cells by master"
puts [format "  %-22s %8s %12s %12s" Master Count "SS (pF)" "TT (pF)"]
dict for {master count} [lsort -stride 2 -index 0 $count_by_master] {
    lassign [dict get $figures $master] cell_ss cell_leak_ss cell_tt cell_leak_tt
    puts [format "  %-22s %8d %12.2f %12.2f" $master $count \
        [expr {$count * $cell_ss / 1000.0}] [expr {$count * $cell_tt / 1000.0}]]
}

puts ""
puts "Decap capacitance at SS by region"
puts [format "  %-10s %8s %12s %12s %10s %14s" Region Count "Placed (pF)" "Budget (pF)" "Share" "Charge (pC)"]
set total_budget 0.0
dict for {region budget} $budget_pf {
    set placed [expr {[dict get $cap_by_region $region] / 1000.0}]
    set charge [expr {[dict exists $charge_pc $region] ? [format %.2f [dict get $charge_pc $region]] : "-"}]
    puts [format "  %-10s %8d %12.2f %12.0f %9.1f%% %14s" $region \
        [dict get $count_by_region $region] $placed $budget [expr {100.0 * $placed / $budget}] $charge]
    set total_budget [expr {$total_budget + $budget}]
}
puts [format "  %-10s %8d %12.2f %12.0f %9.1f%%" total [expr [join [dict values $count_by_region] +]] \
    [expr {$cap_ss / 1000.0}] $total_budget [expr {100.0 * $cap_ss / 1000.0 / $total_budget}]]

puts ""
puts [format "Decap capacitance       %.2f pF at SS, %.2f pF at TT" [expr {$cap_ss / 1000.0}] [expr {$cap_tt / 1000.0}]]
puts [format "Decap leakage           %.3f uW at SS, %.3f uW at TT" [expr {$leak_ss / 1000.0}] [expr {$leak_tt / 1000.0}]]

foreach value [list $cap_ss $cap_tt $leak_ss $leak_tt] {
    if {![string is double -strict $value] || $value <= 0} {
        puts "FAIL  a decap figure could not be computed"
        exit 1
    }
}
puts "PASS  decap report of $::env(DECAP_DB)"
