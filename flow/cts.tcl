# ============================================================================
# cts.tcl -- clock trees for clk and hclk
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/repair.odb
load_liberty
load_constraints

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================

# The SRAM clock pins are taken off the clock nets while the trees are
# built, and hung on them afterwards at the arrival of the registers that
# capture their read data.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Macro clock pins  [llength $macro_clocks] taken off their nets"

# ============================================================================
# Clock gate branches
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

# ============================================================================
# Clock gate clones
# ============================================================================

# Registers of a unit behind one gate can spread over a third of the core
# (u_datapath.u_weight: 898 registers, 63.6 um from the gate in run 14).
# Each gate with more than gate_group registers is cloned, one clone for
# each group of nearby registers from a recursive split along the longer
# side, with clock, enable and test enable shared. Every gated tree is then
# small and about equally deep, so the branches balance without delay.
# Each clone's clock pin toggles on every edge whatever its enable, and
# adds a sink to the top tree. On run 17's placement, groups of up to 128
# registers within 45 um (86 clones, a top tree of two levels) drew 2.59 mW
# of clock power at the workload's activity on the global route, against
# 2.92 mW with groups of 64 within 30 um (158 clones, three levels), at the
# same branch spread.
set dbu        [$block getDbUnitsPerMicron]
set gate_group 128
set gate_span  [expr {45 * $dbu}]
set gate_least 16

# Width and height of the box around points {iterm x y}
proc box_size {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Points split in two halves along the longer side of their box
proc split_points {points} {
    lassign [box_size $points] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half   [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Points split in halves until each group holds at most limit points
# within a half perimeter of span. Groups of fewer than twice least points
# may span twice as far, because scattered registers otherwise end in
# groups of one or two, whose branches run 20 ps early.
proc register_groups {points limit span least} {
    lassign [box_size $points] width height
    set allowed [expr {[llength $points] < 2 * $least ? 2 * $span : $span}]
    if {[llength $points] <= $limit && $width + $height <= $allowed || [llength $points] == 1} {
        return [list $points]
    }
    set groups {}
    foreach half [split_points $points] {
        lappend groups {*}[register_groups $half $limit $span $least]
    }
    return $groups
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Point of least Manhattan distance to a set of points: the median in x
# and in y
proc median_point {points} {
    set middle [expr {[llength $points] / 2}]
    list [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle] \
         [lindex [lsort -integer [lmap point $points {lindex $point 2}]] $middle]
}

proc place_at_centroid {inst points} {
    lassign [centroid $points] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set clones {}
foreach gate $clock_gates {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    if {![llength $points]} {
        continue
    }
    set groups [register_groups $points $gate_group $gate_span $gate_least]
    place_at_centroid $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        set clone  [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
        set output [odb::dbNet_create $block [$gate getName]_clone_net_$index]
        $output setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $output
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        place_at_centroid $clone $group
        lappend clones $clone
        incr index
    }
}
set clock_gates [concat $clock_gates $clones]
connect_supply
detailed_placement
puts "Clock gates       [llength $clones] clones for groups of at most $gate_group registers"

# ============================================================================
# Leaf level
# ============================================================================

source $pnr_dir/cts_budget.tcl
set clock_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters

# Every gate, and a pseudo-gate buffer over each group of ungated registers,
# drives one leaf buffer for each cluster of at most cts_cluster_size
# registers. Every register is then a gate and a leaf buffer below the top
# tree, so the branches differ only by wire.
set pseudo_gate BUFx4_ASAP7_75t_L
set leaf_span   [expr {25 * $dbu}]
set leaf_least  6
set clock_index 0
set leaf_count  0

proc add_clock_buffer {master_name input x y prefix} {
    global block clock_index
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${prefix}_$clock_index]
    set output [odb::dbNet_create $block ${prefix}_net_$clock_index]
    incr clock_index
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc move_loads {points net} {
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    return $points
}

proc hang_leaves {net} {
    global cts_cluster_size leaf_span leaf_least leaf_count
    foreach group [register_groups [net_points $net] $cts_cluster_size $leaf_span $leaf_least] {
        set leaf [add_clock_buffer BUFx4_ASAP7_75t_L $net {*}[median_point $group] clock_leaf]
        move_loads $group [[$leaf findITerm Y] getNet]
        incr leaf_count
    }
}

foreach gate $clock_gates {
    hang_leaves [[$gate findITerm GCLK] getNet]
}

set pseudo_gates {}
foreach clock {clk hclk} {
    set root [$block findNet $clock]
    set ungated {}
    foreach point [net_points $root] {
        if {![string match ICG* [[[[lindex $point 0] getInst] getMaster] getName]]} {
            lappend ungated $point
        }
    }
    foreach group [register_groups $ungated $gate_group $gate_span $gate_least] {
        set buffer [add_clock_buffer $pseudo_gate $root {*}[centroid $group] clock_ungated_$clock]
        move_loads $group [[$buffer findITerm Y] getNet]
        hang_leaves [[$buffer findITerm Y] getNet]
        lappend pseudo_gates $buffer
    }
}
puts "Leaf level        $leaf_count leaf buffers, [llength $pseudo_gates] pseudo-gates of $pseudo_gate"

# ============================================================================
# Top trees
# ============================================================================

# Each clock drives its gates and pseudo-gates through a tree of equal
# depth. The sinks are split in two along the longer side of their box,
# twice for each level, and a buffer at the centroid of each quarter drives
# it, down to top_fanout sinks a buffer. A buffer at the port feeds a root
# buffer at the centroid of all sinks.
# Two levels serve top_fanout * 16 sinks. At 8 a buffer, the 1.1 GHz
# grade's 129 clk sinks (run 25) took a third level: 16 trunk and 48 more
# bottom buffers, 0.30 mW of clock power at the workload over run 21's two
# levels. At 10, up to 160 sinks stay on two levels, each bottom buffer
# (BUFx12) driving 8 to 10 of them. hclk (133 sinks in run 24) also drops
# from three levels to two.
set top_fanout   10
set trunk_buffer BUFx16f_ASAP7_75t_L

proc quarters {points} {
    set parts {}
    foreach half [split_points $points] {
        if {[llength $half] > 1} {
            lappend parts {*}[split_points $half]
        } elseif {[llength $half]} {
            lappend parts $half
        }
    }
    return $parts
}

proc build_top {net points levels clock {depth 1}} {
    if {$levels == 0} {
        move_loads $points $net
        return
    }
    foreach part [quarters $points] {
        if {$levels == 1} {
            set buffer [add_clock_buffer BUFx12_ASAP7_75t_L $net {*}[centroid $part] clock_bottom_$clock]
        } else {
            set buffer [add_clock_buffer $::trunk_buffer $net {*}[centroid $part] clock_trunk${depth}_$clock]
        }
        build_top [[$buffer findITerm Y] getNet] $part [expr {$levels - 1}] $clock [expr {$depth + 1}]
    }
}

foreach clock {clk hclk} {
    set root   [$block findNet $clock]
    set sinks  [net_points $root]
    set levels 0
    while {[llength $sinks] > $top_fanout * (4 ** $levels)} {
        incr levels
    }
    set port [lindex [$root getBTerms] 0]
    lassign [$port getFirstPinLocation] found port_x port_y
    set port_buffer [add_clock_buffer $trunk_buffer $root $port_x $port_y clock_port_$clock]
    set top [add_clock_buffer $trunk_buffer [[$port_buffer findITerm Y] getNet] {*}[centroid $sinks] clock_root_$clock]
    build_top [[$top findITerm Y] getNet] $sinks $levels $clock
    puts [format "Top tree          %s: %d sinks, %d levels of quarters below the root at (%.1f, %.1f) um" \
        $clock [llength $sinks] $levels {*}[lmap value [centroid $sinks] {expr {double($value) / $dbu}}]]
}

detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ============================================================================
# Buffer sizes
# ============================================================================

source [file dirname [info script]]/clock_sizes.tcl

# ============================================================================
# Macros on the register tree
# ============================================================================

estimate_parasitics -placement

# Input pins on the nets that tree buffers alone reach from a clock root,
# so that no macro is hung behind a clock gate
proc ungated_loads {root} {
    set loads   {}
    set pending [list $root]
    set seen    {}
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $loads
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# Nearly every register sits behind a clock gate, and the few ungated
# leaves lie far from the macro row. Each macro therefore gets a buffer
# of its own beside its clock pin, fed from the nearest ungated pin that
# is at least one buffer delay ahead of the mean register arrival. These
# are mostly nets that feed the clock gates next to the macro row.
set target       [mean_clock_arrival clk ss]
set buffer_delay 40
set feeds        {}
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [pin_centre $iterm] x y
    set nearest  ""
    set distance 0
    foreach load [ungated_loads $root] {
        if {[rise_arrival $load] > $target - $buffer_delay} {
            continue
        }
        lassign [pin_centre $load] load_x load_y
        set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $length < $distance} {
            set nearest  $load
            set distance $length
        }
    }
    if {$nearest eq ""} {
        error "no ungated clock pin of [$root getName] for [[$iterm getInst] getName]"
    }
    lappend feeds [list $iterm [$nearest getNet] $x $y $distance]
}

# insert_buffer stopped with EST-0104 once the macro pins had moved, so
# the buffers are made in the database
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $clock_buffer]
set index  0
foreach feed $feeds {
    lassign $feed iterm net x y distance
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set output [odb::dbNet_create $block macro_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock       %-55s from %s, %.1f um" \
        [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}]]
    incr index
}

# ============================================================================
# Legalization and reports
# ============================================================================

# Long clock wires, such as the ungated net that reaches the read flags
# beside every macro, are split at the wire limit
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_trunk_wire

# The tree is sized once the macro clock buffers are in place, since they
# load the bottom nets that feed them. Sized before, the gates behind those
# nets came 25 ps late in a trial of this sizing.
size_clock_tree

detailed_placement
check_placement -verbose
connect_supply
estimate_parasitics -placement

# Macro arrivals against the register mean at ss
set target [mean_clock_arrival clk ss]
foreach entry $macro_clocks {
    set iterm [lindex $entry 0]
    puts [format "Macro clock       %-55s %6.1f ps, mean %6.1f ps" \
        [[$iterm getInst] getName] [rise_arrival $iterm] $target]
}

report_head_arrivals placement
report_branch_means placement
report_clock_wire placement hpwl
report_power -corner ss

report_clock_skew -setup
report_clock_latency
puts [format "Worst setup slack %.1f ps at ss" [sta::worst_slack -corner ss -max]]
puts [format "Worst hold slack  %.1f ps at ff" [sta::worst_slack -corner ff -min]]

write_stage cts
