# ============================================================================
# eco.tcl -- timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/vt_swap.odb
load_liberty
set ::clock_tree_built 1
load_rc

# The router's result depends on the thread count, as in droute.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
file mkdir $pnr_dir/reports

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/eco_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/eco_routed.spef
}

# The SDC picks its port budget reference on this extraction, as the
# sign-off does (setup.tcl). Read before it, the enable of the table gate
# read +11.4 ps here and -0.95 ps at sign-off in run 13.
load_sdc

# Shift mode times the hold of rst_n and the scan ports, which func cuts,
# so the cuts are lifted here as in cts_repair.tcl
set_multicycle_path -hold -reset_path -from [get_ports rst_n] 0
set_multicycle_path -hold -reset_path -from [get_ports {scan_in[*]}] 0
set_multicycle_path -hold -reset_path -to [get_ports {scan_out[*]}] 0

proc report_slack {label} {
    foreach corner {ss ff} {
        puts [format "%-7s setup %s  WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
        puts [format "%-7s hold  %s  WNS %8.1f ps  TNS %10.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
report_slack before

# ============================================================================
# Repair
# ============================================================================

# This extraction read setup 2 to 7 ps worse than the sign-off in runs 06
# and 07, and FF hold up to 1.4 ps better, so only hold carries a margin
set setup_margin 0
set hold_margin  3

proc unlock_cells {block} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Threshold swaps
# ============================================================================

# A clock gate whose enable is within 10 ps of failing setup takes its SLVT
# twin (setup.tcl), so its wires stay as routed. On run 11's routed
# database repair_timing stopped with a segmentation fault on the one
# endpoint it had to repair, a clock gate enable 0.8 ps short.
gate_twins 10
report_slack swapped

# Cells on the worst path to each endpoint still short of setup at ss take
# their next faster twin (RVT to LVT, LVT to SLVT), which has the same
# footprint and pins, so that no wire changes. repair_timing -setup stops
# with a segmentation fault on routed databases (runs 11 and 23), so it
# runs only on what the twins leave. Clock cells, flip-flops and spares are
# left alone. A round whose swaps break hold at ss or ff is undone.
proc path_twins {rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0]
        if {[llength $ends] == 0} {
            break
        }
        set changes {}
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                set ref  [get_property $cell ref_name]
                if {[dict exists $changes $name] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} $ref]
                        || [string match clock_* $name] || [string match spare_* $name]} {
                    continue
                }
                if {[string match *_ASAP7_75t_R $ref]} {
                    set twin [string range $ref 0 end-1]L
                } elseif {[string match *_ASAP7_75t_L $ref]} {
                    set twin [string range $ref 0 end-1]SL
                } else {
                    continue
                }
                set library_cell [lindex [get_lib_cells -quiet */$twin] 0]
                if {$library_cell eq ""} {
                    continue
                }
                dict set changes $name [list $ref $library_cell]
            }
        }
        if {[dict size $changes] == 0} {
            break
        }
        dict for {name change} $changes {
            replace_cell [get_cells $name] [lindex $change 1]
        }
        set hold [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
        if {$hold < 0} {
            dict for {name change} $changes {
                replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $change 0]] 0]
            }
            puts "Path twins        round $round: [dict size $changes] swaps undone, hold [format %.1f $hold] ps"
            break
        }
        incr swapped [dict size $changes]
        puts "Path twins        round $round: [llength $ends] endpoints short, [dict size $changes] cells on faster twins"
    }
    return $swapped
}
path_twins 10
report_slack twins

# repair_timing -setup only where the twins left an endpoint short
set setup_short [expr {[sta::worst_slack -corner ss -max] < 0}]

unset_dont_use [get_lib_cells */HB*]

# The repair only sizes cells and adds buffers, so that every other cell
# keeps its routed place
if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Only new and resized cells may move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO cells         [llength $changed] new or resized"

# A swap between threshold flavours keeps the cell's footprint and pins,
# so its wires stay as routed
set twins {}
foreach inst $changed {
    set name [$inst getName]
    set now  [[$inst getMaster] getName]
    if {[dict exists $before $name]
        && [string map {_75t_SL _75t_L _75t_R _75t_L} $now]
           eq [string map {_75t_SL _75t_L _75t_R _75t_L} [dict get $before $name]]} {
        dict set twins $name $now
    }
}

# Extraction drops the router's patches (min-area and the like), so this
# session never writes the database it extracted. With no cell changed the
# routed database passes on as it is, and with threshold swaps alone they
# are made again on a fresh copy of it.
if {[llength $changed] == [dict size $twins]} {
    unlock_cells $block
    report_slack after
    if {[dict size $twins] == 0} {
        file copy -force $pnr_dir/vt_swap.odb $pnr_dir/eco.odb
        exit
    }
    set fresh [odb::dbDatabase_create]
    odb::read_db $fresh $pnr_dir/vt_swap.odb
    set fresh_block [[$fresh getChip] getBlock]
    dict for {name master} $twins {
        if {![[$fresh_block findInst $name] swapMaster [$fresh findMaster $master]]} {
            error "$name did not take $master"
        }
    }
    odb::write_db $fresh $pnr_dir/eco.odb
    puts "ECO cells         [dict size $twins] threshold swaps, routing kept"
    exit
}

detailed_placement
unlock_cells $block
check_placement -verbose
connect_supply

# This path serves a timing ECO only, where cells were added or resized.
# Every signal net is routed again from new global routes, with the
# settings of groute.tcl, so every metal mask changes. The extraction above
# rewrites every wire of this session without its patches, and a route of
# the changed nets alone then reads some 440,000 markers on the nets that
# were not touched. A change of connections alone goes through the
# metal-only stage (eco_metal.tcl), which routes from the release's DEF.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion
repair_antennas
check_antennas

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
    -droute_end_iter      64 \
    -output_drc           $pnr_dir/reports/eco_drc.rpt \
    -drc_report_iter_step 8 \
    -verbose              1

check_antennas
if {![design_is_routed]} {
    error "nets are left unrouted"
}
set report  [open $pnr_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "Routing violations $markers"

write_stage eco

# ============================================================================
# Extracted timing after the ECO
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/eco_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/eco_final.spef
}
report_slack after
report_design_area
