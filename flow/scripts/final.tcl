# ----------------------------------------------------------------------------
# final.tcl: fill cells, final database and routed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
load_stage detail_route {slow fast}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

# Supply connection skips kept cells, so they are released for it.
set released [release_kept_cells $block]
global_connect
restore_kept_cells $released

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are left unconnected"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so every view of the layout is
# written before it.
save_stage final
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# One extraction with sign-off's rules, written for each corner
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $level_dir/final
foreach corner $loaded_corners {
    read_spef -corner $corner $level_dir/final_$corner.spef
}
read_sdc $::env(SDC)

set report $level_dir/final
report_checks -scenes slow -path_delay max -group_path_count 10 \
    -fields {fanout capacitance slew input_pin} -digits 3 > $report.setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_clock_skew -setup -digits 3 >  $report.clock.rpt
report_clock_skew -hold  -digits 3 >> $report.clock.rpt
report_clock_latency -digits 3     >> $report.clock.rpt

set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock]} {
        incr cells
    }
}

set handle [open $report.metrics.txt w]
puts $handle [format "%-28s %12s" figure value]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-28s %12.3f" setup_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "%-28s %12.3f" hold_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $handle [format "%-28s %12.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %12.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-28s %12d" cells $cells]
puts $handle [format "%-28s %12.1f" area_um2 $cell_area]
puts $handle [format "%-28s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $handle [format "%-28s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle
