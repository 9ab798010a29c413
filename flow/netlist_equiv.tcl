# ============================================================================
# netlist_equiv.tcl -- equivalence of two synthesized netlists of diffa_cae
# ============================================================================
#
# yosys -c flow/netlist_equiv.tcl, with
#   EQUIV_GOLD  reference netlist (release 1.3's synthesis)
#   EQUIV_GATE  netlist to compare (the 1.0 GHz grade's synthesis)
#   EQUIV_LIB   folder of the unpacked SS Liberty views (synthesis's lib)
#   EQUIV_HOLD  optional list of INSTANCE=VALUE: flip-flops whose state is
#               held at VALUE (0 or 1) in both netlists, so that the proof
#               covers only the cycles in which they hold it
#
# The cells take their functions from the Liberty views. Flip-flops,
# clock gates and SRAM macros are matched by instance name, so both
# netlists must hold the same registers under the same names; any register
# of one netlist missing from the other fails the check. The combinational
# logic between them is then proved equal by ABC (cec) on combinational
# views of both netlists; anything but a proof fails the check.

yosys -import

set gold    $::env(EQUIV_GOLD)
set gate    $::env(EQUIV_GATE)
set lib_dir $::env(EQUIV_LIB)

# ============================================================================
# Registers by name
# ============================================================================

proc registers {netlist} {
    set names {}
    set stream [open $netlist]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*((?:DFF|SDF|ICG|DLL|DHL|fakeram)[A-Za-z0-9_]*)\s+(\S+)\s*\(} $line -> cell name]} {
            lappend names "$cell $name"
        }
    }
    close $stream
    return [lsort $names]
}

set gold_registers [registers $gold]
set gate_registers [registers $gate]
puts "registers, clock gates and macros: [llength $gold_registers] in $gold, [llength $gate_registers] in $gate"
if {[llength $gold_registers] == 0} {
    error "no registers found in $gold"
}
if {$gold_registers ne $gate_registers} {
    set only_gold {}
    set only_gate {}
    foreach entry $gold_registers {
        if {[lsearch -exact -sorted $gate_registers $entry] < 0} { lappend only_gold $entry }
    }
    foreach entry $gate_registers {
        if {[lsearch -exact -sorted $gold_registers $entry] < 0} { lappend only_gate $entry }
    }
    puts "only in the reference: [llength $only_gold] [lrange $only_gold 0 9]"
    puts "only in the compared:  [llength $only_gate] [lrange $only_gate 0 9]"
    error "the netlists hold different registers"
}
puts "the same registers, clock gates and macros under the same names and cells"

# ============================================================================
# Cells
# ============================================================================

# Functional models of every combinational standard cell. Flip-flops,
# clock gates and SRAM macros become black boxes, whose pins turn into
# inputs and outputs named after the instance (expose -evert below).
foreach lib [lsort [glob $lib_dir/*_SS_*.lib]] {
    read_liberty -ignore_miss_func $lib
}
set stub_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] equiv_stubs_[pid].v]
set stub [open $stub_file w]
foreach cell [lsort -unique [lmap entry $gold_registers {lindex $entry 0}]] {
    if {[string match ICG* $cell]} {
        puts $stub "(* blackbox *) module $cell (input CLK, input ENA, input SE, output GCLK); endmodule"
    } elseif {[string match DFFHQN* $cell]} {
        puts $stub "(* blackbox *) module $cell (input CLK, input D, output QN); endmodule"
    } elseif {![string match fakeram* $cell]} {
        error "no black box for $cell"
    }
}
close $stub
read_verilog -overwrite $stub_file
file delete $stub_file
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_256x256} {
    read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

read_verilog -noautowire $gold
yosys rename diffa_cae gold
read_verilog -noautowire $gate
yosys rename diffa_cae gate
hierarchy -check

flatten gold gate

# ============================================================================
# Held flip-flops
# ============================================================================

# Each held flip-flop leaves both netlists, and its QN net is driven by the
# inverse of the held state. Its D input is then no output of the views.
set hold_list [expr {[info exists ::env(EQUIV_HOLD)] ? $::env(EQUIV_HOLD) : ""}]
set held_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] equiv_held_[pid].txt]
foreach entry $hold_list {
    if {![regexp {^([^=]+)=([01])$} $entry -> instance value]} {
        error "EQUIV_HOLD entry $entry is not INSTANCE=0 or INSTANCE=1"
    }
    foreach side {gold gate} {
        tee -q -o $held_file select -list $side/c:$instance %x:+\[QN\] $side/w:* %i
        set stream [open $held_file]
        set nets [split [string trim [read $stream]] \n]
        close $stream
        if {[llength $nets] != 1 || [lindex $nets 0] eq ""} {
            error "$instance in $side: [llength $nets] nets on QN, not one"
        }
        set net [string range [lindex $nets 0] [string length "$side/"] end]
        delete $side/c:$instance
        yosys cd $side
        connect -set $net [expr {$value ? "1'b0" : "1'b1"}]
        yosys cd
        puts "holding $instance at $value in $side (QN net $net)"
    }
}
file delete -force $held_file

# ============================================================================
# Combinational views
# ============================================================================

# Each flip-flop, clock gate and macro instance becomes inputs (its
# outputs) and outputs (its inputs), named after the instance, which both
# netlists share. Nets that synthesis
# numbered (_123_) are hidden, so that only those names and the ports
# match. ABC then proves every output of one view equal to the output of
# the same name in the other (cec).
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] equiv_[pid]]
file mkdir $work
foreach side {gold gate} {
    design -save both
    hierarchy -top $side
    expose -evert $side/t:DFF* $side/t:ICG* $side/t:fakeram*
    yosys rename -hide $side/w:_*
    opt_clean -purge
    techmap
    opt -fast
    abc -g AND
    opt_clean -purge
    stat
    write_blif -impltf $work/$side.blif
    design -load both
}

set abc_log $work/cec.log
exec yosys-abc -c "cec -T 7200 -C 100000 $work/gold.blif $work/gate.blif" > $abc_log 2>@1
set stream [open $abc_log]
set result [read $stream]
close $stream
puts $result
file delete -force $work
if {![regexp {Networks are equivalent} $result]} {
    error "the netlists are not proved equivalent"
}
puts "EQUIVALENT: $gate implements $gold"
