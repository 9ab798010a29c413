# ============================================================================
# views_sdc.tcl -- stand-alone mode constraints for the hand-off
# ============================================================================

source [file dirname [info script]]/setup.tcl

set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set mode      $::env(MODE)
set source    constraints/$mode.sdc

read_db $final_dir/diffa_cae.odb
load_liberty
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/diffa_cae.spef
}
set ::clock_tree_built 1

# ============================================================================
# Rewriting
# ============================================================================

# Each command of the mode's SDC runs here in order, so at_mean_arrival
# sees the same clocks, derates and cases as in the flow. Commands go to
# the view with their variables written out. A variable stands for the
# text of its expression, or for the evaluated words of at_mean_arrival,
# whose reference pin is named.
set expansions {}
set warnings   {}

proc expand {text} {
    global expansions
    set result ""
    set start  0
    foreach {match splat name} [regexp -all -inline -indices {(\{\*\})?\$(\w+)} $text] {
        set name [string range $text {*}$name]
        if {![dict exists $expansions $name]} {
            error "$name has no expansion in: $text"
        }
        append result [string range $text $start [expr {[lindex $match 0] - 1}]] [dict get $expansions $name]
        set start [expr {[lindex $match 1] + 1}]
    }
    return $result[string range $text $start end]
}

# with_output_to_variable would swallow an error, so the capture is
# done here
proc run_command {command} {
    global warnings
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set output [sta::redirect_string_end]
    if {$output ne ""} {
        puts $output
    }
    if {$failed} {
        error "$::source: $command: $message"
    }
    foreach line [split $output \n] {
        if {[regexp {(?i)warning|error|not found|matches nothing|no valid|ignored} $line]} {
            lappend warnings $line
        }
    }
}

proc arrival_words {name} {
    set words {}
    foreach {option value} [set ::$name] {
        if {$option eq "-reference_pin"} {
            set value "\[get_pins {[get_full_name $value]}\]"
        }
        lappend words $option $value
    }
    return [join $words]
}

proc rewrite {script} {
    global expansions
    set lines   {}
    set command ""
    foreach line [split $script \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend lines [string trim $line]
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set text    [string trim [regsub -all {\s*\\\n\s*} $command " "]]
        set command ""

        if {[regexp {^source\s} $text]} {
            run_command $text
        } elseif {[regexp {^set\s+(\w+)\s+(.*)$} $text -> name value]} {
            run_command $text
            if {[regexp {^\[at_mean_arrival\s+\w+\]$} $value]} {
                dict set expansions $name [arrival_words $name]
            } elseif {[regexp {^\$::env\(\w+\)$} $value]} {
                # A setting from the environment, such as the grade's
                # CLK_PERIOD, is written as the value it had
                dict set expansions $name [set ::$name]
            } else {
                dict set expansions $name [expand $value]
            }
        } elseif {[regexp {^if\s} $text] && [llength $text] == 3} {
            lassign $text -> condition body
            if {[uplevel #0 [list expr $condition]]} {
                lappend lines {*}[rewrite [string trim $body \n]]
            }
        } elseif {[regexp {^if\s} $text] && [llength $text] == 5 && [lindex $text 3] eq "else"} {
            lassign $text -> condition body -> other
            set chosen [expr {[uplevel #0 [list expr $condition]] ? $body : $other}]
            lappend lines {*}[rewrite [string trim $chosen \n]]
        } elseif {[regexp {^(if|for|foreach|while|proc|switch)\s} $text]} {
            error "$::source: cannot write out this command: $text"
        } else {
            run_command $text
            lappend lines [expand $text]
        }
    }
    return $lines
}

# ============================================================================
# View
# ============================================================================

set handle [open $source]
set script [read $handle]
close $handle

# The source's own banner is replaced by the view's
regsub {^(#[^\n]*\n)+} $script "" script

set lines [rewrite $script]
if {[llength $warnings] > 0} {
    error "$source: [llength $warnings] warnings while it was applied"
}

set output [open $views_dir/diffa_cae_$mode.sdc w]
puts $output "# ============================================================================"
puts $output "# diffa_cae_$mode.sdc -- generated by flow/views_sdc.tcl from $source"
puts $output "# ============================================================================"
puts $output ""
puts $output "# Written on the routed and extracted database at ss and ff. Clock arrivals"
puts $output "# are the reference pins that at_mean_arrival chose there."
puts $output ""
set blank 1
foreach line $lines {
    if {$line eq "" && $blank} {
        continue
    }
    puts $output $line
    set blank [expr {$line eq ""}]
}
close $output

# ============================================================================
# Slack for the read-back
# ============================================================================

# The view must reproduce these figures exactly in a session of its own
set output [open $views_dir/logs/sdc_$mode.slack w]
foreach corner {ss ff} {
    foreach side {max min} {
        puts $output [format "%s %s %.3f %.3f" $corner $side \
            [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
}

# Registers behind a clock gate held open by case analysis go untimed in
# OpenSTA, so the count is compared rather than required to be zero
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [sta::redirect_string_end] -> unconstrained
puts $output "unconstrained $unconstrained"
close $output
puts "Wrote $views_dir/diffa_cae_$mode.sdc"
