# ============================================================================
# views_read_odb.tcl -- netlist and abstract read back in OpenROAD
# ============================================================================

source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
set final_dir $::env(FINAL_DIR)
set view      $::env(VIEW)
set failures  {}

if {$view ni {netlist lef}} {
    error "VIEW must be netlist or lef, not $view"
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    if {$output ne ""} {
        puts $output
    }
    if {$failed} {
        error $message
    }
    return $output
}

proc warnings {output} {
    return [lsearch -all -inline -regexp [split $output \n] {(?i)warning|error|not found}]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Slow-corner Liberty, so that every master links with a timing view, the
# abstract with the block's own model
source $platform/liberty_suppressions.tcl
foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/${macro}_SS.lib
}
if {$view eq "lef"} {
    read_liberty $views_dir/diffa_cae_ss.lib
}

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}

# ============================================================================
# Netlist
# ============================================================================

if {$view eq "netlist"} {
    set output [captured "read_verilog $views_dir/diffa_cae.v; link_design diffa_cae"]
    foreach line [warnings $output] {
        lappend failures "netlist: $line"
    }
    set block [ord::get_db_block]

    set cells 0
    set physical 0
    foreach inst [$block getInsts] {
        incr cells
        if {[[$inst getMaster] getType] in $physical_types} {
            incr physical
        }
    }
    if {$physical > 0} {
        lappend failures "netlist: $physical physical-only cells"
    }

    # The final database holds the same cells with fill and taps added
    set database [odb::dbDatabase_create]
    odb::read_db $database $final_dir/diffa_cae.odb
    set final_block [[$database getChip] getBlock]
    set logic 0
    foreach inst [$final_block getInsts] {
        if {[[$inst getMaster] getType] ni $physical_types} {
            incr logic
        }
    }
    if {$logic != $cells} {
        lappend failures "netlist: $cells cells, the final database $logic without fill and taps"
    }

    set handle [open $views_dir/logs/ports.txt w]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        puts $handle "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
    close $handle

    set die [$final_block getDieArea]
    set dbu [$final_block getDbUnitsPerMicron]
    set handle [open $views_dir/logs/outline.txt w]
    puts $handle [format "%.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    close $handle
    puts "diffa_cae.v: $cells cells, [llength [$block getBTerms]] ports"
    set passed "diffa_cae.v read and linked"
}

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "lef"} {
    set output [captured "read_lef $views_dir/diffa_cae.lef"]
    foreach line [warnings $output] {
        lappend failures "lef: $line"
    }
    set master [[ord::get_db] findMaster diffa_cae]
    if {$master eq "NULL"} {
        error "diffa_cae.lef defines no diffa_cae"
    }
    if {![$master isBlock]} {
        lappend failures "lef: diffa_cae is [$master getType], not a block"
    }

    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]
    set handle [open $views_dir/logs/outline.txt]
    lassign [read $handle] outline_width outline_height
    close $handle
    if {$width != round($outline_width * $dbu) || $height != round($outline_height * $dbu)} {
        lappend failures "lef: size [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}],\
            the die $outline_width x $outline_height"
    }

    # Signal pins as in the netlist, supply pins on M9 alone
    set expected {}
    set handle [open $views_dir/logs/ports.txt]
    foreach line [split [string trim [read $handle]] \n] {
        dict set expected {*}$line
    }
    close $handle
    set supply {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply $name [$mterm getSigType]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        lappend failures "lef: $name has a shape on [[$box getTechLayer] getName]"
                    }
                }
            }
        } elseif {![dict exists $expected $name]} {
            lappend failures "lef: pin $name is not a port of the netlist"
        } elseif {[string tolower [$mterm getIoType]] ne [dict get $expected $name]} {
            lappend failures "lef: pin $name is [$mterm getIoType], the netlist's [dict get $expected $name]"
        } else {
            dict unset expected $name
        }
    }
    if {[dict size $expected] > 0} {
        lappend failures "lef: [dict size $expected] netlist ports without a pin [lrange [dict keys $expected] 0 3]"
    }
    if {$supply ne {VDD POWER VSS GROUND} && $supply ne {VSS GROUND VDD POWER}} {
        lappend failures "lef: supply pins $supply, wanted VDD POWER and VSS GROUND"
    }

    # M1 to M6 and M8 closed over the whole outline
    set closed {}
    foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend closed [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M8} {
        if {$layer ni $closed} {
            lappend failures "lef: $layer is not obstructed over the whole block"
        }
    }
    if {"M7" in $closed} {
        lappend failures "lef: M7 is obstructed over the whole block"
    }

    # The abstract must link as an instance
    set stub $views_dir/logs/views_stub.v
    set handle [open $stub w]
    puts $handle "module views_stub ();\n  diffa_cae u_block ();\nendmodule"
    close $handle
    set output [captured "read_verilog $stub; link_design views_stub"]
    foreach line [warnings $output] {
        lappend failures "lef: $line"
    }
    set inst [[ord::get_db_block] findInst u_block]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "diffa_cae"} {
        lappend failures "lef: diffa_cae does not link as an instance"
    }
    puts "diffa_cae.lef: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
    set passed "diffa_cae.lef read and linked as an instance"
}

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS  $passed"
