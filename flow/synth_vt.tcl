# ============================================================================
# synth_vt.tcl -- SLVT swap on the slowest paths after mapping
# ============================================================================

set synth_dir $::env(SYNTH_DIR)
set margin    $::env(SLVT_MARGIN_PS)

foreach lib [lsort [glob $synth_dir/lib/*VT_SS_*.lib]] {
    read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_256x256} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_verilog $synth_dir/diffa_cae_lvt.v
link_design diffa_cae
read_sdc constraints/func.sdc

set cells [llength [get_cells *]]
set limit [expr {$cells * $::env(SLVT_LIMIT_PCT) / 100}]
puts "slack before [format %.1f [worst_slack -max]] ps"

# ============================================================================
# Swap
# ============================================================================

# Every LVT gate on the worst path to each endpoint under the margin moves
# to its SLVT twin, which has the same footprint. Flops, clock gates and
# ties stay LVT. Rounds repeat until no path under the margin has an LVT
# gate left or the limit is reached.
set swapped [dict create]
set units   [dict create]
while {[dict size $swapped] < $limit} {
    set added 0
    set ends [find_timing_paths -path_delay max -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {

        # Unit of the endpoint, for the log
        set register [lrange [split [get_full_name [[[$end vertex] pin] instance]] .] 0 end-1]
        set unit     [lindex $register 0]
        if {$unit eq ""} {
            set unit ports
        } elseif {$unit eq "u_datapath"} {
            set unit [join [lrange $register 0 1] .]
        }
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set instance [$pin instance]
            set name     [get_full_name $instance]
            set cell     [get_name [$instance liberty_cell]]
            if {[dict exists $swapped $name] || ![string match *_ASAP7_75t_L $cell]} {
                continue
            }
            if {[regexp {^(DFF|ICG|TIE)} $cell]} {
                continue
            }
            set twin [get_lib_cells -quiet */[string range $cell 0 end-1]SL]
            if {$twin eq ""} {
                continue
            }
            replace_cell $instance $twin
            dict set swapped $name [get_name $twin]
            dict incr units $unit
            incr added
        }
        if {[dict size $swapped] >= $limit} {
            break
        }
    }
    puts "round: $added gates to SLVT, [dict size $swapped] in all, slack [format %.1f [worst_slack -max]] ps"
    if {$added == 0} {
        break
    }
}

# ============================================================================
# Result
# ============================================================================

set list [open $synth_dir/slvt_cells.txt w]
dict for {name twin} $swapped {
    puts $list "$name $twin"
}
close $list

dict for {unit count} $units {
    puts [format "%-28s %6d" $unit $count]
}
puts "SLVT [dict size $swapped] of $cells cells ([format %.1f [expr {100.0 * [dict size $swapped] / $cells}]]%)"
report_checks -path_delay max -group_path_count 1 -format end -digits 1
