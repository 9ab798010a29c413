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
# in the repair. The path twins aim at +5 ps of setup, since run 29 came
# out of the reroute below 0.6 ps short here and 0.02 ps over at the
# sign-off, and a build on another host once read setup 2 ps apart.
set setup_margin 0
set hold_margin  3
set twin_target  5.0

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

# Cells on the worst path to each endpoint still short of the setup target
# at ss take their next faster twin (RVT to LVT, LVT to SLVT), which has the same
# footprint and pins, so that no wire changes. repair_timing -setup stops
# with a segmentation fault on routed databases (runs 11 and 23), so it
# runs only on what the twins leave. The path's capture flip-flop takes its
# twin too, for its shorter setup time: in run 29 the step copies' paths
# from s_axis_tvalid were SLVT throughout, and an SLVT copy gained 4.6 ps.
# Clock cells, launching flip-flops and spares are left alone. A round
# whose swaps break hold at ss or ff is undone.
proc path_twins {rounds target} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target]
        if {[llength $ends] == 0} {
            break
        }
        set changes {}
        foreach path_end $ends {
            set capture [get_full_name [get_property $path_end endpoint]]
            foreach pin [[$path_end path] pins] {
                if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                set ref  [get_property $cell ref_name]
                set flop [regexp {^(DFF|SDF)} $ref]
                if {[dict exists $changes $name] || [regexp {^(ICG|DLL|DHL|TIE)} $ref]
                        || ($flop && [get_full_name $pin] ne $capture)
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
path_twins 10 $twin_target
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

# ============================================================================
# Scan enable slew
# ============================================================================

# A clock gate clone takes the scan enable net of its original gate
# (cts.tcl), and the repairs before routing judge that net on estimated
# wires. In run 30 one BUFx24 drove 64 loads, 14 clones among them up to
# 90 um away, and their SE pins read up to 0.544 ns of slew at SS on the
# sign-off extraction, over the Liberty limit of 0.32 ns. Here every load
# of the scan enable tree over that limit on this extraction goes behind a
# new buffer, one for each group of such loads within 40 um, placed at the
# group's centroid.
set slew_limit  320.0
set slew_group  40.0

# The nets from scan_en through its buffers
proc scan_enable_nets {} {
    set nets  {}
    set queue [list [get_nets scan_en]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

set slew_index 0
foreach net [scan_enable_nets] {
    set slow {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $slew_limit} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            lappend slow [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    set slow [lsort -real -index 2 [lsort -real -index 1 $slow]]
    while {[llength $slow] > 0} {
        lassign [lindex $slow 0] - x0 y0
        set group {}
        set rest  {}
        foreach load $slow {
            lassign $load - x y
            if {abs($x - $x0) <= $slew_group && abs($y - $y0) <= $slew_group} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set slow $rest
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lappend pins [lindex $load 0]
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location $location \
            -buffer_name scan_slew_$slew_index -net_name scan_slew_net_$slew_index
        puts "Scan enable slew  [get_full_name $net]: [llength $pins] loads behind scan_slew_$slew_index at $location"
        incr slew_index
    }
}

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

# The reroute moves setup by a few ps. Paths short of the target on this
# extraction take faster twins once more, and the swaps are made on a fresh
# copy of the database just written, so that its wires stay as routed.
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
}
if {[path_twins 10 $twin_target] > 0} {
    set fresh [odb::dbDatabase_create]
    odb::read_db $fresh $pnr_dir/eco.odb
    set fresh_block [[$fresh getChip] getBlock]
    set swaps 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $routed [$inst getName]]} {
            if {![[$fresh_block findInst [$inst getName]] swapMaster [$fresh findMaster $master]]} {
                error "[$inst getName] did not take $master"
            }
            incr swaps
        }
    }
    write_stage eco $fresh
    puts "ECO cells         $swaps threshold swaps after the reroute, routing kept"
    report_slack rerouted
}
report_design_area
