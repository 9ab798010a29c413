# ============================================================================
# place.tcl -- global placement, scan stitching, detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/reserve.odb
load_liberty
load_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density 0.60

# The channel caps steer global placement only. The legalizer reads a
# partial blockage as a hard one and fails on the registers at the macro
# pins, so the caps go before it runs.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ============================================================================
# Scan chains
# ============================================================================

set chain_count 16
set lockup_cell DLLx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L

# Clock port behind a register clock pin, through clock gates, buffers
# and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Synchronizer first stages must not end a chain: their capture in a
# crossing would be read straight out at scan_out.
proc first_stage {inst} {
    return [regexp {(^|\.)stage1_reg(\[[0-9]+\])?$} [$inst getName]]
}

# A stripe is walked north on its west half and south on its east half
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# Removes a net without loads and the buffer or tie cell driving it
proc remove_dead_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_driver $input
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst] [clock_root [$inst findITerm CLK]]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set scan_enable [$block findNet scan_en]
set report  [open $pnr_dir/scan_chains.txt w]
set start   0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # One run of flops per clock domain, so that a chain crosses at most
    # once. The larger domain comes last, which ends the chains in clk as
    # scan_out is timed against it.
    set counts {}
    foreach flop $stripe {
        dict incr counts [lindex $flop 3]
    }
    set order {}
    foreach domain [lmap {domain count} [lsort -stride 2 -index 1 -integer $counts] {set domain}] {
        set members {}
        foreach flop $stripe {
            if {[lindex $flop 3] eq $domain} {
                lappend members $flop
            }
        }
        lappend order {*}[serpentine $members]
    }

    if {[first_stage [lindex $order end 0]]} {
        set domain [lindex $order end 3]
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {[lindex $flop 3] ne $domain} {
                break
            }
            if {![first_stage [lindex $flop 0]]} {
                set order [concat [lreplace $order $index $index] [list $flop]]
                break
            }
        }
        if {[first_stage [lindex $order end 0]]} {
            error "chain $chain can only end on a synchronizer first stage"
        }
    }

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous ""
    foreach flop $order {
        lassign $flop inst x y domain
        if {$previous ne ""} {
            lassign $previous previous_inst previous_x previous_y previous_domain
            set net [output_net $previous_inst QN]

            # Lockup latch, open while the launching clock is low
            if {$domain ne $previous_domain} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$chain]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set net [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                incr latches
                puts $report "chain $chain lockup latch from $previous_domain to $domain"
            }
        }
        [$inst findITerm SI] connect $net
        set previous $flop
    }

    # Last flop to scan_out through a buffer. The port leaves the tie net
    # that held it low, and a driver left without load goes.
    set last_net [output_net [lindex $order end 0] QN]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
    }
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain length $length first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $report
puts "Scan chains       $chain_count, $base to [expr {$base + ($extra > 0)}] flops, $latches lockup latches"

# ============================================================================
# Detailed placement
# ============================================================================

connect_supply
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
check_constrained

estimate_parasitics -placement
report_design_area
puts [format "Worst setup slack %.1f ps at ss" [sta::worst_slack -corner ss -max]]

write_stage place
