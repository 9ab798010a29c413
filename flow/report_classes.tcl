# ============================================================================
# report_classes.tcl -- failing setup endpoints and their cells by path class
# ============================================================================
#
# Times a placed or routed database at one corner in func mode, at the
# period that CLK_PERIOD gives the SDC, and counts by path class (plan,
# section 9.2) the setup endpoints under CLASS_MARGIN ps of slack and the
# cells on their paths. It then lists the worst CLASS_WORST endpoints with
# class, logic depth, and cell and wire delay.
#
#   CLASS_DB      database to time
#   CLASS_RC      spef FILE, or placement or global_routing (estimates)
#   CLASS_CORNER  corner (default ss)
#   CLASS_MARGIN  slack in ps below which an endpoint counts (default 0)
#   CLASS_PATHS   paths taken for each endpoint (default 8)
#   CLASS_WORST   endpoints listed in detail (default 20)
#   CLASS_SLVT    1 to class every SLVT cell as well
#
# A cell counts for the class of the worst counted path through it. Cells
# whose own worst slack is under the margin but that lie on none of the
# paths taken are counted apart, so the totals show what the paths missed.

source [file dirname [info script]]/setup.tcl
package require json

set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "ss"}]
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 0}]
set paths  [expr {[info exists ::env(CLASS_PATHS)]  ? $::env(CLASS_PATHS)  : 8}]
set worst  [expr {[info exists ::env(CLASS_WORST)]  ? $::env(CLASS_WORST)  : 20}]
set rc     $::env(CLASS_RC)

read_db $::env(CLASS_DB)
load_liberty $corner
set ::clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name =~ ICG*"]] > 0 && \
                              [llength [get_cells -quiet clock_leaf_*]] > 0}]
switch -- $rc {
    placement      { load_constraints { estimate_parasitics -placement } }
    global_routing { load_constraints { global_route -allow_congestion -verbose; estimate_parasitics -global_routing } }
    default        { load_constraints [list read_spef -corner $corner $rc] }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

puts "Database       $::env(CLASS_DB)"
puts "Parasitics     $rc"
puts "Corner         $corner"
puts "clk period     [get_property [get_clocks clk] period] ps"
puts "Tree built     $::clock_tree_built"
puts "Margin         $margin ps"

# ============================================================================
# Path classes
# ============================================================================

set classes {horizontal vertical booth input winner output macro ahb other}
array set class_title {
    horizontal "horizontal loops (lanes of u_left, u_right)"
    vertical   "vertical bank V2 (lanes of u_vertical)"
    booth      "Booth-select copies and their buffers"
    input      "input stream (s_axis to step copies, gate enables, tready)"
    winner     "winner X1, X2"
    output     "output FIFO and m_axis"
    macro      "macro paths (SRAM pins)"
    ahb        "AHB side (hclk)"
    other      "other core paths"
}

proc is_macro {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    return [string match fakeram* [get_property $cell ref_name]]
}

# The class of a path is that of its endpoint, except that paths from or
# to the input stream pins, the SRAM pins and the hclk registers form
# classes of their own
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set from  [get_full_name $start]
    set to    [get_full_name $end]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
    if {[string match s_axis_* $from] || $to eq "s_axis_tready"} {
        return input
    }
    if {[is_macro $start] || [is_macro $end]} {
        return macro
    }
    if {$clock eq "hclk" || [string match u_ahb_regs.* $to]} {
        return ahb
    }
    if {[string match m_axis_* $to] || [string match u_out_port.* $to] || $from eq "m_axis_tready"} {
        return output
    }
    if {[string match u_datapath.u_left.g_lane* $to] || [string match u_datapath.u_right.g_lane* $to]} {
        return horizontal
    }
    if {[string match u_datapath.u_vertical.g_lane* $to]} {
        return vertical
    }
    if {[string match u_datapath.u_winner.* $to]} {
        return winner
    }
    return other
}

# Booth-select copies (the k registers of a bank that feed its lanes) and
# the buffers and inverters right behind them count apart from the class
# of the path's endpoint
proc from_copies {path_end} {
    return [string match u_datapath.*.copy_* [get_full_name [get_property $path_end startpoint]]]
}

proc is_buffer {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# Cells of a path by class: a dict of cell name to class
proc path_cells {path_end class} {
    set cells [dict create]
    set select [from_copies $path_end]
    foreach pin [[$path_end path] pins] {
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $cells $name]} {
            continue
        }
        if {$select && [dict size $cells] > 0 && ![is_buffer $cell]} {
            set select 0
        }
        dict set cells $name [expr {$select ? "booth" : $class}]
    }
    return $cells
}

# ============================================================================
# Endpoints and cells by class
# ============================================================================

set slack_max [sta::time_ui_sta $margin]
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_max -sort_by_slack]

foreach class $classes {
    set count($class) 0
    set cells($class) 0
    set flops($class) 0
    set lowest($class) ""
}
set cell_class [dict create]

# A later search frees the path ends of the earlier one, so the endpoints
# are read out before the paths to each are searched
set end_rows {}
foreach end $ends {
    lappend end_rows [list [path_class $end] [ps [$end slack]] [get_full_name [get_property $end endpoint]] \
                          [from_copies $end]]
}

foreach class $classes {
    set copies($class) 0
}
foreach row $end_rows {
    lassign $row class slack to copy
    incr count($class)
    incr copies($class) $copy
    if {$lowest($class) eq ""} {
        set lowest($class) $slack
    }
    set to_pin [get_pins -quiet $to]
    if {$to_pin eq ""} {
        set to_pin [get_ports $to]
    }
    foreach path_end [find_timing_paths -path_delay max -corner $corner -to $to_pin \
                          -group_path_count $paths -endpoint_path_count $paths \
                          -slack_max $slack_max] {
        dict for {name cell_class_of} [path_cells $path_end $class] {
            if {![dict exists $cell_class $name]} {
                dict set cell_class $name $cell_class_of
            }
        }
    }
}

# Every standard cell whose worst output slack is under the margin and that
# lies on none of those paths takes the class of its worst path
set placed 0
set short_cells 0
set traced 0
set clock_pins {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref] || [string match {TAPCELL*} $ref] || [string match {DECAP*} $ref] \
            || [string match {FILLER*} $ref]} {
        continue
    }
    incr placed
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $slack_max} {
            incr short_cells
            set name [get_full_name $cell]
            if {![dict exists $cell_class $name]} {
                set path_end [lindex [find_timing_paths -path_delay max -corner $corner -through $pin \
                                          -group_path_count 1 -endpoint_path_count 1] 0]
                set on_path {}
                if {$path_end ne ""} {
                    set on_path [path_cells $path_end [path_class $path_end]]
                }
                if {[dict exists $on_path $name]} {
                    dict set cell_class $name [dict get $on_path $name]
                    incr traced
                } else {
                    # The slack is that of a clock network pin, which no
                    # data path passes through
                    lappend clock_pins [get_full_name $pin]
                }
            }
            break
        }
    }
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
dict for {name class} $cell_class {
    if {[dict exists $registers $name]} {
        incr flops($class)
    } else {
        incr cells($class)
    }
}

puts ""
puts "Failing setup endpoints and cells on their paths by class"
puts [format "%-50s %9s %7s %9s %7s %7s" Class Endpoints "From k" "Worst ps" Cells Flops]
set total_ends 0
set total_cells 0
set total_flops 0
foreach class $classes {
    puts [format "%-50s %9d %7d %9s %7d %7d" $class_title($class) $count($class) $copies($class) \
              [expr {$lowest($class) eq "" ? "--" : $lowest($class)}] $cells($class) $flops($class)]
    incr total_ends  $count($class)
    incr total_cells $cells($class)
    incr total_flops $flops($class)
}
set worst_slack [expr {[llength $end_rows] ? [lindex $end_rows 0 1] : "--"}]
puts [format "%-50s %9d %7s %9s %7d %7d" total $total_ends "" $worst_slack $total_cells $total_flops]
puts ""
puts "Standard cells (no taps, decaps or fill)       $placed"
puts "Cells with an output under the margin          $short_cells"
puts "  classed by their own worst path              $traced"
puts "  on no data path (clock network pins)         [llength $clock_pins]"
foreach pin [lrange $clock_pins 0 9] {
    puts "    $pin"
}
puts "Paths taken for each endpoint                  $paths"
puts "From k: endpoints whose worst path starts at a Booth-select copy"

# ============================================================================
# SLVT cells by class
# ============================================================================

# With CLASS_SLVT set, every SLVT cell is classed by the worst setup path
# through its output, for the budget table of the plan (section 13). Clock
# tree cells (clock gates, their clones and the trimmed leaves) count
# apart, as do cells on no timed data path.
if {[info exists ::env(CLASS_SLVT)] && $::env(CLASS_SLVT)} {
    foreach class [concat $classes {clock untimed}] {
        set slvt($class) 0
    }
    set slvt_total 0
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
        set ref [get_property $cell ref_name]
        if {[string match {TAPCELL*} $ref] || [string match {DECAP*} $ref] || [string match {FILLER*} $ref]} {
            continue
        }
        incr slvt_total
        set name [get_full_name $cell]
        set ref  [get_property $cell ref_name]
        set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
        if {[string match ICG* $ref] || [string match clock_* $name] || [string match *_icg* $name]} {
            incr slvt(clock)
            continue
        }
        if {[dict exists $cell_class $name]} {
            incr slvt([dict get $cell_class $name])
            continue
        }
        set path_end ""
        if {$output ne ""} {
            set path_end [lindex [find_timing_paths -path_delay max -corner $corner -through $output \
                                      -group_path_count 1 -endpoint_path_count 1] 0]
        }
        if {$path_end eq ""} {
            incr slvt(untimed)
            continue
        }
        set on_path [path_cells $path_end [path_class $path_end]]
        if {[dict exists $on_path $name]} {
            incr slvt([dict get $on_path $name])
        } else {
            incr slvt(untimed)
        }
    }
    puts ""
    puts "SLVT cells by class (worst setup path through each cell)"
    puts [format "%-50s %7s %9s" Class Cells "Of placed"]
    foreach class [concat $classes {clock untimed}] {
        set title [expr {$class eq "clock" ? "clock gates, clones and tree cells" : \
                         $class eq "untimed" ? "on no timed data path" : $class_title($class)}]
        puts [format "%-50s %7d %8.1f%%" $title $slvt($class) [expr {100.0 * $slvt($class) / $placed}]]
    }
    puts [format "%-50s %7d %8.1f%%" total $slvt_total [expr {100.0 * $slvt_total / $placed}]]
}

# ============================================================================
# Worst endpoints in detail
# ============================================================================

# Logic depth counts the cells between the launching register or port and
# the endpoint. Cell delay is the sum over arcs through a cell, wire delay
# the sum over net arcs; both include the derates.
puts ""
puts "Worst $worst setup endpoints of clk at $corner"
puts [format "%8s %-11s %5s %8s %8s  %s" "Slack" Class Depth "Cell ps" "Wire ps" "Startpoint -> endpoint"]
set json_file $::env(PNR_DIR)/classes_worst.json
report_checks -path_delay max -corner $corner -path_group clk -group_path_count $worst \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -format json > $json_file
# The timer's first warning of a run (STA-1010, no common period of clk and
# hclk) lands in the redirected file ahead of the JSON; any other text
# there stops the report.
set stream [open $json_file]
set text   [read $stream]
close $stream
set start  [string first "\{" $text]
if {$start < 0} {
    error "$json_file holds no JSON"
}
foreach line [split [string range $text 0 [expr {$start - 1}]] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match {\[WARNING STA-1010\]*} $line]} {
        error "$json_file: '$line' ahead of the JSON"
    }
    puts $line
}
set report [::json::json2dict [string range $text $start end]]
set listed [find_timing_paths -path_delay max -corner $corner -path_group clk -group_path_count $worst \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $listed] != [llength [dict get $report checks]]} {
    error "the JSON report holds [llength [dict get $report checks]] paths, the timer [llength $listed]"
}
foreach end $listed check [dict get $report checks] {
    set depth 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [dict get $check source_path] {
        set pin     [dict get $point pin]
        set arrival [dict get $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delta [expr {$arrival - $previous_arrival}]
            set here  [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set there [string range $previous_pin 0 [expr {[string last / $previous_pin] - 1}]]
            if {$here ne "" && $here eq $there} {
                set cell_delay [expr {$cell_delay + $delta}]
                incr depth
            } else {
                set wire_delay [expr {$wire_delay + $delta}]
            }
        }
        set previous [list $pin $arrival]
    }
    if {[dict get $check endpoint] ne [get_full_name [get_property $end endpoint]]} {
        error "the JSON report and the timer disagree on [dict get $check endpoint]"
    }
    puts [format "%8s %-11s %5d %8.1f %8.1f  %s -> %s" [ps [$end slack]] [path_class $end] $depth \
              [expr {$cell_delay * 1e12}] [expr {$wire_delay * 1e12}] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
