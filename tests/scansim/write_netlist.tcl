# ============================================================================
# write_netlist.tcl -- stitched netlist from a placed database
# ============================================================================

read_db $::env(SCANSIM_DB)

# Taps, fillers and decaps have no signal pins and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCANSIM_NETLIST)
puts "Netlist           $::env(SCANSIM_NETLIST), [llength $physical] physical masters left out"
