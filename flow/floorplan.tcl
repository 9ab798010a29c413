# ============================================================================
# floorplan.tcl -- die, rows, macros and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

# RVT joins the database in the threshold mix stage (vt_swap.tcl)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_early {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
load_liberty
read_verilog $::env(NETLIST)
link_design diffa_cae
load_constraints

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.52
set aspect      [expr {4.0 / 3.0}]
set margin      2.16
set row_height  0.27
set site_width  0.054

# Solve (aspect * H - 2 margin) (H - 2 margin) = core area for the die height H
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a           $aspect
set b           [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c           [expr {4.0 * $margin * $margin - $core_target}]
set die_height  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# A height in steps of three rows keeps the width on the 1 nm grid
set die_height  [expr {round($die_height / (3 * $row_height)) * 3 * $row_height}]

# The outline is fixed at RTL freeze, where 52% of the core gave 561 rows.
# A later netlist keeps it, and the computed height is only reported.
set frozen_height [expr {561 * $row_height}]
if {abs($die_height - $frozen_height) > 0.001} {
    puts [format "Note: 52%% would give a die height of %.3f um, the frozen outline keeps %.3f um" \
        $die_height $frozen_height]
}
set die_height  $frozen_height
set die_width   [expr {$die_height * $aspect}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width  [snap_down [expr {$die_width - 2 * $margin}] $site_width]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_lx     [microns [$core xMin]]
set core_ly     [microns [$core yMin]]
set core_ux     [microns [$core xMax]]
set core_uy     [microns [$core yMax]]
set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

puts [format "Standard cells    %10.1f um2" $cell_area]
puts [format "Macros            %10.1f um2" $macro_area]
puts [format "Die               %10.3f x %.3f um" $die_width $die_height]
puts [format "Core              %10.3f x %.3f um, %.1f um2" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_area]
puts [format "Utilization       %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Macros
# ============================================================================

proc find_macro {master_name instance} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "(^|\[./\])${instance}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name in $instance, found [llength $found]"
    }
    return [lindex $found 0]
}

proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

foreach name {guide0 guide1 rev_side0 rev_side1} {
    set ram($name) [find_macro fakeram7_256x32 u_$name]
}
foreach name {rev_cost0 rev_cost1} {
    set ram($name) [find_macro fakeram_256x128 u_$name]
}
foreach name {colstate0 colstate1} {
    set ram($name) [find_macro fakeram7_256x256 u_$name]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 8} {
    error "expected eight macros, found $macro_count"
}

set small_width  [microns [[$ram(guide0) getMaster] getWidth]]
set small_height [microns [[$ram(guide0) getMaster] getHeight]]
set cost_width   [microns [[$ram(rev_cost0) getMaster] getWidth]]
set state_width  [microns [[$ram(colstate0) getMaster] getWidth]]
set row_depth    [microns [[$ram(colstate0) getMaster] getHeight]]

# Fakeram pins sit on M4 at multiples of 48 nm from the macro origin, so
# origins on that pitch put every pin on an M4 track.
set pin_pitch    0.048
set macro_top    [snap_down $core_uy $pin_pitch]
set macro_bottom [expr {$macro_top - $row_depth}]

# Channel widths follow the signal pins that face each channel
set pins_a       [expr {[signal_pins $ram(guide0)] + [signal_pins $ram(guide1)] \
                      + [signal_pins $ram(rev_side0)] + [signal_pins $ram(rev_side1)]}]
set pins_b       [expr {[signal_pins $ram(rev_cost0)] + [signal_pins $ram(rev_cost1)]}]
set pins_c       [expr {[signal_pins $ram(colstate0)] + [signal_pins $ram(colstate1)]}]
set free_width   [expr {$core_ux - $core_lx - 2 * $small_width - 2 * $cost_width - 2 * $state_width}]
set channel_a    [snap_down [expr {$free_width * $pins_a / ($pins_a + $pins_b + $pins_c)}] $site_width]
set channel_b    [snap_down [expr {$free_width * $pins_b / ($pins_a + $pins_b + $pins_c)}] $site_width]

# West to east: guide | A | reversal side, reversal cost | B | reversal
# cost, column state | C | column state. The east pair ends on the core edge.
set x_guide      $core_lx
set x_side       [snap_up [expr {$x_guide + $small_width + $channel_a}] $site_width]
set x_cost0      [snap_up [expr {$x_side + $small_width}] $site_width]
set x_cost1      [snap_up [expr {$x_cost0 + $cost_width + $channel_b}] $site_width]
set x_state0     [snap_up [expr {$x_cost1 + $cost_width}] $site_width]
set x_state1     [snap_down [expr {$core_ux - $state_width}] $site_width]
set y_upper      [expr {$macro_top - $small_height}]

# The stacked pairs keep a gap of twelve M4 pitches. Abutted, the lower
# macro's top obstruction and the upper macro's lowest pin break M4 spacing.
set stack_gap    [expr {12 * $pin_pitch}]
set y_lower      [expr {$y_upper - $small_height - $stack_gap}]
set channel_c    [expr {$x_state1 - $x_state0 - $state_width}]

puts [format "Channel A         %10.3f um for %d pins" [expr {$x_side - $x_guide - $small_width}] $pins_a]
puts [format "Channel B         %10.3f um for %d pins" [expr {$x_cost1 - $x_cost0 - $cost_width}] $pins_b]
puts [format "Channel C         %10.3f um for %d pins" $channel_c $pins_c]

place_macro -macro_name [$ram(guide0) getName]    -location [list $x_guide $y_upper]      -orientation MY
place_macro -macro_name [$ram(guide1) getName]    -location [list $x_guide $y_lower]      -orientation MY
place_macro -macro_name [$ram(rev_side0) getName] -location [list $x_side $y_upper]       -orientation R0
place_macro -macro_name [$ram(rev_side1) getName] -location [list $x_side $y_lower]       -orientation R0
place_macro -macro_name [$ram(rev_cost0) getName] -location [list $x_cost0 $macro_bottom] -orientation MY
place_macro -macro_name [$ram(rev_cost1) getName] -location [list $x_cost1 $macro_bottom] -orientation R0
place_macro -macro_name [$ram(colstate0) getName] -location [list $x_state0 $macro_bottom] -orientation MY
place_macro -macro_name [$ram(colstate1) getName] -location [list $x_state1 $macro_bottom] -orientation R0

foreach name [lsort [array names ram]] {
    $ram($name) setPlacementStatus FIRM
}

# Legality: inside the core, on the manufacturing grid, no overlap
set grid   [[ord::get_db_tech] getManufacturingGrid]
set errors 0
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name lies outside the core"
        incr errors
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        puts "macro $name is off the manufacturing grid"
        incr errors
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macro $name overlaps [$other getName]"
            incr errors
        }
    }
    lappend placed $inst
}
if {$errors > 0} {
    error "$errors macro placement errors"
}

# ============================================================================
# Channel blockages
# ============================================================================

# Logic in a channel is capped at 60% so that the registers at the macro
# pins keep room for hold buffers and the pin rows stay routable.
set channel_density 60
foreach {x_west x_east} [list [expr {$x_guide + $small_width}] $x_side \
                              [expr {$x_cost0 + $cost_width}] $x_cost1 \
                              [expr {$x_state0 + $state_width}] $x_state1] {
    create_blockage -region [list $x_west $macro_bottom $x_east $core_uy] -max_density $channel_density
}

# ============================================================================
# Pins
# ============================================================================

# Pins are spread evenly along their span in the order given, on the
# middle of a track of their layer.
proc spread_pins {names edge layer low high} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid  [$block findTrackGrid $tech_layer]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set count [llength $names]
    set step  [expr {($high - $low) / $count}]
    set width [microns [$tech_layer getWidth]]
    set depth [expr {4 * $width}]
    set index 0
    foreach name $names {
        set target [expr {round(($low + ($index + 0.5) * $step) * [$block getDbUnitsPerMicron])}]
        set nearest [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($nearest - $target)} {
                set nearest $track
            }
        }
        set position [microns $nearest]
        switch $edge {
            west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $position] ; set size [list $depth $width] }
            east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $position] ; set size [list $depth $width] }
            south { set location [list $position [expr {[microns [$die yMin]] + $depth / 2}]] ; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

proc bus {name high} {
    set bits {}
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc port_width {name} {
    set high -1
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            set high [expr {max($high, $bit)}]
        }
    }
    return $high
}

# Stream pins stay in the band below the macro row
set band_low    [expr {$core_ly + 2.0}]
set band_high   [expr {$macro_bottom - 2.0}]

set input_pins  [concat s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser \
                     [bus s_axis_tdata [port_width s_axis_tdata]]]
set output_pins [concat m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser \
                     [bus m_axis_tdata [port_width m_axis_tdata]]]
spread_pins $input_pins  west M4 $band_low $band_high
spread_pins $output_pins east M4 $band_low $band_high

# South edge, west to east: scan inputs, resets and the fabric clock, the
# AHB requests, the core clock in the middle, the AHB responses, scan outputs
set south_pins  [concat [bus scan_in [port_width scan_in]] scan_en rst_n hresetn hclk \
                     ahb_hsel [bus ahb_haddr [port_width ahb_haddr]] \
                     [bus ahb_htrans [port_width ahb_htrans]] ahb_hwrite \
                     [bus ahb_hsize [port_width ahb_hsize]] ahb_hready \
                     [bus ahb_hwdata [port_width ahb_hwdata]] \
                     clk \
                     ahb_hreadyout ahb_hresp [bus ahb_hrdata [port_width ahb_hrdata]] irq \
                     [bus scan_out [port_width scan_out]]]
spread_pins $south_pins south M5 [expr {$core_lx + 2.0}] [expr {$core_ux - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

write_stage floorplan
