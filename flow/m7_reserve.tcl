# ============================================================================
# m7_reserve.tcl -- signal layers and the SoC's M7 tracks
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/pdn.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Reserved tracks
# ============================================================================

set m7        [$tech findLayer M7]
set half_wire [expr {[$m7 getWidth] / 2}]
set reserved  [reserved_m7_tracks $block]

set clashes [m7_metal_on_tracks $block $reserved]
if {[llength $clashes] > 0} {
    puts [join [lrange $clashes 0 19] \n]
    error "[llength $clashes] M7 shapes lie on reserved tracks"
}

foreach x $reserved {
    odb::dbObstruction_create $block $m7 \
        [expr {$x - $half_wire}] [$die yMin] [expr {$x + $half_wire}] [$die yMax]
}
puts "Reserved M7 tracks [llength $reserved] of [llength [[$block findTrackGrid $m7] getGridX]]"

write_stage reserve
