# ----------------------------------------------------------------------------
# cts.tcl: clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

source $::env(FLOW_DIR)/scripts/modes.tcl

load_stage_scenes detail_place {slow fast}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# East strip trunks
# ----------------------------------------------------------------------------

# The registers in the strip east of the partitions get a trunk of their
# own from the root cell along the channel between the carrier's partitions,
# so that no clock wire or buffer crosses a partition and the register tree
# of the west column stays compact. The tree builder skips a net that holds
# one of its buffers and takes any other cell on a root net for a macro, so
# the strip's registers hang on a weak stand-in at the strip, with its input
# open, while the tree is built. The trunk is built up to it afterwards, and
# the stand-in then takes the trunk's buffer.
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    return [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects $net -filter "direction == output"]]]
}

set clock_nets {}
set east_trunks {}
if {[info exists east_trunk_roots]} {
    set die       [$block getDieArea]
    set strip_x   [expr {[$die xMax] / double($dbu) - $east_strip}]
    set strip_mid [expr {[$die xMax] / double($dbu) - $east_strip / 2.0}]

    foreach {trunk name pin upper lower} $east_trunk_roots {
        set root [$block findInst $name]
        set net  [[$root findITerm $pin] getNet]
        set loads {}
        foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
            if {$x / double($dbu) >= $strip_x} {
                lappend loads $load
            }
        }
        if {![llength $loads]} {
            continue
        }

        # Channel centre between the two partitions
        set top    [[$block findInst $upper] getBBox]
        set bottom [[$block findInst $lower] getBBox]
        set y [expr {([$top yMin] + [$bottom yMax]) / 2.0 / $dbu}]

        insert_buffer -buffer_cell $east_trunk_stand_in -load_pins $loads \
            -location [list $strip_mid $y] -buffer_name ${trunk}_strip
        set stand_in [driver_of [lindex $loads 0]]
        [[$stand_in findITerm X] getNet] rename ${trunk}_strip
        [$stand_in findITerm A] disconnect
        lappend east_trunks $trunk [list $root $pin $stand_in $y]
        lappend clock_nets ${trunk}_strip
        puts [format "east strip %s: %d registers, trunk along y %.1f um" $trunk [llength $loads] $y]
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kept clock gates would stop the tree builder from splitting their
# output nets, so they are released while the tree is built and repaired.
set released [release_kept_cells $block]

repair_clock_inverters

# With east trunks the tree builder gets its nets by name, because it would
# otherwise buffer the trunks again.
set net_option {}
if {[llength $clock_nets]} {
    foreach {name pin} $tree_roots {
        lappend clock_nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
    }
    set net_option [list -clk_nets $clock_nets]
    puts "tree nets: $clock_nets"
}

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
    -repair_clock_nets \
    {*}$net_option

# The macro tree can drive SRAMs that lie far apart from one buffer midway
# between them: in run r04 one buf_16 drove both history SRAMs over 0.34 pF
# of wire, and their clock pins saw 0.63 ns of slew against 0.60 ns. An SRAM
# clock pin farther than sram_clock_reach from its driver gets a buffer of
# its own halfway along, which halves each wire. A buffer at the pin made
# the SRAM clock 0.39 ns later, and the SRAM read paths bind. The delay
# buffers ahead of the SRAMs are taken out later, once the clocks are
# propagated, and only from the root end of each chain, so that an SRAM's
# own net is not lengthened.
if {[info exists sram_clock_reach]} {
    foreach pin [sram_hold_pins] {
        set net    [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            puts "SRAM clock pin [get_full_name $pin]: driven by a port, left as it is"
            continue
        }
        set iterm  [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            error "no shape for SRAM clock pin [get_full_name $pin]"
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
        set reach [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
        if {$reach <= $sram_clock_reach} {
            continue
        }
        set name [string map {. _ [ _ ] _ / _} [get_full_name $pin]]
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
            -location [list [expr {($px + $dx) / 2.0 / $dbu}] [expr {($py + $dy) / 2.0 / $dbu}]] \
            -buffer_name clkbuf_$name -net_name clknet_$name
        puts [format "SRAM clock pin %s: %.0f um from its driver, buffered halfway" \
            [get_full_name $pin] $reach]
    }
}

# Delay buffers that balance the top's registers against the partitions'
# insertion delay can land over a partition, so they may move further.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement -max_displacement $legalize_displacement

dict for {trunk cells} $east_trunks {
    lassign $cells root pin stand_in y
    lassign [$root getLocation] x0 y0
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $east_trunk_buffer] ${trunk}_0]
    $head setLocation $x0 $y0
    $head setPlacementStatus PLACED
    [$head findITerm A] connect [[$root findITerm $pin] getNet]
    set net [odb::dbNet_create $block $trunk]
    $net setSigType CLOCK
    [$head findITerm X] connect $net
    [$stand_in findITerm A] connect $net

    set output [get_pins -of_objects [get_nets ${trunk}_strip] -filter "direction == output"]
    set input  [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    set x0 [expr {$x0 / double($dbu)}]
    set steps [expr {int(ceil(($strip_mid - $x0) / $east_trunk_step)) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
        insert_buffer -buffer_cell $east_trunk_buffer -load_pins $input \
            -location [list [expr {$x0 + $step * $east_trunk_step}] $y] -buffer_name ${trunk}_$step
    }
    $stand_in swapMaster [[ord::get_db] findMaster $east_trunk_buffer]
    puts [format "east trunk %s: %d buffers from x %.1f to %.1f um" $trunk [expr {$steps + 2}] \
        $x0 $strip_mid]
}
if {[dict size $east_trunks]} {
    detailed_placement -max_displacement $legalize_displacement
}

# The tree builder balances the SRAM clocks against the registers with
# chains of delay buffers (run r04: eleven, 1.1 ns, ahead of the history
# SRAMs). The SRAM read paths bind, while the paths into the SRAMs had 4 ns
# of setup to spare and gain hold from an early SRAM clock, so delay
# buffers that drive nothing but the way to SRAM clock pins are taken out,
# from the root end of each chain, while every SRAM they serve stays within
# sram_clock_skew_budget of the latest register clock (the skew limit of
# the carrier domain counts the SRAM clock pins). Taking them all out
# (release run r05) clocked the SRAMs 1.06 ns before the latest register.
# Each is bypassed by joining its output net's pins to its input net.
proc sram_delay_chains {} {
    set chains [dict create]
    foreach pin [sram_hold_pins] {
        set found {}
        set inst [sta::sta_to_db_inst [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        while {$inst ne "NULL"} {
            set input [$inst findITerm A]
            set output [$inst findITerm X]
            if {$input eq "NULL" || $output eq "NULL"} {
                break
            }
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {[string match delaybuf_* [$inst getName]] && $loads == 1} {
                set found [linsert $found 0 [$inst getName]]
            }
            set inst NULL
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
        }
        dict set chains [get_full_name $pin] $found
    }
    return $chains
}

proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "no clock arrival at $name"
    }
    return $arrival
}

proc bypass_delay_buffer {block name} {
    set inst [$block findInst $name]
    set upstream [[$inst findITerm A] getNet]
    set downstream [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$downstream getITerms] {
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
}

proc sram_clocks_early {block budget} {
    set sram_pins {}
    foreach pin [sram_hold_pins] {
        lappend sram_pins [get_full_name $pin]
    }
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name $pin] ni $sram_pins} {
            set latest [expr {max($latest, [pin_arrival [get_full_name $pin]])}]
        }
    }
    set target [expr {$latest - $budget}]
    set chains [sram_delay_chains]
    set bypassed 0
    set removed 1
    while {$removed} {
        set removed 0
        dict for {sram chain} $chains {
            set chain [lmap name $chain {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
            if {![llength $chain]} {
                continue
            }
            set name [lindex $chain 0]
            set delay [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
            set excess 1e9
            dict for {other members} $chains {
                if {$name in $members} {
                    set excess [expr {min($excess, [pin_arrival $other] - $target)}]
                }
            }
            if {$delay > $excess} {
                continue
            }
            bypass_delay_buffer $block $name
            estimate_parasitics -placement
            incr bypassed
            set removed 1
        }
    }
    set earliest 1e9
    foreach pin $sram_pins {
        set earliest [expr {min($earliest, [pin_arrival $pin])}]
    }
    puts [format "SRAM clocks: %d delay buffers taken out, latest register %.3f ns, earliest SRAM %.3f ns" \
        $bypassed $latest $earliest]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

if {[info exists sram_clock_skew_budget]} {
    sram_clocks_early $block $sram_clock_skew_budget
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

# Register trees of the top, balanced to the partitions
if {[info exists balanced_trees] && [llength $balanced_trees]} {
    source $::env(FLOW_DIR)/scripts/cts_balance.tcl
    read_constraints
    estimate_parasitics -placement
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

free_ports $repair_free_ports
repair_design -cap_margin $cap_margin -slew_margin $slew_margin -max_utilization $repair_max_util

# The port delays follow the tree as numbers, so they are read again once
# the repair and the scan mux balance have moved the clock arrivals.
if {[info exists shift_sdc]} {
    if {[info exists scan_roots]} {
        balance_scan_muxes
        detailed_placement -max_displacement $legalize_displacement
    }
    estimate_parasitics -placement
    read_constraints
    free_ports $repair_free_ports
    estimate_parasitics -placement
}

# Buffering in this repair strings long rebuffer chains on side paths,
# which later fail setup by more than they saved, so it is left out.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
    -repair_tns $cts_repair_tns -max_passes $cts_setup_passes -skip_last_gasp \
    -skip_buffering
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
puts [format "after setup repair: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Hold is repaired over both corners, and in both modes where the level has
# a shift SDC, which covers the SRAM inputs whose hold at the slow corner
# exceeds that at the fast corner. Removal is met by the clock arrival of
# the reset sources, so hold repair puts no delay cell on a reset path.
set sram_pins [set_sram_hold_margin]
sta::set_recovery_removal_checks_enabled 0
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util \
    -max_buffer_percent $hold_buffer_percent
sta::set_recovery_removal_checks_enabled 1
clear_sram_hold_margin $sram_pins
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
puts [format "after hold repair: setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
restore_kept_cells $released

optimize_mirroring
check_placement -verbose
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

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
report_clock_latency -scenes slow -digits 3 >> $report.clock.rpt
report_clock_latency -scenes fast -digits 3 >> $report.clock.rpt

set core      [$block getCoreArea]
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

set scenes [stage_scenes]
set handle [open $report.metrics.txt w]
puts $handle [format "%-36s %12s" figure value]
puts $handle [format "%-36s %12.3f" tree_setup_wns_ns $pre_repair_setup]
puts $handle [format "%-36s %12.3f" tree_hold_wns_ns $pre_repair_hold]
foreach corner $scenes {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-36s %12.3f" setup_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "%-36s %12.3f" hold_wns_${corner}_ns \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
# Register clock latencies, midway between early and late, as the port
# budgets of the constraints measure them.
dict for {clock latencies} [::clock_arrival::latencies] {
    foreach corner $scenes {
        set times {}
        dict for {pin corners} $latencies {
            if {[dict exists $corners $corner]} {
                lappend times [sta::time_sta_ui [dict get $corners $corner]]
            }
        }
        if {![llength $times]} {
            continue
        }
        set times [lsort -real $times]
        puts $handle [format "%-36s %12.3f" latency_min_${clock}_${corner}_ns [lindex $times 0]]
        puts $handle [format "%-36s %12.3f" latency_max_${clock}_${corner}_ns [lindex $times end]]
        puts $handle [format "%-36s %12.3f" latency_spread_${clock}_${corner}_ns \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}
if {[info exists balanced_partitions]} {
    clock_figures $handle [view_insertion $::env(BLOCK_DIR)/[lindex $block_masters 0]_slow.lib]
}
puts $handle [format "%-36s %12.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-36s %12.3f" hold_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "%-36s %12d" cells $cells]
puts $handle [format "%-36s %12.1f" area_um2 $cell_area]
puts $handle [format "%-36s %12.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
puts $handle [format "%-36s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle

save_stage cts
