# ============================================================================
# report_exceptions.tcl -- endpoints covered by each timing exception
# ============================================================================

source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
set sdc  [file normalize $::env(SDC)]

read_db $::env(FINAL_DIR)/diffa_cae.odb
load_liberty

# With SE held at 1 the timer disables CLK to GCLK of the kit's clock gate
# and stops every gated clock. SE of the gates is made unknown in shift, so
# the clock passes as it does through the open gate.
if {$mode eq "shift"} {
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}

set ::clock_tree_built 1
load_constraints

# Every register must see its clock, or its paths would go uncounted
set unclocked [lmap pin [all_registers -clock_pins] {
    if {[string is double -strict [get_property $pin arrival_max_rise]]} continue
    get_full_name $pin
}]
if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins get no clock in $mode, for example [lindex $unclocked 0]"
}

# ============================================================================
# Endpoint classes and scopes
# ============================================================================

# The first pattern that matches an endpoint pin names its class
set classes {
    working_copy       {^u_seq\.work_[^/]*_reg/D$}
    synchronizer       {^u_crossing\.u_[a-z_]+_sync\.stage1_reg/D$}
    reset_synchronizer {^u_reset_sync\.stage1_reg/D$}
    report_flag        {^u_ahb_regs\.(frames_failed|int_status)\[[0-9]+\]_reg/D$}
    scan_out_port      {^scan_out\[[0-9]+\]$}
    port               {^[^/]+$}
    scan_input         {/SI$}
    datapath_data      {^u_datapath\.[^/]*/D$}
    register_data      {/D$}
    other              {.}
}

# Scope of each exception by mode and the objects it names: commands,
# from, to, the classes its reason allows, and whether every path must
# cross domains. A to of {pin} stands for any pin list.
set any_data {working_copy synchronizer reset_synchronizer report_flag datapath_data register_data}
set scopes [list \
    fabric_to_core func  {set_max_delay set_false_path} {clock hclk}    {clock clk}     \
        {working_copy synchronizer reset_synchronizer} 1 \
    core_to_fabric func  {set_max_delay set_false_path} {clock clk}     {clock hclk}    \
        {synchronizer report_flag} 1 \
    scan_crossing  func  {set_max_delay set_false_path} {clock hclk}    {pin SI}        \
        {scan_input} 1 \
    fabric_data    func  {set_max_delay set_false_path} {clock hclk}    {pin}           \
        {working_copy synchronizer reset_synchronizer} 1 \
    core_data      func  {set_max_delay set_false_path} {clock clk}     {pin}           \
        {synchronizer report_flag} 1 \
    core_reset     func  {set_max_delay set_false_path} {port rst_n}    {}              \
        {reset_synchronizer} 0 \
    scan_inputs    func  {set_max_delay set_false_path} {port scan_in}  {}              \
        {scan_input} 0 \
    scan_outputs   func  {set_max_delay set_false_path} {}              {port scan_out} \
        {scan_out_port} 0 \
    shift_fabric   shift {set_false_path}               {clock hclk}    {pin}           \
        $any_data 1 \
    shift_core     shift {set_false_path}               {clock clk}     {pin}           \
        $any_data 1 \
]

proc endpoint_class {name} {
    foreach {class pattern} $::classes {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
}

# ============================================================================
# Exceptions in the SDC text
# ============================================================================

set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing}

# Statements with their file and line, following every sourced file and
# the body of every if. Other blocks that hold an exception stop the report.
proc sdc_statements {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    return [line_statements $file $lines 0]
}

proc line_statements {file lines base} {
    set statements {}
    set text ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$text eq ""} {
            set first [expr {$base + $index + 1}]
        }
        if {[string index $line end] eq "\\"} {
            append text [string trimright $line \\] " "
            continue
        }
        append text $line \n
        if {![info complete $text]} {
            continue
        }
        set text [string trim $text]
        if {[regexp {^source\s+(.*)$} $text -> target]} {
            set target [string map [list {[info script]} $file] $target]
            set target [file normalize [subst $target]]
            lappend statements {*}[sdc_statements $target]
        } elseif {[string match "if *" $text] && [llength $text] == 3} {
            lappend statements {*}[line_statements $file [split [lindex $text 2] \n] [expr {$first - 1}]]
        } elseif {$text ne "" && [string index $text 0] ne "#"} {
            if {![regexp {^(set_\w+|create_\w+|set|source)\s} $text]
                && [regexp {set_(max_delay|min_delay|false_path|multicycle_path|clock_groups|disable_timing)} $text]} {
                error "[file tail $file]:$first holds an exception inside a block this report does not read"
            }
            lappend statements [list $file $first [string map {\n " "} $text]]
        }
        set text ""
    }
    return $statements
}

set statements [sdc_statements $sdc]

# Variables are read at the end of the SDC, so each one an exception uses
# must be set exactly once to be evaluated correctly
set assigned {}
foreach statement $statements {
    set text [lindex $statement 2]
    if {[regexp {^set\s+(\w+)\s} $text -> name]} {
        dict incr assigned $name
    } elseif {[regexp {^if\s} $text] && [llength $text] == 5 && [lindex $text 3] eq "else"} {
        # A choice such as the grade's clk period, if both branches set the
        # same one variable and nothing else
        set then_body [string trim [lindex $text 2]]
        set else_body [string trim [lindex $text 4]]
        if {[regexp {^set\s+(\w+)\s+[^\n;]+$} $then_body -> name]
                && [regexp {^set\s+(\w+)\s+[^\n;]+$} $else_body -> other] && $name eq $other} {
            dict incr assigned $name
        }
    }
}

proc exception_arguments {args} {
    return $args
}

proc object_kind {object} {
    dict get {Clock clock Port port Pin pin Instance cell Net net} [sta::object_type $object]
}

# {kind names}, with bus bits folded
proc describe {objects} {
    set kinds {}
    set names {}
    foreach object $objects {
        lappend kinds [object_kind $object]
        if {[object_kind $object] eq "pin"} {
            lappend names [regsub {.*/} [get_full_name $object] {}]
        } else {
            lappend names [regsub {\[[0-9]+\]$} [get_name $object] {}]
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
        return [list mixed [lsort -unique $names]]
    }
    return [list [lindex $kinds 0] [lsort -unique $names]]
}

proc in_scope {wanted described} {
    if {$wanted eq ""} {
        return [expr {$described eq ""}]
    }
    lassign $wanted kind name
    lassign $described have names
    if {$kind ne $have} {
        return 0
    }
    if {$kind eq "pin" && $name ne ""} {
        return [expr {$names eq [list $name]}]
    }
    return [expr {$name eq "" || $name in $names}]
}

set exceptions {}
set constants {}
foreach statement $statements {
    lassign $statement file line text
    set command [lindex [regexp -inline {^\S+} $text] 0]
    if {$command eq "set_case_analysis"} {
        lappend constants [list $file $line $text]
        continue
    }
    if {$command ni $exception_commands} {
        continue
    }
    foreach name [regexp -all -inline {\$(?:::)?\w+} $text] {
        set name [string trimleft $name {$:}]
        if {![dict exists $assigned $name] || [dict get $assigned $name] != 1} {
            error "[file tail $file]:$line uses \$$name, which the SDC does not set exactly once"
        }
    }
    set words [uplevel #0 "exception_arguments [string range $text [string length $command] end]"]

    set sides {max min}
    set filters {}
    set from {}
    set to {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -setup   { set sides {max} }
            -hold    { set sides {min} }
            -from    { set from [lindex $words [incr index]]; lappend filters -from $from }
            -to      { set to   [lindex $words [incr index]]; lappend filters -to $to }
            -through { lappend filters -through [lindex $words [incr index]] }
            -comment { incr index }
        }
    }
    switch -- $command {
        set_max_delay { set sides {max} }
        set_min_delay { set sides {min} }
    }
    if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        error "[file tail $file]:$line: $command is not counted by this report"
    }

    set from_described [expr {[llength $from] ? [describe $from] : {}}]
    set to_described   [expr {[llength $to]   ? [describe $to]   : {}}]
    set scope ""
    foreach {name scope_mode commands scope_from scope_to allowed across} $scopes {
        if {$scope_mode eq $mode && $command in $commands && [in_scope $scope_from $from_described] && [in_scope $scope_to $to_described]} {
            set scope [list $name $allowed $across]
            break
        }
    }
    if {$scope eq ""} {
        error "[file tail $file]:$line: no scope is written for '$text'"
    }
    lappend exceptions [list $file $line $text $command $sides $filters $scope]
}

# ============================================================================
# Covered endpoints
# ============================================================================

proc path_ends {side filters} {
    find_timing_paths -path_delay $side {*}$filters \
        -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

proc match {exception} {
    lassign $exception file line text command sides filters
    set found {}
    foreach side $sides {
        foreach end [path_ends $side $filters] {
            if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} {
                continue
            }
            set pin    [get_full_name [get_property $end endpoint]]
            set start  [get_full_name [get_property $end startpoint]]
            set launch [clock_name [get_property $end startpoint_clock]]
            set capture [clock_name [get_property $end endpoint_clock]]
            dict set found $pin [list $start $launch $capture]
        }
    }
    return $found
}

set slack_before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Delay bounds are counted as they stand. False paths remove their own
# paths, so all of them are lifted for their count and then restored from
# their SDC lines. The count is of paths that each filter matches.
set matched {}
foreach exception $exceptions {
    if {[lindex $exception 3] ne "set_false_path"} {
        dict set matched $exception [match $exception]
    }
}
foreach exception $exceptions {
    lassign $exception file line text command sides filters
    if {$command eq "set_false_path"} {
        set flags [expr {$sides eq "max" ? "-setup" : $sides eq "min" ? "-hold" : ""}]
        unset_path_exceptions {*}$flags {*}$filters
    }
}
foreach exception $exceptions {
    if {[lindex $exception 3] eq "set_false_path"} {
        dict set matched $exception [match $exception]
    }
}
foreach exception $exceptions {
    lassign $exception file line text command sides filters
    if {$command eq "set_false_path"} {
        uplevel #0 $text
    }
}
foreach exception $exceptions {
    lassign $exception file line text command sides filters
    if {$command ne "set_false_path"} {
        continue
    }
    foreach side $sides {
        if {[llength [path_ends $side $filters]]} {
            error "[file tail $file]:$line could not be restored after the count"
        }
    }
}

# Where two exceptions of one kind match the same path, the timer applies
# the one with the more specific points (from pin, through, to pin, from
# clock, to clock, in falling order), so the other does not cover it
proc rank {filters} {
    set rank 0
    foreach {option objects} $filters {
        set kind [lindex [describe $objects] 0]
        incr rank [dict get {
            -from,pin 64 -from,port 64 -from,cell 64 -through,pin 32 -through,net 32 -through,cell 32
            -to,pin 16 -to,port 16 -to,cell 16 -from,clock 8 -to,clock 4
        } $option,$kind]
    }
    return $rank
}

set rows {}
set outside {}
set excepted 0
foreach exception $exceptions {
    lassign $exception file line text command sides filters scope
    lassign $scope scope_name allowed across
    set found [dict get $matched $exception]

    set counts {}
    set stray 0
    set overridden 0
    dict for {pin detail} $found {
        lassign $detail start launch capture
        set other_rule ""
        foreach other $exceptions {
            if {$other eq $exception || [lindex $other 3] ne $command} {
                continue
            }
            set shared 0
            foreach side $sides {
                if {$side in [lindex $other 4]} {
                    set shared 1
                }
            }
            if {!$shared} {
                continue
            }
            set theirs [dict get $matched $other]
            if {[dict exists $theirs $pin] && [lindex [dict get $theirs $pin] 0] eq $start
                && [rank [lindex $other 5]] > [rank $filters]} {
                set other_rule "[file tail [lindex $other 0]]:[lindex $other 1]"
            }
        }
        if {$other_rule ne ""} {
            incr overridden
            continue
        }
        set class [endpoint_class $pin]
        dict incr counts $class
        set reasons {}
        if {$class ni $allowed} {
            lappend reasons "class $class"
        }
        if {$across && $launch eq $capture} {
            lappend reasons "within $launch"
        }
        if {[llength $reasons]} {
            incr stray
            lappend outside [list [file tail $file]:$line $pin $start $launch $capture [join $reasons ", "]]
        }
    }
    incr excepted [dict size $found]
    set side_label [expr {[llength $sides] == 2 ? "both" : $sides eq "max" ? "setup" : "hold"}]
    set summary [join [lmap {class count} $counts { format "%s %d" $class $count }] ", "]
    lappend rows [list $command $scope_name $side_label [file tail $file]:$line [dict size $found] $overridden $stray $summary]
}

set slack_after [list [sta::worst_slack -max] [sta::worst_slack -min]]
if {$slack_before ne $slack_after} {
    error "worst slack changed from $slack_before to $slack_after while counting"
}

# ============================================================================
# Report
# ============================================================================

set timed {}
foreach end [path_ends max {}] {
    dict set timed [get_full_name [get_property $end endpoint]] 1
}

puts ""
puts "Mode $mode, [file tail $sdc]"
puts ""
puts [format "%-19s %-15s %-6s %-24s %9s %10s %8s  %s" Exception Scope Check "SDC line" Endpoints Overridden Outside Classes]
foreach row $rows {
    puts [format "%-19s %-15s %-6s %-24s %9d %10d %8d  %s" {*}$row]
}
puts ""
foreach constant $constants {
    lassign $constant file line text
    puts [format "%-19s %-22s %-24s  %s" set_case_analysis "" [file tail $file]:$line [string trim [string range $text 17 end]]]
}
puts ""
puts [format "Path exceptions      %6d" [llength $exceptions]]
puts [format "Case analysis        %6d" [llength $constants]]
puts [format "Exceptions           %6d  (both kinds)" [expr {[llength $exceptions] + [llength $constants]}]]
puts [format "Excepted endpoints   %6d  (sum over exceptions)" $excepted]
puts [format "Timed endpoints      %6d" [dict size $timed]]
puts ""

if {[llength $outside]} {
    puts "Endpoints outside their exception's scope:"
    puts [format "%-24s %-56s %-56s %-6s %-7s %s" "SDC line" Endpoint Startpoint Launch Capture Reason]
    foreach entry $outside {
        puts [format "%-24s %-56s %-56s %-6s %-7s %s" {*}$entry]
    }
    error "[llength $outside] endpoints fall outside the scope of their exception"
}
puts "Every exception covers only the endpoints its reason names."
