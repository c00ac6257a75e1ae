# ----------------------------------------------------------------------------
# abstract.tcl: LEF abstract and timing model of the partition
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
read_libraries [list $corner]
read_db $level_dir/$source.odb

# The views are timed without the driving cells of the SDC, because the
# timing model would otherwise count the clock driver into every arc.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set filtered {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend filtered $line
    }
}
set view_sdc $level_dir/abstract_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $filtered \n]
close $handle

# A routed partition is timed on its extracted parasitics, a placed one on
# estimates. Once the tree exists its clock is propagated, and the port
# budgets count from the mean clock arrival.
set_corner_rc
if {$source ne "detail_place"} {
    set ::clock_tree_built 1
}
if {$source in {final eco}} {
    read_spef -corner $corner $level_dir/${source}_$corner.spef
    read_sdc $view_sdc
} else {
    read_sdc $view_sdc
    estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name ${design}_$corner \
    $level_dir/${design}_$corner.lib

# Mean clock latency of the registers, midway between early and late. The
# top balances its own trees to it: the model's clock tree paths span the
# SRAM clocks too, which run up to 0.5 ns ahead of the registers.
set latency_sum 0.0
set latency_count 0
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set latency_sum [expr {$latency_sum + ($late + $early) / 2.0}]
    incr latency_count
}
if {!$latency_count} {
    error "no register clock pin timed"
}
set handle [open $level_dir/${design}_$corner.clock w]
puts $handle [format "register_latency_ns %.4f" [expr {$latency_sum / $latency_count}]]
puts $handle "registers $latency_count"
close $handle
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
