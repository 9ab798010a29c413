# ============================================================================
# views_read_lib.tcl -- block timing models read back in OpenSTA
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set failures  {}

# Netlist ports as the netlist read-back listed them
set expected {}
set handle [open $views_dir/logs/ports.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name direction
    dict set expected $name $direction
}
close $handle
if {[dict size $expected] == 0} {
    error "no ports in $views_dir/logs/ports.txt"
}

foreach corner {ss ff} {
    set library diffa_cae_$corner
    sta::redirect_string_begin
    set failed [catch {read_liberty $views_dir/$library.lib} message]
    set output [sta::redirect_string_end]
    puts $output
    if {$failed} {
        lappend failures "$library.lib: $message"
        continue
    }
    if {[regexp -line {^(Warning|Error).*$} $output line]} {
        lappend failures "$library.lib: $line"
    }

    set cell [get_lib_cells -quiet $library/diffa_cae]
    if {$cell eq ""} {
        lappend failures "$library.lib holds no cell diffa_cae"
        continue
    }

    # Bus ports are listed with their bits, and only the bits are compared
    set found {}
    foreach pin [get_lib_pins $library/diffa_cae/*] {
        if {![$pin is_bus]} {
            dict set found [get_name $pin] [get_property $pin direction]
        }
    }
    set missing [lmap name [dict keys $expected] {
        if {[dict exists $found $name]} continue
        set name
    }]
    set extra [lmap name [dict keys $found] {
        if {[dict exists $expected $name]} continue
        set name
    }]
    set turned [lmap name [dict keys $expected] {
        if {![dict exists $found $name] || [dict get $found $name] eq [dict get $expected $name]} continue
        set name
    }]
    if {[llength $missing] + [llength $extra] + [llength $turned] > 0} {
        lappend failures "$library/diffa_cae: [llength $missing] ports missing [lrange $missing 0 3],\
            [llength $extra] extra [lrange $extra 0 3], [llength $turned] with another direction"
    }

    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
        lappend failures "$library/diffa_cae has no timing arcs"
    }
    puts "$library/diffa_cae: [dict size $found] ports, $arcs arc sets"
}

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS  diffa_cae_ss.lib and diffa_cae_ff.lib hold diffa_cae with the netlist's ports"
