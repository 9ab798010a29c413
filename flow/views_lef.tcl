# ============================================================================
# views_lef.tcl -- block abstract and its reserved M7 tracks
# ============================================================================

source [file dirname [info script]]/setup.tcl

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)

read_db $final_dir/diffa_cae.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]

set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value} {
    global dbu digits
    return [format %.${digits}f [expr {double($value) / $dbu}]]
}

# LEF coordinates count from the lower left corner of the die
proc rect {xmin ymin xmax ymax} {
    global die
    return "RECT [microns [expr {$xmin - [$die xMin]}]] [microns [expr {$ymin - [$die yMin]}]]\
        [microns [expr {$xmax - [$die xMin]}]] [microns [expr {$ymax - [$die yMin]}]] ;"
}

# ============================================================================
# Block metal on M7
# ============================================================================

# The reservation obstructions of the database stay out of the abstract,
# because they mark the SoC's tracks and are no metal of the block.
# write_abstract_lef would merge them into one blockage over all of M7.
set m7_boxes {}

proc add_box {xmin ymin xmax ymax} {
    global m7_boxes
    dict lappend m7_boxes [list $xmin $xmax] [list $ymin $ymax]
}

# Signal routes
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        add_box [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                add_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# Supply wires and the M6 to M8 stacks
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        add_box [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                }
            } elseif {[$sbox getTechLayer] eq $m7} {
                add_box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# A cell that draws on M7 counts with its whole outline
set m7_masters {}
foreach lib [[ord::get_db] getLibs] {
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
        set outline [$inst getBBox]
        add_box [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
    }
}

# Boxes of one column are joined where they touch
set m7_rects {}
foreach column [lsort -index 0 -integer [dict keys $m7_boxes]] {
    lassign $column xmin xmax
    set spans [lsort -index 0 -integer [dict get $m7_boxes $column]]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
        lassign $span next_low next_high
        if {$next_low <= $high} {
            set high [expr {max($high, $next_high)}]
        } else {
            lappend m7_rects [list $xmin $low $xmax $high]
            lassign $span low high
        }
    }
    lappend m7_rects [list $xmin $low $xmax $high]
}

# ============================================================================
# Reserved tracks
# ============================================================================

set reserved [reserved_m7_tracks $block]
set pitch    [expr {[lindex $reserved 1] - [lindex $reserved 0]}]

set clashes [m7_metal_on_tracks $block $reserved]
if {[llength $clashes] > 0} {
    puts [join [lrange $clashes 0 19] \n]
    error "[llength $clashes] M7 shapes of the block lie on reserved tracks"
}

set output [open $views_dir/diffa_cae_m7_tracks.txt w]
puts $output "# ============================================================================"
puts $output "# diffa_cae_m7_tracks.txt -- generated by flow/views_lef.tcl"
puts $output "# ============================================================================"
puts $output ""
puts $output "# Reserved M7 tracks of diffa_cae in um from the block's lower left corner."
puts $output "# Every third track of the M7 grid belongs to the SoC over the full height."
puts $output ""
puts $output [format "%-9s %s" layer   M7]
puts $output [format "%-9s %s" first   [microns [expr {[lindex $reserved 0] - [$die xMin]}]]]
puts $output [format "%-9s %s" period  [microns $pitch]]
puts $output [format "%-9s %s" width   [microns [$m7 getWidth]]]
puts $output [format "%-9s %s" spacing [microns [$m7 getSpacing]]]
puts $output [format "%-9s %s" count   [llength $reserved]]
puts $output ""
foreach x $reserved {
    puts $output "track     [microns [expr {$x - [$die xMin]}]]"
}
close $output

# ============================================================================
# Abstract
# ============================================================================

set width  [microns [$die dx]]
set height [microns [$die dy]]
set output [open $views_dir/diffa_cae.lef w]
puts $output "VERSION 5.8 ;"
puts $output "BUSBITCHARS \"\[\]\" ;"
puts $output "DIVIDERCHAR \"/\" ;"
puts $output ""
puts $output "UNITS"
puts $output "  DATABASE MICRONS $dbu ;"
puts $output "END UNITS"
puts $output ""
puts $output "MACRO diffa_cae"
puts $output "  CLASS BLOCK ;"
puts $output "  ORIGIN 0 0 ;"
puts $output "  FOREIGN diffa_cae 0 0 ;"
puts $output "  SIZE $width BY $height ;"

# Signal pins
set supply {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set use [$bterm getSigType]
    if {$use in {POWER GROUND}} {
        lappend supply $bterm
        continue
    }
    set direction [$bterm getIoType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        error "pin [$bterm getName] has no shape"
    }
    puts $output "  PIN [$bterm getName]"
    puts $output "    DIRECTION $direction ;"
    puts $output "    USE $use ;"
    puts $output "    PORT"
    foreach box $boxes {
        puts $output "      LAYER [[$box getTechLayer] getName] ;"
        puts $output "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $output "    END"
    puts $output "  END [$bterm getName]"
}

# Supply pins are the M9 straps
foreach bterm $supply {
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
            lappend straps $box
        }
    }
    if {[llength $straps] == 0} {
        error "supply pin [$bterm getName] has no shape"
    }
    puts $output "  PIN [$bterm getName]"
    puts $output "    DIRECTION INOUT ;"
    puts $output "    USE [$bterm getSigType] ;"
    puts $output "    PORT"
    puts $output "      LAYER M9 ;"
    foreach box $straps {
        puts $output "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $output "    END"
    puts $output "  END [$bterm getName]"
}
if {[llength $supply] != 2} {
    error "expected the supply pins VDD and VSS, found [llength $supply]"
}

# M1 to M6 are full. M7 keeps the reserved tracks open. M8 holds the
# straps of both nets at 5.4 um, so it is closed over the whole block and
# the SoC joins the grid on the M9 pins.
puts $output "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $output "    LAYER $layer ;"
    puts $output "      [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
puts $output "    LAYER M7 ;"
foreach box $m7_rects {
    puts $output "      [rect {*}$box]"
}
puts $output "    LAYER M8 ;"
puts $output "      [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $output "  END"
puts $output "END diffa_cae"
puts $output ""
puts $output "END LIBRARY"
close $output

puts "Wrote $views_dir/diffa_cae.lef: [llength [$block getBTerms]] pins,\
    [llength $m7_rects] M7 obstructions, [llength $reserved] reserved M7 tracks"
