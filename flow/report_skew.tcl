# ============================================================================
# report_skew.tcl -- clk skew by sink class and its cost in slack
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(FINAL_DIR)/diffa_cae.odb
load_liberty
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FINAL_DIR)/diffa_cae.spef
}
set ::clock_tree_built 1
load_constraints

set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc all_ends {args} {
    find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

# ============================================================================
# Tool skew reports
# ============================================================================

# These take clock gate inputs and macro clock pins as sinks as well
report_clock_skew -setup -corner ss -digits 1
report_clock_skew -hold  -corner ss -digits 1
report_clock_skew -hold  -corner ff -digits 1

# ============================================================================
# Sink classes
# ============================================================================

set registers [all_registers -clock clk -cells]
set class {}
foreach cell $registers {
    dict set class [get_full_name $cell] ordinary
}

# Registers behind a clock gate, through the tree buffers after it
set gated {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set waiting [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set library_cell [$cell liberty_cell]
            if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
                lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set gated [get_full_name $cell] [get_full_name $gate]
            }
        }
    }
}

# Port registers take a port budget, so delay bounds do not count
set ported {}
set inputs [lmap port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set port
}]
foreach end [all_ends -path_delay max -corner ss -from $inputs -to [get_clocks clk]] {
    if {[$end is_check] && ![$end is_path_delay]} {
        dict set ported [get_full_name [[get_property $end endpoint] instance]] 1
    }
}
foreach end [all_ends -path_delay max -corner ss -from $registers -to [all_outputs]] {
    if {![$end is_path_delay]} {
        dict set ported [get_full_name [[get_property $end startpoint] instance]] 1
    }
}

set overlap 0
foreach cell $registers {
    set name [get_full_name $cell]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set class $name macro
    } elseif {[dict exists $ported $name]} {
        dict set class $name port
        incr overlap [dict exists $gated $name]
    } elseif {[dict exists $gated $name]} {
        dict set class $name gated
    }
}

# ============================================================================
# Sink arrivals at ss
# ============================================================================

# The capture side of a setup check carries the early clock arrival and
# that of a hold check the late one, both at the register's clock pin
proc arrivals {corner} {
    set found {early {} late {}}
    foreach {side store} {max early min late} {
        foreach end [all_ends -path_delay $side -corner $corner -from [get_clocks clk] -to [get_clocks clk]] {
            if {![$end is_check] || [$end is_path_delay]} {
                continue
            }
            dict set found $store [get_full_name [[get_property $end endpoint] instance]] [ps [$end target_clk_delay]]
        }
    }
    return $found
}

set arrival(ss) [arrivals ss]
set arrival(ff) [arrivals ff]
set early [dict get $arrival(ss) early]
set late  [dict get $arrival(ss) late]

set missing [lmap cell $registers {
    set name [get_full_name $cell]
    if {[dict exists $early $name] && [dict exists $late $name]} continue
    set name
}]

set sinks {}
foreach name [dict keys $class] {
    if {[dict exists $early $name] && [dict exists $late $name]} {
        set low  [dict get $early $name]
        set high [dict get $late $name]
        lappend sinks [list $name [dict get $class $name] $low $high [expr {($low + $high) / 2}]]
    }
}

proc class_of {name} {
    expr {[dict exists $::class $name] ? [dict get $::class $name] : "other"}
}

proc spread {sinks index} {
    set sorted [lsort -real -index $index $sinks]
    list [lindex $sorted 0] [lindex $sorted end]
}

puts ""
puts "Clock clk sinks at ss (ps): [llength $sinks] of [llength $registers] with both arrivals"
if {[llength $missing]} {
    puts "Sinks with no clk to clk check on either side: [llength $missing] ([lrange $missing 0 4])"
}
puts "Port registers behind a clock gate: $overlap"
puts ""

set registers_only [lsearch -all -inline -not -index 1 $sinks macro]
puts [format "%-34s %8s  %-58s %8s  %-58s %8s" Spread Earliest Sink Latest Sink Skew]
foreach {label group index} [list \
        "Mean of early and late, registers" $registers_only 4 \
        "Mean of early and late, all sinks" $sinks 4 \
        "Early arrival, registers" $registers_only 2 \
        "Late arrival, registers" $registers_only 3 \
        "Late against early, registers" $registers_only {}] {
    if {$index eq ""} {
        lassign [spread $group 2] first
        lassign [spread $group 3] - last
        set low  [lindex $first 2]
        set high [lindex $last 3]
    } else {
        lassign [spread $group $index] first last
        set low  [lindex $first $index]
        set high [lindex $last $index]
    }
    puts [format "%-34s %8.1f  %-58s %8.1f  %-58s %8.1f" $label $low [lindex $first 0] $high [lindex $last 0] [expr {$high - $low}]]
}

puts ""
puts [format "%-9s %6s   %-26s   %-26s   %-26s" Class Sinks "Early min / mean / max" "Late min / mean / max" "Mean min / mean / max"]
foreach name {macro gated port ordinary} {
    set members [lsearch -all -inline -index 1 $sinks $name]
    if {![llength $members]} {
        puts [format "%-9s %6d" $name 0]
        continue
    }
    set line [format "%-9s %6d" $name [llength $members]]
    foreach index {2 3 4} {
        set values [lmap sink $members { lindex $sink $index }]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append line [format "   %7.1f / %6.1f / %6.1f " [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    puts $line
}

puts ""
puts "Five latest and earliest register sinks by mean arrival (ps):"
set sorted [lsort -real -index 4 $registers_only]
foreach sink [concat [lrange $sorted end-4 end] [lrange $sorted 0 4]] {
    lassign $sink name kind low high middle
    set gate [expr {[dict exists $gated $name] ? [dict get $gated $name] : "-"}]
    puts [format "  %-60s %-9s %7.1f %7.1f %7.1f  %s" $name $kind $low $high $middle $gate]
}

# ============================================================================
# Skew in the worst paths
# ============================================================================

# The skew term is capture minus launch arrival, the launch taken late for
# setup and early for hold. The reconvergence credit is what the required
# time holds beyond the clock edge, arrival, uncertainty and library margin.
proc skew_rows {side corner} {
    global arrival path_count
    set uncertainty [expr {$side eq "max" ? 30.0 : 8.0}]
    set launch_arrival [dict get $arrival($corner) [expr {$side eq "max" ? "late" : "early"}]]
    set rows {}
    foreach end [find_timing_paths -path_delay $side -corner $corner \
                     -from [all_registers -clock clk -cells] -to [all_registers -clock clk -data_pins] \
                     -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] || [$end is_path_delay]} {
            continue
        }
        set start  [get_full_name [[get_property $end startpoint] instance]]
        set finish [get_full_name [[get_property $end endpoint] instance]]
        if {![dict exists $launch_arrival $start]} {
            error "no $corner clock arrival for the launch register $start"
        }
        set launch   [dict get $launch_arrival $start]
        set capture  [ps [$end target_clk_delay]]
        set margin   [ps [$end margin]]
        set required [ps [$end data_required_time]]
        if {$side eq "max"} {
            set credit [expr {$required - (1000.0 + $capture - $uncertainty - $margin)}]
        } else {
            set credit [expr {$capture + $uncertainty + $margin - $required}]
        }
        set credit [expr {round($credit * 10) / 10.0}]
        lappend rows [list [ps [$end slack]] $launch $capture [expr {$capture - $launch}] $credit \
                          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                          [class_of $start] [class_of $finish]]
    }
    lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]
}

foreach {side corner label} {max ss "Setup at ss" min ss "Hold at ss" min ff "Hold at ff"} {
    set rows [skew_rows $side $corner]
    puts ""
    puts "$label, worst [llength $rows] register paths in clk (ps):"
    puts [format "  %7s %7s %7s %7s %6s  %-9s %-9s %-58s %s" Slack Launch Capture Skew CRPR From To Startpoint Endpoint]
    set costly 0
    set helped 0
    set pairs {}
    foreach row $rows {
        lassign $row slack launch capture skew credit start finish from to
        puts [format "  %7.1f %7.1f %7.1f %7.1f %6.1f  %-9s %-9s %-58s %s" $slack $launch $capture $skew $credit $from $to $start $finish]
        set against [expr {$side eq "max" ? -($skew + $credit) : $skew - $credit}]
        if {$against > 0 && $slack < $against} {
            incr costly
            dict incr pairs "$from to $to"
        } elseif {$against < 0} {
            incr helped
        }
    }
    puts "  Skew against the check by more than the slack: $costly of [llength $rows]"
    dict for {pair count} $pairs {
        puts [format "    %-22s %4d" $pair $count]
    }
    puts "  Skew in favour of the check: $helped of [llength $rows]"
}
