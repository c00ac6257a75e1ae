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
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
