# ============================================================================
# eco_metal.tcl -- connection-only ECO routed on its own nets
# ============================================================================

source [file dirname [info script]]/setup.tcl

set started   [clock milliseconds]
set base_odb  $::env(ECO_BASE)
set base_def  [file rootname $base_odb].def
set eco_file  $::env(ECO_FILE)

foreach path [list $base_odb $base_def $eco_file] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# ============================================================================
# ECO file
# ============================================================================

# Only connections may change. Any other keyword stops the stage before a
# database is read, so that no instance is added, removed, moved or resized.
set edits  {}
set number 0
set channel [open $eco_file]
foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
        continue
    }
    set arity [dict create net 2 disconnect 3 connect 4]
    set keyword [lindex $words 0]
    if {![dict exists $arity $keyword]} {
        error "$eco_file:$number: '$keyword' is not a connection change (net, disconnect or connect)"
    }
    if {[llength $words] != [dict get $arity $keyword]} {
        error "$eco_file:$number: '$keyword' takes [expr {[dict get $arity $keyword] - 1}] names"
    }
    lappend edits [list $number {*}$words]
}
close $channel
if {[llength $edits] == 0} {
    error "$eco_file holds no change"
}

# The flow marks the spare cells, their tie nets and the metal revision
# cells and nets dont_touch, which refuses any change of their pins
# (ODB-0372). The marks are lifted for the one edit and set again.
proc with_touch {inst net script} {
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
}

# Applied to the routing copy and again to the release database. Returns
# the names of the nets whose pins changed.
proc apply_edits {block edits eco_file} {
    set touched {}
    set opened  {}
    foreach edit $edits {
        set words [lassign $edit number keyword]
        set where "$eco_file:$number"
        if {$keyword eq "net"} {
            set name [lindex $words 0]
            if {[$block findNet $name] ne "NULL"} {
                error "$where: net $name exists already"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
            continue
        }

        lassign $words inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "$where: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "$where: [[$inst getMaster] getName] has no pin $pin_name"
        }
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            error "$where: $inst_name/$pin_name is a supply pin"
        }
        set net [$iterm getNet]

        if {$keyword eq "disconnect"} {
            if {$net eq "NULL"} {
                error "$where: $inst_name/$pin_name is not connected"
            }
            dict set touched [$net getName] 1
            dict set opened $inst_name/$pin_name $iterm
            with_touch $inst $net {$iterm disconnect}
        } else {
            if {$net ne "NULL"} {
                error "$where: $inst_name/$pin_name is on [$net getName], disconnect it first"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net isSpecial]} {
                error "$where: no signal net $net_name"
            }
            dict set touched $net_name 1
            dict unset opened $inst_name/$pin_name
            with_touch $inst $net {$iterm connect $net}
        }
    }

    dict for {pin iterm} $opened {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            error "$eco_file: input $pin is left unconnected"
        }
    }
    foreach name [dict keys $touched] {
        set drivers 0
        set loads   0
        set net     [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 && $drivers + $loads > 0} {
            error "$eco_file: net $name has $drivers drivers"
        }
    }
    return [lsort [dict keys $touched]]
}

# ============================================================================
# Routing copy
# ============================================================================

# The changed nets are routed in a copy read from the release's DEF, with
# only the cells and wires near them. The detailed router checks every
# wire of the block in every pass, so on the whole block even one net
# takes as long as a full pass, and a database read from the .odb carries
# the old guides and access points.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $base_def

set block   [ord::get_db_block]
set changed [apply_edits $block $edits $eco_file]
puts "Changed nets      [llength $changed]"

# A held wire can leave a changed net's pin without access, as the tie net
# of metal revision bit 3 did beside the interrupt register's new inputs
# on release 1.3 (run 18). Nets named in free_nets beside the change file
# are routed again with the changed nets, one name to a line.
set free_file [file join [file dirname $eco_file] free_nets]
if {[file exists $free_file]} {
    set handle [open $free_file]
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match #* $name]} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            error "$free_file: no net $name"
        }
        lappend changed $name
        puts "Freed net         $name"
    }
    close $handle
}

set dbu [[$block getTech] getDbUnitsPerMicron]
set window_margin [expr {10 * $dbu}]

set window {}
foreach name $changed {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend window [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend window [$bterm getBBox]
    }
}
if {[llength $window] == 0} {
    error "the changed nets have no pins"
}
set window [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $window {$box xMin}]] - $window_margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $window {$box yMin}]] - $window_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $window {$box xMax}]] + $window_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $window {$box yMax}]] + $window_margin}]]

proc overlaps {box window} {
    lassign $box x_low y_low x_high y_high
    lassign $window x_min y_min x_max y_max
    expr {$x_low < $x_max && $x_high > $x_min && $y_low < $y_max && $y_high > $y_min}
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Extent of the points of a wire. Patches and via shapes reach a little
# further, which the margin of the window covers.
proc wire_box {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set xs {}
    set ys {}
    while {[set op [$decoder next]] != 12} {
        if {$op == 4} {
            lassign [$decoder getPoint] x y
        } elseif {$op == 5} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Nets with wiring in the window stay as routed, with every cell they
# reach. Other nets, cells away from the window and the fill go. Decap
# cells stay, since their M1 shapes bound pin access.
set kept_insts {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {$name in $changed} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } elseif {$wire ne "NULL" && [overlaps [wire_box $wire] $window]} {
        incr held
    } else {
        odb::dbNet_destroy $net
        continue
    }
    foreach iterm [$net getITerms] {
        dict set kept_insts [[$iterm getInst] getName] 1
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[dict exists $kept_insts [$inst getName]]} {
        continue
    }
    if {[string match FILLER* [[$inst getMaster] getName]] || ![overlaps [inst_box $inst] $window]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# The supply grid away from the window goes too, since the router checks
# every shape of it in every pass
set supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $window]} {
                odb::dbSBox_destroy $sbox
                incr supply
            }
        }
    }
}
puts "Routing window    [format {%.1f %.1f %.1f %.1f um} {*}[lmap value $window {expr {$value / double($dbu)}}]]"
puts "Held nets         $held, [llength [$block getInsts]] cells kept, $removed cells and $supply supply shapes removed"

# ============================================================================
# Routing
# ============================================================================

# The router's result depends on the thread count, so it is fixed here
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 100

# Held wiring as the router found it, to be compared after routing
file mkdir $pnr_dir/reports
write_def $pnr_dir/eco_metal_held.def

# The router may move held wires from its fourth pass on, which the release
# database would not follow. The passes stop at ECO_PASSES, else at the
# number in the file passes beside the change file, else at 2, and any held
# net that moved stops the stage below.
set passes_file [file join [file dirname $eco_file] passes]
if {[info exists ::env(ECO_PASSES)]} {
    set passes $::env(ECO_PASSES)
} elseif {[file exists $passes_file]} {
    set handle [open $passes_file]
    set passes [string trim [regsub -all -line {#.*$} [read $handle] ""]]
    close $handle
} else {
    set passes 2
}
if {![string is integer -strict $passes] || $passes < 1} {
    error "router passes '$passes' are not a positive number"
}
puts "Router passes     $passes"
detailed_route \
    -droute_end_iter $passes \
    -output_drc      $pnr_dir/reports/eco_metal_drc.rpt \
    -verbose         1

# Markers between held wires and the supply grid (clock nets with their
# wider spacing rule, mostly) are read back from the release as well, which
# sign-off passed. Only markers on a changed net count against the ECO.
set report [open $pnr_dir/reports/eco_metal_drc.rpt]
set text [read $report]
close $report
set markers {}
foreach entry [split $text \n] {
    if {[regexp {^violation type: (.*)} $entry -> type]} {
        set current $type
    } elseif {[regexp {^\s*srcs: (.*)} $entry -> sources]} {
        set own 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)} $source -> name] && $name in $changed} {
                set own 1
            }
        }
        dict lappend markers $own $current
    }
}
set held_markers [expr {[dict exists $markers 0] ? [llength [dict get $markers 0]] : 0}]
set own_markers  [expr {[dict exists $markers 1] ? [llength [dict get $markers 1]] : 0}]
if {$own_markers + $held_markers != [regexp -all -line {^violation type} $text]} {
    error "markers without sources in $pnr_dir/reports/eco_metal_drc.rpt"
}
puts "Routing violations $own_markers on changed nets, $held_markers between held wires"
if {$own_markers > 0} {
    error "$own_markers routing violations on changed nets in $pnr_dir/reports/eco_metal_drc.rpt"
}

# New wiring must stay clear of the window's edge, where wires of the
# removed nets lie
lassign $window x_min y_min x_max y_max
set inner [list [expr {$x_min + $window_margin / 2}] [expr {$y_min + $window_margin / 2}] \
                [expr {$x_max - $window_margin / 2}] [expr {$y_max - $window_margin / 2}]]
foreach name $changed {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            error "net $name is not routed"
        }
        continue
    }
    lassign [wire_box $wire] x_low y_low x_high y_high
    lassign $inner x_min y_min x_max y_max
    if {$x_low < $x_min || $y_low < $y_min || $x_high > $x_max || $y_high > $y_max} {
        error "net $name is routed outside the window"
    }
}

# Held nets as DEF entries, by name. The router writes the clock nets of
# the copy back without their TAPER marks, which the release keeps, so the
# marks are left out of the comparison.
proc net_entries {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set stop  [string first "\nEND NETS" $text]
    if {$start < 0 || $stop < 0} {
        error "no NETS section in $path"
    }
    set entries {}
    foreach entry [split [string range $text $start $stop] ";"] {
        if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
            dict set entries $name [string map {" TAPER " " "} [string trim $entry]]
        }
    }
    return $entries
}

write_def $pnr_dir/eco_metal_routes.def
set held_before [net_entries $pnr_dir/eco_metal_held.def]
set held_after  [net_entries $pnr_dir/eco_metal_routes.def]
set moved {}
dict for {name entry} $held_before {
    if {$name ni $changed && (![dict exists $held_after $name] || [dict get $held_after $name] ne $entry)} {
        lappend moved $name
    }
}
puts "Held nets moved   [llength $moved] of [dict size $held_before]"
if {[llength $moved] > 0} {
    error "the router moved held nets: [join [lrange $moved 0 9] {, }]"
}

# ============================================================================
# Release database
# ============================================================================

set release [odb::dbDatabase_create]
odb::read_db $release $base_odb
set target [[$release getChip] getBlock]
apply_edits $target $edits $eco_file

# Wiring passes as DEF text, because the wire decoder gives no patch
# rectangles in Tcl. Each routing statement of a net is encoded again.
set channel [open $pnr_dir/eco_metal_routes.def]
set routes_text [read $channel]
close $channel
set nets_text [string range $routes_text [string first "\nNETS " $routes_text] end]

proc copy_wire {nets_text net} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set name  [$net getName]
    set start [string first "\n    - $name " $nets_text]
    if {$start < 0} {
        error "net $name is not in the routed copy"
    }
    set stop  [string first ";" $nets_text $start]
    set text  [string range $nets_text $start $stop]
    set routed [string first "+ ROUTED" $text]
    if {$routed < 0} {
        return {}
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$routed + 8}] end]]

    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set layers  {}
    $encoder begin $wire
    set index 0
    set x 0
    set y 0
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token eq ";" || $token eq "+"} {
            break
        }
        if {$token eq "NEW"} {
            incr index
            continue
        }
        set layer [$tech findLayer $token]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            $encoder newPath $layer ROUTED
            dict set layers $token 1
            incr index
        } elseif {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            lassign $values next_x next_y extension
            if {$next_x ne "*"} {
                set x $next_x
            }
            if {$next_y ne "*"} {
                set y $next_y
            }
            # The fourth argument picks the overload that takes an extension
            if {[llength $values] == 3} {
                $encoder addPoint $x $y $extension 0
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            set index [expr {$index + 7}]
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
            dict set layers [[$via getTopLayer] getName] 1
            dict set layers [[$via getBottomLayer] getName] 1
            incr index
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
            incr index
        } else {
            error "routing of $name holds '$token', which is not copied"
        }
    }
    $encoder end
    return [lsort [dict keys $layers]]
}

puts ""
puts [format "%-28s %s" "Changed net" "Layers of its new wiring"]
foreach name $changed {
    set net [$target findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set layers [copy_wire $nets_text $net]
    if {[llength $layers] == 0} {
        puts [format "%-28s %s" $name "no wiring"]
        continue
    }
    $net setWireType ROUTED
    puts [format "%-28s %s" $name [join $layers " "]]
}
puts ""

odb::write_db $release $pnr_dir/eco.odb.tmp
file rename -force $pnr_dir/eco.odb.tmp $pnr_dir/eco.odb

puts [format "Metal ECO run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
