# ----------------------------------------------------------------------------
# synth_timing.tcl: cells-only setup timing of a synthesized netlist
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set netlist       $::env(NETLIST)
set slack_target  $::env(SLACK_TARGET)
set timing_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The cell library names no default wire-load model and nothing here sets
# one, so every net carries its pin loads alone.
read_liberty $timing_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/${master}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design $design
read_sdc $::env(SDC)

sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
set setup_text [sta::redirect_string_end]
if {!$setup_clean} {
    puts $setup_text
    error "$netlist: check_setup failed"
}

# ----------------------------------------------------------------------------
# Setup slack of the clock group
# ----------------------------------------------------------------------------

# Recovery is left out, because rst_n drives every flop directly until the
# reset tree is built after placement.
set group clk
set ends [find_timing_paths -path_delay max -path_group $group \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_target]

set failing   0
set tns       0.0
set short     0
set shortfall 0.0
foreach path_end $ends {
    set slack [get_property $path_end slack]
    incr short
    set shortfall [expr {$shortfall + $slack - $slack_target}]
    if {$slack < 0.0} {
        incr failing
        set tns [expr {$tns + $slack}]
    }
}

# A path found earlier is gone once sta searches again, so each search is
# summed up at once: slack, cells (by output pin, launch flop included),
# start and end.
proc worst_path {args} {
    set path_end [find_timing_paths -path_delay max {*}$args]
    if {[llength $path_end] != 1} {
        return {}
    }
    set cells 0
    foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    return [list [get_property $path_end slack] $cells \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

set worst [worst_path -path_group $group]
if {![llength $worst]} {
    error "$netlist: no setup path in group $group"
}

# The SRAM read data leaves 5.4 ns after the ideal clock and holds the worst
# slack of every netlist here, so the paths launched by flops and ports
# are reported apart. Ports and pins are searched one after the other,
# because sta crashed on a -from list that mixed them.
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_clocks $pin
    }
}
set logic_worst {}
foreach starts [list $flop_clocks [all_inputs]] {
    set path [worst_path -path_group $group -from $starts]
    if {[llength $path] && (![llength $logic_worst]
            || [lindex $path 0] < [lindex $logic_worst 0])} {
        set logic_worst $path
    }
}
if {![llength $logic_worst]} {
    error "$netlist: no setup path from flops or ports"
}

# ----------------------------------------------------------------------------
# Cells, area and drive strength
# ----------------------------------------------------------------------------

array set count {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![info exists count($master)]} {
        set count($master) 0
    }
    incr count($master)
}

set cells        0
set area         0.0
set buffers      0
set buffer_area  0.0
set macros       0
array set drive {nand2,1 0 nand2,up 0 nor2,1 0 nor2,up 0}
foreach master [array names count] {
    if {![string match sg13g2_* $master]} {
        incr macros $count($master)
        continue
    }
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set cell_area [expr {[get_property $lib_cell area] * $count($master)}]
    if {[string match sg13g2_buf_* $master]} {
        incr buffers $count($master)
        set buffer_area [expr {$buffer_area + $cell_area}]
        continue
    }
    incr cells $count($master)
    set area [expr {$area + $cell_area}]
    if {[regexp {^sg13g2_(nand2|nor2)_(\d+)$} $master -> kind strength]} {
        set size [expr {$strength == 1 ? 1 : "up"}]
        incr drive($kind,$size) $count($master)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-34s %s" netlist $netlist]
puts [format "%-34s %.3f" "WNS (ns)" [lindex $worst 0]]
puts [format "%-34s %.3f" "TNS (ns)" $tns]
puts [format "%-34s %d" "failing endpoints" $failing]
puts [format "%-34s %d" "endpoints below [format %.3f $slack_target] ns" $short]
puts [format "%-34s %.3f" "shortfall to target (ns)" $shortfall]
puts [format "%-34s %d" "worst path cells" [lindex $worst 1]]
puts [format "%-34s %s" "worst path from" [lindex $worst 2]]
puts [format "%-34s %s" "worst path to" [lindex $worst 3]]
puts [format "%-34s %.3f" "flop and port WNS (ns)" [lindex $logic_worst 0]]
puts [format "%-34s %d" "flop and port path cells" [lindex $logic_worst 1]]
puts [format "%-34s %s" "flop and port path from" [lindex $logic_worst 2]]
puts [format "%-34s %s" "flop and port path to" [lindex $logic_worst 3]]
puts [format "%-34s %d" "cells without buffers" $cells]
puts [format "%-34s %.0f" "area without buffers (um2)" $area]
puts [format "%-34s %d" "buffers" $buffers]
puts [format "%-34s %.0f" "buffer area (um2)" $buffer_area]
puts [format "%-34s %d" "macros" $macros]
puts [format "%-34s %d / %d" "nand2 drive 1 / larger" $drive(nand2,1) $drive(nand2,up)]
puts [format "%-34s %d / %d" "nor2 drive 1 / larger" $drive(nor2,1) $drive(nor2,up)]
