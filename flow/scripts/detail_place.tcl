# ----------------------------------------------------------------------------
# detail_place.tcl: repair, legalization and placed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage global_place {slow fast}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The scan enable is held by case analysis in mode func, which keeps repair
# off its net. It is released here so that its tree gets buffered, and the
# constraints are read again for the reports.
unset_case_analysis [get_ports $repair_free_ports]
# Ports held by case analysis in every mode (test_mode) get a port buffer
# and a buffered net as well, and are held again for the timing repair.
if {[info exists electrical_free_ports]} {
    unset_case_analysis [get_ports $electrical_free_ports]
}

# A kept kit cell on a net (clock gate test enables, reset gates) stops the
# buffering of that net, so the kept cells are released for this repair.
set released [release_kept_cells $block]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $repair_max_util
restore_kept_cells $released
if {[info exists electrical_free_ports]} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports $repair_free_ports]
}
source $::env(FLOW_DIR)/scripts/reset_tree.tcl

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

# Setup repair can string chains of rebuffer cells on a side path, which
# legalization then stretches. Where settings ask for it, rebuffer cells
# that drive or are driven by another rebuffer cell are removed and the
# repair is rerun without buffering. Single rebuffer cells stay.
proc is_rebuffer {inst} {
    return [string match rebuffer* [$inst getName]]
}

if {$remove_rebuffer_chains} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} {
            continue
        }
        set linked 0
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_rebuffer [$driver getInst]]} {
            set linked 1
        }
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [is_rebuffer [$load getInst]]} {
                set linked 1
            }
        }
        if {$linked} {
            lappend chains [$inst getName]
        }
    }
    puts "rebuffer cells in chains removed: [llength $chains]"
    if {[llength $chains]} {
        remove_buffers {*}$chains
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
            -skip_buffering
    }
}

# Legalization of the upsized cells can move a few of them far inside a
# crowded guide, so sizing is repeated once on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
    -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $level_dir/detail_place
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew input_pins} \
    -digits 3 > $report.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_reset_tree $report.reset.rpt

set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![$master isBlock]} {
        incr cells
    }
}

set handle [open $report.metrics.txt w]
puts $handle [format "%-28s %12s" figure value]
puts $handle [format "%-28s %12.3f" setup_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-28s %12.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %12.3f" hold_wns_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-28s %12d" cells $cells]
puts $handle [format "%-28s %12.1f" area_um2 $cell_area]
puts $handle [format "%-28s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $handle [format "%-28s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle

write_verilog $level_dir/placed.v
save_stage detail_place
