# ----------------------------------------------------------------------------
# cts.tcl: clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage detail_place {slow fast}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kept clock gates would stop the tree builder from splitting their
# output nets, so they are released while the tree is built and repaired.
set released [release_kept_cells $block]

repair_clock_inverters

# The Liberty fanout limit of 8 also binds the clock tree, which sets the
# cluster size. Each SRAM gets a leaf buffer of its own, because one buffer
# for all of them broke the slew limit of their clock pins.
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size        $cts_macro_cluster_size \
    -distance_between_buffers     $cts_buffer_distance \
    -buf_list                     $cts_buffers \
    -root_buf                     $cts_root_buffer \
    -apply_ndr                    none \
    -repair_clock_nets

# Delay buffers that balance the top's registers against the partitions'
# insertion delay can land over a partition, so they may move further.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement -max_displacement $legalize_displacement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Register trees of the top, balanced to the partitions
if {[info exists balanced_trees] && [llength $balanced_trees]} {
    source $::env(FLOW_DIR)/scripts/cts_balance.tcl
}

set report $level_dir/cts
report_clock_latency -scenes slow -digits 3 >  $report.clock.rpt
report_clock_latency -scenes fast -digits 3 >> $report.clock.rpt
set pre_repair_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set pre_repair_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after the tree: setup WNS %.3f ns, hold WNS %.3f ns" $pre_repair_setup $pre_repair_hold]

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports $repair_free_ports]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $repair_max_util

# Buffering in this repair strings long rebuffer chains on side paths,
# which later fail setup by more than they saved, so it is left out.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
    -repair_tns $cts_repair_tns -max_passes $cts_setup_passes -skip_last_gasp \
    -skip_buffering
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
puts [format "after setup repair: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Hold is repaired over both corners, which covers the SRAM inputs whose
# hold at the slow corner exceeds that at the fast corner.
# Removal is met by the clock arrival of the reset sources, so hold repair
# puts no delay cell on a reset path.
sta::set_recovery_removal_checks_enabled 0
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util \
    -max_buffer_percent $hold_buffer_percent
sta::set_recovery_removal_checks_enabled 1
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
puts [format "after hold repair: setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
restore_kept_cells $released

optimize_mirroring
check_placement -verbose
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -scenes slow -path_delay max -group_path_count 10 \
    -fields {fanout capacitance slew input_pin} -digits 3 > $report.setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_clock_latency -scenes slow -digits 3 >> $report.clock.rpt
report_clock_latency -scenes fast -digits 3 >> $report.clock.rpt

set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock]} {
        incr cells
    }
}

set handle [open $report.metrics.txt w]
puts $handle [format "%-28s %12s" figure value]
puts $handle [format "%-28s %12.3f" tree_setup_wns_ns $pre_repair_setup]
puts $handle [format "%-28s %12.3f" tree_hold_wns_ns $pre_repair_hold]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-28s %12.3f" setup_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "%-28s %12.3f" hold_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
# Register clock latencies, midway between early and late, as the port
# budgets of the constraints measure them.
dict for {clock latencies} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $latencies {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        set times [lsort -real $times]
        puts $handle [format "%-36s %12.3f" latency_min_${clock}_${corner}_ns [lindex $times 0]]
        puts $handle [format "%-36s %12.3f" latency_max_${clock}_${corner}_ns [lindex $times end]]
        puts $handle [format "%-36s %12.3f" latency_spread_${clock}_${corner}_ns \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
puts $handle [format "%-28s %12.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %12.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-28s %12d" cells $cells]
puts $handle [format "%-28s %12.1f" area_um2 $cell_area]
puts $handle [format "%-28s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $handle [format "%-28s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle

save_stage cts
