# ============================================================================
# spare_damage.tcl -- database copies with one spare cell damaged
# ============================================================================

read_db $::env(SPARE_DB)

set block  [ord::get_db_block]
set damage $::env(DAMAGE)

# The first spare NAND2, for a moved tie cell the first metal revision TIEHI,
# and for a linked flop the first spare flop
set patterns {distant *metal_rev* linked spare_*_flop_*}
set pattern  [expr {[dict exists $patterns $damage] ? [dict get $patterns $damage] : "spare_*_nand2_*"}]
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match $pattern [$inst getName]]
        && ($damage ne "distant" || [[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L")} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "$::env(SPARE_DB) holds no cell for the $damage case"
}
set name [$victim getName]

# An ECO clears dont_touch on what it edits, and so does each damage to a
# spare. The moved tie cell keeps it, so that its distance alone fails.
if {$damage ni {distant linked}} {
    $victim setDoNotTouch 0
    [[$victim findITerm A] getNet] setDoNotTouch 0
}

switch $damage {
    distant {
        # 30 um towards the core centre, about as far from the load as
        # global placement alone leaves a TIEHI cell
        set core   [$block getCoreArea]
        set box    [$victim getBBox]
        set step   [expr {30 * [$block getDbUnitsPerMicron]}]
        set x      [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? [$box xMin] + $step : [$box xMin] - $step}]
        set status [$victim getPlacementStatus]
        $victim setPlacementStatus PLACED
        $victim setLocation $x [$box yMin]
        $victim setPlacementStatus $status
    }
    missing {
        odb::dbInst_destroy $victim
    }
    resized {
        $victim swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
    }
    connected {
        # Output taken into the logic without an entry in spare_used
        set load [[$block findInst [string map {_nand2_ _inv_} [regsub {_[0-9]+$} $name _0]]] findITerm A]
        [$load getInst] setDoNotTouch 0
        set net [odb::dbNet_create $block ${name}_used]
        $load disconnect
        $load connect $net
        [$victim findITerm Y] connect $net
    }
    linked {
        # QN taken into the logic through a hold delay cell, as repair puts
        # them on scan links: the spare report follows HB cells along a
        # scan link, and must still see the logic load behind one
        set load [[$block findInst [regsub {_flop_[0-9]+$} $name _inv_0]] findITerm A]
        [$load getInst] setDoNotTouch 0
        [$load getNet] setDoNotTouch 0
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] ${name}_hold]
        $delay setLocation {*}[$victim getLocation]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_linked]
        $load disconnect
        $load connect $net
        [$delay findITerm Y] connect $net
        [$delay findITerm A] connect [[$victim findITerm QN] getNet]
    }
    default {
        error "unknown damage $damage"
    }
}

puts "Damaged $name ($damage)"
write_db $::env(SPARE_CASE)
