# ----------------------------------------------------------------------------
# retime_stage.tcl: stage database timed with old or corner RC
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set stage   $::env(RETIME_STAGE)
set rc      $::env(RETIME_RC)
set out_dir $::env(RETIME_DIR)
file mkdir $out_dir

read_libraries {slow fast}
read_db $level_dir/$stage.odb
if {$stage ne "detail_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's RC and one typical extraction for both corners, as the
# flow timed run r02, or the settings' RC and an extraction per corner.
switch $rc {
    platform { source $platform_dir/setRC.tcl }
    corners  { set_corner_rc }
    default  { error "RETIME_RC must be platform or corners" }
}

switch $stage {
    detail_place - cts {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    detail_route - final - eco {
        set prefix $out_dir/$stage
        if {![file exists ${prefix}_slow.spef]} {
            extract_parasitics -ext_model_file $rcx_rules
            write_corner_spefs $prefix
        }
        if {$rc eq "platform"} {
            read_spef ${prefix}_typ.spef
        } else {
            foreach corner $loaded_corners {
                read_spef -corner $corner ${prefix}_$corner.spef
            }
        }
        read_sdc $::env(SDC)
    }
    default {
        error "no parasitics for stage $stage"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set line [format "%-10s %-12s %-9s" [file tail $level_dir] $stage $rc]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format " setup_%s %7.3f hold_%s %7.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
append line [format " tns %9.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts "RETIME $line"
set handle [open $out_dir/retime.txt a]
puts $handle $line
close $handle

report_checks -scenes slow -path_delay max -digits 3 \
    -fields {fanout capacitance slew} > $out_dir/${stage}_${rc}.setup.rpt
report_checks -scenes fast -path_delay min -digits 3 > $out_dir/${stage}_${rc}.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/${stage}_${rc}.drv.rpt
