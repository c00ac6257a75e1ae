# ----------------------------------------------------------------------------
# abstract.tcl: LEF abstract and timing model of the placed partition
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set corner $::env(CORNER)
read_libraries [list $corner]
read_db $level_dir/detail_place.odb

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
read_sdc $view_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${design}_$corner \
    $level_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
