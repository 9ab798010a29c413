# ============================================================================
# views_read_sta.tcl -- netlist, SPEF and mode SDC read back in OpenSTA
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set lib_dir   $::env(LIB_DIR)
set mode      $::env(MODE)
set failures  {}

# The ASAP7 views give timing groups on output pins, which OpenSTA notes
# once per cell
suppress_msg 1212

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    if {$output ne ""} {
        puts $output
    }
    if {$failed} {
        error "$script: $message"
    }
    return $output
}

proc warnings {output} {
    return [lsearch -all -inline -regexp [split $output \n] {(?i)warning|error|not found|matches nothing|no valid|ignored}]
}

# ============================================================================
# Design
# ============================================================================

define_corners ss ff
foreach corner {ss ff} {
    set process [string toupper $corner]
    foreach vt {L SL R} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib]
        }
    }
    foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_256x256} {
        read_liberty -corner $corner $lib_dir/${macro}_$process.lib
    }
}

set output [captured {
    read_verilog $views_dir/diffa_cae.v
    link_design diffa_cae
}]
foreach line [warnings $output] {
    lappend failures "netlist: $line"
}

set output [captured {
    foreach corner {ss ff} {
        read_spef -corner $corner $views_dir/diffa_cae.spef
    }
}]
foreach line [warnings $output] {
    lappend failures "spef: $line"
}

# ============================================================================
# Constraints
# ============================================================================

set output [captured "read_sdc $views_dir/diffa_cae_$mode.sdc"]
foreach line [warnings $output] {
    lappend failures "sdc: $line"
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [sta::redirect_string_end] -> unconstrained

# The stand-alone view must time the design exactly as the mode's own SDC
# did on the database
set handle [open $views_dir/logs/sdc_$mode.slack]
foreach line [split [string trim [read $handle]] \n] {
    if {[lindex $line 0] eq "unconstrained"} {
        puts "unconstrained endpoints $unconstrained (database [lindex $line 1])"
        if {$unconstrained != [lindex $line 1]} {
            lappend failures "sdc: $unconstrained unconstrained endpoints, the database [lindex $line 1]"
        }
        continue
    }
    lassign $line corner side expected_wns expected_tns
    set wns [format %.3f [sta::worst_slack -corner $corner -$side]]
    set tns [format %.3f [sta::total_negative_slack -corner $corner -$side]]
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "%-5s %-2s  WNS %10s ps (database %10s)  TNS %10s ps (database %10s)" \
        $label $corner $wns $expected_wns $tns $expected_tns]
    if {abs($wns - $expected_wns) > 0.01 || abs($tns - $expected_tns) > 0.01} {
        lappend failures "sdc: $label $corner slack $wns/$tns differs from the database's $expected_wns/$expected_tns"
    }
}
close $handle

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS  netlist, SPEF and diffa_cae_$mode.sdc read back"
