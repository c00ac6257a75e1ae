# ----------------------------------------------------------------------------
# global_route.tcl: global routing, repair and antenna diodes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/modes.tcl

set ::clock_tree_built 1
load_stage_scenes cts {slow fast}

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Partition edge diodes
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna values, so nets across its
# edge can break the rule in the GDS while check_antennas passes. A diode
# goes beside each partition input and beside each gate that a partition
# drives, except the gates in the east strip: there the strip's registers,
# port buffers and shift hold buffers leave no room, and 1,134 diodes made
# global routing overflow on 629 edges along the partitions' east edge.
if {[info exists edge_diode] && $edge_diode ne ""} {
    set diode_master [[ord::get_db] findMaster $edge_diode]
    set dbu [$block getDbUnitsPerMicron]
    set strip_x [expr {[[$block getDieArea] xMax] - $east_strip * $dbu}]
    set diodes 0
    set skipped 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend places [list [expr {[$box xMin] - $edge_diode_gap * $dbu}] [$box yMin]]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        set place [[$load getInst] getLocation]
                        if {[lindex $place 0] >= $strip_x} {
                            incr skipped
                        } else {
                            lappend places $place
                        }
                    }
                }
            }
            # A kept reset tree net takes its diode too, so it is released
            # for the connection.
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach place $places {
                set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
                $diode setLocation {*}[lmap value $place {expr {round($value)}}]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr diodes
            }
            $net setDoNotTouch $kept
        }
    }
    puts "partition edge diodes: $diodes, east strip gates without one: $skipped"
    set released_diodes [release_kept_cells $block]
    global_connect
    restore_kept_cells $released_diodes
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition input and SRAM input diodes
# ----------------------------------------------------------------------------

# The top's wires on a partition input, and an SRAM's own wires on its
# inputs, are not seen by check_antennas here. The strict antenna deck
# counts a diode or a driver only from the metal layer that joins it, so a
# diode beside the gate, joined on the lowest layers, is what protects it.
# A diode goes beside each gate that an input port drives (input_diode),
# and straight out from each SRAM input that is not tied, outside the
# SRAM's halo (sram_diode, sram_diode_gap um beyond the halo).
if {[info exists input_diode] && $input_diode ne ""} {
    set diode_master [[ord::get_db] findMaster $input_diode]
    if {$diode_master eq "NULL"} {
        error "input_diode: no cell $input_diode"
    }
    set input_diodes 0
    set unread_inputs 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"
            || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend places [[$load getInst] getLocation]
            }
        }
        if {![llength $places]} {
            incr unread_inputs
            continue
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master input_diode_$input_diodes]
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr input_diodes
        }
        $net setDoNotTouch $kept
    }
    puts "input port diodes: $input_diodes, input ports that drive no gate: $unread_inputs"
}
if {[info exists sram_diode] && $sram_diode ne ""} {
    set diode_master [[ord::get_db] findMaster $sram_diode]
    if {$diode_master eq "NULL"} {
        error "sram_diode: no cell $sram_diode"
    }
    set dbu [$block getDbUnitsPerMicron]
    set diode_height [$diode_master getHeight]
    set clearance [expr {round(($macro_halo + $sram_diode_gap) * $dbu)}]
    set sram_diodes 0
    set sram_tied 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set sram_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            # A tie cell stands beside the pin that it ties, and its
            # diffusion joins the pin on the lowest layers.
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]
                    && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                incr sram_tied
                continue
            }
            lassign [$iterm getAvgXY] found px py
            if {!$found} {
                error "sram_diode: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {abs($py - [$sram_box yMax]) < abs($py - [$sram_box yMin])} {
                set y [expr {[$sram_box yMax] + $clearance}]
            } else {
                set y [expr {[$sram_box yMin] - $clearance - $diode_height}]
            }
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            set diode [odb::dbInst_create $block $diode_master sram_input_diode_$sram_diodes]
            $diode setLocation [expr {round($px)}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            $net setDoNotTouch $kept
            incr sram_diodes
        }
    }
    puts "SRAM input diodes: $sram_diodes, tied SRAM inputs without one: $sram_tied"
}
if {[info exists input_diodes] || [info exists sram_diodes]} {
    set released_diodes [release_kept_cells $block]
    global_connect
    restore_kept_cells $released_diodes
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set congestion $level_dir/global_route.congestion.rpt
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after global routing: setup WNS %.3f ns, hold WNS %.3f ns" $routed_setup $routed_hold]

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

set released [release_kept_cells $block]
free_ports $repair_free_ports
set_placement_padding -global -left $place_pad_left -right $place_pad_right

global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $repair_max_util
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $congestion

# Again for the nets that the incremental routes lengthened
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $repair_max_util
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
if {[info exists shift_sdc]} {
    read_constraints
    free_ports $repair_free_ports
    estimate_parasitics -global_routing
}
global_route -start_incremental
if {$route_repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
        -max_passes $route_setup_passes -skip_last_gasp -skip_buffering
}

# Hold in every scene of both modes, the SRAM inputs with their own margin.
# Removal is met by the clock arrival of the reset sources, so hold repair
# puts no delay cell on a reset path.
set sram_pins [set_sram_hold_margin]
sta::set_recovery_removal_checks_enabled 0
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util \
    -max_buffer_percent $hold_buffer_percent
sta::set_recovery_removal_checks_enabled 1
clear_sram_hold_margin $sram_pins
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $congestion
restore_kept_cells $released

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations \
    -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $level_dir/global_route.antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

set report $level_dir/global_route
report_checks -scenes slow -path_delay max -group_path_count 10 \
    -fields {fanout capacitance slew input_pin} -digits 3 > $report.setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $report.hold.rpt
if {[info exists shift_sdc]} {
    foreach corner {slow fast} {
        report_checks -scenes shift_$corner -path_delay min -group_path_count 5 -digits 3 \
            >> $report.hold.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_clock_skew -setup -scenes slow -digits 3 >  $report.clock.rpt
report_clock_skew -hold  -scenes fast -digits 3 >> $report.clock.rpt
report_clock_latency -scenes slow -digits 3     >> $report.clock.rpt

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

# The congestion report holds one entry for each overflowing edge.
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set handle [open $report.metrics.txt w]
puts $handle [format "%-28s %12s" figure value]
puts $handle [format "%-28s %12.3f" routed_setup_wns_ns $routed_setup]
puts $handle [format "%-28s %12.3f" routed_hold_wns_ns $routed_hold]
foreach corner [stage_scenes] {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-28s %12.3f" setup_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "%-28s %12.3f" hold_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
if {[info exists balanced_partitions]} {
    clock_figures $handle [view_insertion $::env(BLOCK_DIR)/[lindex $block_masters 0]_slow.lib]
}
puts $handle [format "%-28s %12.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %12.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-28s %12d" overflow_edges $overflow]
puts $handle [format "%-28s %12d" cells $cells]
puts $handle [format "%-28s %12.1f" area_um2 $cell_area]
puts $handle [format "%-28s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $handle [format "%-28s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle

save_stage global_route
