# ============================================================================
# scan_swap.tcl -- DFFHQN flops replaced by SDFH scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $pnr_dir/floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Both flops store the complement of D and drive it on QN, so D, CLK and
# QN move across unchanged. The scan path SE ? SI : D inverts as well,
# which the shift patterns must allow for.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> strength vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
            lappend skipped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $skipped] > 0} {
    error "registers without a scan twin: [lrange $skipped 0 9]"
}
puts "Scan flops        $swapped"

write_stage scan
