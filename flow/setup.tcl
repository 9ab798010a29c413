# ============================================================================
# setup.tcl -- libraries, corners and checks shared by the stages
# ============================================================================

set platform      $::env(PLATFORM_DIR)
set lib_dir       $::env(LIB_DIR)
set pnr_dir       $::env(PNR_DIR)
set vt_flavors    {L SL R}
set vt_early      {L SL}
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeram7_256x256}

set_thread_count $::env(THREADS)

# ============================================================================
# Liberty
# ============================================================================

# Standard cells go first, so that the SDC is read in their ps and fF.
# The macros have one typical view, copied under a name for each corner.
proc load_liberty {{corners {ss ff}}} {
    global platform lib_dir vt_flavors macro_masters
    source $platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set process [string toupper $corner]
        foreach vt $vt_flavors {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib]
                if {[llength $files] != 1} {
                    error "expected one $group ${vt}VT $process view in $lib_dir, found [llength $files]"
                }
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/${macro}_$process.lib
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC counts the port budgets from the register nearest the mean clock
# arrival (at_mean_arrival), and picks that register when it is read. Read
# with no parasitics, it picked u_in_port.head_data[10]_reg in run 13's ECO
# stage, 12.4 ps ahead of the register that the sign-off picks from its
# extraction, so that every port path read 12.4 ps better than at sign-off.
# A stage with a built tree therefore sets its parasitics between load_rc
# and load_sdc, as load_constraints does with a script.
proc load_rc {} {
    global platform
    source $platform/setRC.tcl

    # The platform's clock wire estimate is 51 ohm/um. The tree runs on M5
    # at 19, so clock nets are estimated on M5.
    set_wire_rc -clock -layer M5

    # The platform leaves M8 and M9 without resistance, which stops drop
    # analysis. Values from the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # Scan flops, latches and clock gates are placed by the flow alone
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFF* ASYNC*} {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }

    # RVT is taken by the threshold mix stage alone (vt_swap.tcl), which
    # lifts this after the routed database is timed
    set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_R]
}

# A name in the SDC that matches nothing only warns in OpenSTA, so the
# read is captured and any such warning stops the stage.
proc load_sdc {} {
    with_output_to_variable output { read_sdc $::env(SDC) }
    set missing [lsearch -all -inline -regexp [split $output \n] {not found|matches nothing|no valid|ignored}]
    if {$output ne ""} {
        puts $output
    }
    if {[llength $missing] > 0} {
        error "$::env(SDC) names objects that do not exist ([llength $missing] warnings)"
    }
}

# parasitics: a script run after the RC settings and before the SDC
proc load_constraints {{parasitics {}}} {
    load_rc
    if {$parasitics ne ""} {
        uplevel #0 $parasitics
    }
    load_sdc
}

# A clock gate whose enable is within slack_max of failing setup at ss
# takes its SLVT twin, which has the footprint and pins of the LVT cell, so
# that routed wires stay as they are. repair_timing leaves clock gates alone.
proc gate_twins {slack_max} {
    set block [ord::get_db_block]
    set short_gates {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max $slack_max] {
        set pin [get_full_name [get_property $path_end endpoint]]
        lappend short_gates [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    set swapped {}
    foreach name [lsort -unique $short_gates] {
        set inst   [$block findInst [string map {[ \\[ ] \\]} $name]]
        set master [[$inst getMaster] getName]
        if {[string match ICG*_ASAP7_75t_L $master]} {
            set twin [string map {_75t_L _75t_SL} $master]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
            puts "Threshold swap    $name $master to $twin"
            lappend swapped $name
        }
    }
    return $swapped
}

proc check_constrained {} {
    with_output_to_variable output {
        check_setup -verbose -unconstrained_endpoints -no_clock
    }
    if {[string trim $output] ne ""} {
        puts $output
        error "unconstrained endpoints or unclocked registers"
    }
}

# ============================================================================
# Supply
# ============================================================================

proc connect_supply {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect

    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "$loose supply pins are unconnected"
    }
}

# database: a database other than the session's, such as a fresh copy
proc write_stage {name {database {}}} {
    global pnr_dir
    if {$database eq ""} {
        write_db $pnr_dir/$name.odb.tmp
    } else {
        odb::write_db $database $pnr_dir/$name.odb.tmp
    }
    file rename -force $pnr_dir/$name.odb.tmp $pnr_dir/$name.odb
}

# ============================================================================
# M7 reservation
# ============================================================================

# The SoC owns M7 tracks 0, 3, 6 and so on of the platform grid
proc reserved_m7_tracks {block} {
    set m7     [[$block getDataBase] getTech]
    set m7     [$m7 findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set reserved {}
    for {set index 0} {$index < [llength $tracks]} {incr index 3} {
        lappend reserved [lindex $tracks $index]
    }
    return $reserved
}

# M7 shapes of supply wires and vias, pins and cells that come within
# spacing of a reserved track. Signal routes are not read here.
proc m7_metal_on_tracks {block reserved} {
    set tech    [[$block getDataBase] getTech]
    set m7      [$tech findLayer M7]
    set reach   [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set shapes  {}

    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set x [lindex [$sbox getViaXY] 0]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $m7} {
                            lappend shapes [list [$net getName] via [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $m7} {
                    lappend shapes [list [$net getName] wire [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$bterm getName] pin [$box xMin] [$box xMax]]
                }
            }
        }
    }

    # A cell that draws on M7 counts with its whole width
    set m7_masters {}
    foreach lib [[$block getDataBase] getLibs] {
        foreach master [$lib getMasters] {
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            foreach box $boxes {
                if {[$box getTechLayer] eq $m7} {
                    dict set m7_masters [$master getName] 1
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $m7_masters [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend shapes [list [$inst getName] cell [$box xMin] [$box xMax]]
        }
    }

    set clashes {}
    set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
    set first [lindex $reserved 0]
    foreach shape $shapes {
        lassign $shape owner kind low high
        set index [expr {max(0, int(floor(double($low - $reach - $first) / $pitch)) + 1)}]
        set x [expr {$first + $index * $pitch}]
        if {$index < [llength $reserved] && $x < $high + $reach} {
            lappend clashes "$kind of $owner at x [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um"
        }
    }
    return $clashes
}

# ============================================================================
# Clock branches
# ============================================================================

# A branch is a clock gate, or a pseudo-gate buffer over ungated registers,
# with the registers that clock buffers reach from its output
proc branch_registers {net} {
    set registers {}
    set pending   [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

# Branch heads below a clock port: gates and pseudo-gates that buffers
# alone reach from it
proc branch_heads {clock} {
    set heads   {}
    set pending [list [[ord::get_db_block] findNet $clock]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name] || [string match clock_ungated_* [$inst getName]]} {
                lappend heads $inst
            } elseif {[string match BUF* $name]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $heads
}

# Late rising clock arrival at ss, from the SDC's arrival procedures
proc ss_latency {iterm} {
    set pin   [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $found] {
        return [sta::time_sta_ui [dict get $found $clock ss]]
    }
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean register arrival at ss of every branch of a clock, as a dict
proc branch_means {clock} {
    sta::worst_slack_cmd max
    set means {}
    foreach head [branch_heads $clock] {
        set output    [$head findITerm [expr {[string match ICG* [[$head getMaster] getName]] ? "GCLK" : "Y"}]]
        set registers [branch_registers [$output getNet]]
        if {![llength $registers]} {
            continue
        }
        set total 0.0
        foreach iterm $registers {
            set total [expr {$total + [ss_latency $iterm]}]
        }
        dict set means [$head getName] [expr {$total / [llength $registers]}]
    }
    return $means
}

proc report_branch_means {label} {
    foreach clock {clk hclk} {
        set means  [branch_means $clock]
        set values [dict values $means]
        set sorted [lsort -real -stride 2 -index 1 $means]
        puts [format "Branch means      %s, %s: %d branches, %.1f to %.1f ps, spread %.1f ps, register mean %.1f ps at ss" \
            $label $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [mean_clock_arrival $clock ss]]
        foreach {name mean} [concat [lrange $sorted 0 5] [lrange $sorted end-5 end]] {
            puts [format "                  %-60s %6.1f ps" $name $mean]
        }
    }
}
