# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level to scan flops
# ----------------------------------------------------------------------------

yosys -import

source $::env(SETTINGS)
set out_dir     $::env(LEVEL_DIR)
set timing_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib    $timing_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use    [concat $dont_use_cells sg13g2_sdf*]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach master $rtl_srams {
    read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set slang_args [list --top $design --ignore-assertions]
if {$synth_hierarchy} {
    lappend slang_args --keep-hierarchy
}
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Mark cells kept as instantiated and flops left out of scan
# ----------------------------------------------------------------------------

# Cells that the wrappers instantiate are kept as they are, so that the
# synchronizers, clock gates, muxes and SRAM ties stay as written.
setattr -set keep 1 t:sg13g2_*
foreach master $rtl_srams {
    setattr -set keep 1 t:$master
}

# The front end flattens the design, so the flops of the synchronizers and
# of the gate-enable flop are found by the source file of their process.
yosys proc
foreach module [concat $noscan_modules $noscan_root_module] {
    setattr -set fdc_noscan 1 a:src=*/$module.sv:* t:\$*dff* %i
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Booth multipliers and parallel-prefix carry chains keep the arithmetic
# shallow enough for one carrier period at the slow corner.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set flatten_option [expr {$synth_hierarchy ? "" : "-flatten"}]
synth -top $design {*}$flatten_option {*}$synth_options -run :fine
synth -top $design {*}$synth_options -extra-map $adder_map -run fine:
chformal -remove
opt -purge

splitnets
yosys rename -wire t:*DFF*
opt_clean

# ----------------------------------------------------------------------------
# Flop mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# The script maps for delay, with area recovered up to the critical delay
# of the netlist it is given. Yosys puts -D only into its own scripts, and a
# delay target on map changed nothing here (record p22). The sizing steps
# run without -c: with it ABC takes the Liberty wire-load model by design
# area, which at this size puts a buffer after almost every gate and
# doubles each path.
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle [join $synth_abc_script \n]
close $handle
set handle [open $out_dir/abc.constr w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
set abc_args [list -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr]

setundef -zero
if {[llength $synth_port_abc_script]} {
    # ABC starts every input at time zero, while the ports arrive 2.5 ns
    # into the cycle. Their fan-out cones are mapped in a run of their own,
    # so that area is recovered there against the cones' own delay.
    set port_script $out_dir/abc_port.script
    set handle [open $port_script w]
    puts $handle [join $synth_port_abc_script \n]
    close $handle

    select -set port_cone i:* w:$clock_pin w:$reset_pin %u %d {%co*:+[A,B,C,S,Y]} {t:$_*} %i
    tee -q -o $out_dir/port_cone.txt stat @port_cone
    abc -script $abc_script {*}$abc_args {t:$_*} @port_cone %d
    abc -script $port_script {*}$abc_args @port_cone
} else {
    abc -script $abc_script {*}$abc_args
}
splitnets
opt_clean -purge

# Units kept apart through mapping are flattened now, so that every cell
# carries its unit's instance name and the floorplan can find it.
if {$synth_hierarchy} {
    yosys rename -enumerate -pattern g%_ t:*
    flatten
    opt_clean -purge
}

set handle [open $out_dir/keep_cells.txt w]
foreach name [lsort [tee -q -s result.string select -list t:sg13g2_* a:keep %i]] {
    puts $handle [lindex [split $name /] end]
}
close $handle

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set noscan [tee -q -s result.string select -list a:fdc_noscan]
set handle [open $out_dir/noscan.txt w]
foreach name [lsort $noscan] {
    puts $handle [lindex [split $name /] end]
}
close $handle

# Scan inputs are tied low here and stitched after placement.
set scan_map $out_dir/scan_map.v
set handle [open $scan_map w]
foreach {plain scan outputs} {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1   {Q Q_N}
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1  {Q}
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2  {Q}
} {
    set decls "input CLK, input D, input RESET_B"
    set conns ".CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(1'b0), .SCE(1'b0)"
    foreach pin $outputs {
        append decls ", output $pin"
        append conns ", .$pin\($pin\)"
    }
    puts $handle "module $plain ($decls);\n  $scan _TECHMAP_REPLACE_ ($conns);\nendmodule"
}
close $handle
techmap -map $scan_map t:sg13g2_dfrbp_1 t:sg13g2_dfrbpq_* %u a:fdc_noscan %d

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

# A hardened block is instantiated with its defaults, and the netlist
# readers downstream take no parameters on a cell.
foreach module $synth_blackboxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $parameter t:$module
    }
}

tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
