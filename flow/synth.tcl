# ============================================================================
# synth.tcl -- Yosys synthesis of diffa_cae for ASAP7
# ============================================================================

yosys -import

# abc hangs on a long TMPDIR when TERM is unset or dumb
set ::env(TMPDIR) /tmp

set start_time [clock seconds]
set synth_dir  [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set script_dir [file dirname [info script]]

# ============================================================================
# Libraries
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dir  $synth_dir/lib
file mkdir $lib_dir

# Yosys and abc read no gzip, so the SS views are unpacked under build/
set libs(L)  {}
set libs(SL) {}
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set source [lindex [glob $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
        set target $lib_dir/[string map {.gz ""} [file tail $source]]
        if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
            exec gzip -dcf $source > $target
        }
        lappend libs($vt) $target
    }
}

set macro_libs {}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_256x256} {
    lappend macro_libs $platform/$macro.lib
}

set lvt_args  {}
set stat_args {}
foreach lib $libs(L) {
    lappend lvt_args -liberty $lib
}
foreach lib [concat $libs(L) $libs(SL) $macro_libs] {
    lappend stat_args -liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the later swap to SDFH
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

proc read_cells {} {
    foreach lib [concat $::libs(L) $::libs(SL) $::macro_libs] {
        read_liberty -lib -overwrite $lib
    }
}

read_cells

# ============================================================================
# RTL
# ============================================================================

# The grade's design list (DESIGN_JSON, design.json by default) names the
# RTL, including the one grade package file of that grade
package require json
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set stream [open $design_json]
set design [::json::json2dict [read $stream]]
close $stream
set rtl_files [lsort [dict get $design files]]
set lanes     [expr {[info exists ::env(LANES)] ? $::env(LANES) : 16}]

# abc's delay target is the grade's clk period in ps, as in the SDC
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 1000}]

# Without implicit memories every element of an unpacked register array
# stays a named flop
read_slang -D SYNTHESIS --top diffa_cae -G LANES=$lanes -j 4 \
    --keep-hierarchy --ignore-assertions --no-implicit-memories {*}$rtl_files
setattr -unset init
hierarchy -check -top diffa_cae

# ============================================================================
# Generic synthesis
# ============================================================================

# Equal flops merge even when their nets carry keep, so the attribute moves
# to the flops that drive kept nets, such as the step and weight copies
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# The stock adder map (FAx1, HAxp5) is slow at SS, so adders go to abc as
# gates, with a Kogge-Stone carry tree
synth -top diffa_cae -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# No scan flop has an asynchronous reset, and every flop is rising edge
select -assert-none t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR* t:\$_ALDFF* t:\$_DLATCH* t:\$_*DFF*_N*

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

dfflibmap -liberty [lsearch -inline $libs(L) *SEQ*] {*}$dont_use

# abc loads each output with four BUFx2 inputs, as the platform does
set constr_file $synth_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

design -save generic

# ============================================================================
# Cells by unit
# ============================================================================

abc -D $clk_period -constr $constr_file {*}$lvt_args {*}$dont_use
opt_clean
select -assert-none t:\$_*

tee -q -o $synth_dir/stat_units.json stat -json {*}$stat_args
exec python3 $script_dir/synth_report.py units $synth_dir/stat_units.json {*}$macro_libs \
    > $synth_dir/cells_by_unit.txt

# ============================================================================
# Flat netlist
# ============================================================================

design -load generic
flatten

abc -D $clk_period -constr $constr_file {*}$lvt_args {*}$dont_use
opt_clean -purge
select -assert-none t:\$_*

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/diffa_cae_lvt.v

# ============================================================================
# Vt assignment
# ============================================================================

# Gates on paths within 300 ps of failing at SS under the functional
# constraints move to SLVT. The margin stands for wires, clock skew and scan
# flops still to come, and the limit keeps SLVT clear of its cap of a
# quarter of the cells.
set ::env(SYNTH_DIR)      $synth_dir
set ::env(SLVT_MARGIN_PS) 300
set ::env(SLVT_LIMIT_PCT) 20
exec sta -no_splash -threads 4 -exit $script_dir/synth_vt.tcl >& $synth_dir/vt.log

design -reset
read_cells
read_verilog $synth_dir/diffa_cae_lvt.v
hierarchy -check -top diffa_cae

# A name given to chtype is matched as a pattern against every cell, which
# took two minutes for 5,000 names. select -read takes the names as they are.
set swaps [dict create]
set list  [open $synth_dir/slvt_cells.txt]
foreach {name twin} [read $list] {
    dict lappend swaps $twin diffa_cae/$name
}
close $list
dict for {twin names} $swaps {
    set names_file $synth_dir/slvt_$twin.txt
    set handle [open $names_file w]
    puts $handle [join $names \n]
    close $handle
    select -set slvt -read $names_file
    select -assert-count [llength $names] @slvt
    chtype -set $twin @slvt
}
select -clear

# ============================================================================
# Netlist and figures
# ============================================================================

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/diffa_cae.v

tee -q -o $synth_dir/stat_flat.json stat -json {*}$stat_args
exec python3 $script_dir/synth_report.py netlist $synth_dir/stat_flat.json {*}$macro_libs \
    > $synth_dir/diffa_cae_stats.txt
set stats [open $synth_dir/diffa_cae_stats.txt a]
puts $stats [format "%-16s %10d" runtime_s [expr {[clock seconds] - $start_time}]]
close $stats
