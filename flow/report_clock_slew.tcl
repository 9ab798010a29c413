# ============================================================================
# report_clock_slew.tcl -- clock slew at the sinks, typical corner
# ============================================================================

# SLEW_DB names the database, SLEW_SPEF its parasitics (placement estimates
# without it) and SLEW_COUNT the number of worst sinks listed.

source [file dirname [info script]]/setup.tcl

read_db $::env(SLEW_DB)

# ============================================================================
# Typical corner
# ============================================================================

# The clock slew limit holds at the typical corner, which the flow itself
# does not load, so the platform's TT views are read here.
source $platform/liberty_suppressions.tcl
define_corners tt
foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] 0]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

set ::clock_tree_built 1
load_rc
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
    read_spef $::env(SLEW_SPEF)
} else {
    estimate_parasitics -placement
}
load_sdc

# ============================================================================
# Sinks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate]} {
        set kind gate
    } else {
        set kind register
    }
    lappend sinks [list [get_property $pin slew_max] [get_full_name $pin] $kind]
}
foreach pin [get_pins -hierarchical */clk] {
    lappend sinks [list [get_property $pin slew_max] [get_full_name $pin] macro]
}
set sinks [lsort -real -decreasing -index 0 $sinks]

# Driver, fanout and half-perimeter of the net that feeds a sink
proc sink_net {pin_name} {
    global block dbu
    set net    [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set box    [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    set driver port
    set master port
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
        } else {
            incr fanout
        }
    }
    return [list $driver $master $fanout $length]
}

set count [expr {[info exists ::env(SLEW_COUNT)] ? $::env(SLEW_COUNT) : 20}]
puts [format "%-8s %-8s %-58s %-22s %6s %8s" slew_ps kind sink driver fanout hpwl_um]
foreach sink [lrange $sinks 0 [expr {$count - 1}]] {
    lassign $sink slew name kind
    lassign [sink_net $name] driver master fanout length
    puts [format "%8.1f %-8s %-58s %-22s %6d %8.1f" $slew $kind $name $master $fanout $length]
}

# Slew by driver master over every sink
set by_master {}
foreach sink $sinks {
    lassign $sink slew name kind
    set master [lindex [sink_net $name] 1]
    if {![dict exists $by_master $master] || [dict get $by_master $master] < $slew} {
        dict set by_master $master $slew
    }
}
puts "\nWorst sink slew by driver master"
dict for {master slew} $by_master {
    puts [format "  %-24s %6.1f ps" $master $slew]
}
puts [format "\nClock sinks %d, worst slew %.1f ps at TT" [llength $sinks] [lindex $sinks 0 0]]
