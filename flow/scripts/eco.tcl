# ----------------------------------------------------------------------------
# eco.tcl: repair on extracted parasitics and reroute
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/modes.tcl
if {[file exists $::env(FLOW_DIR)/settings/${design}_eco.tcl]} {
    source $::env(FLOW_DIR)/settings/${design}_eco.tcl
}

# A level with a shift SDC is repaired in modes func and shift together, so
# that hold repair sees the shift paths too. Such a level estimates the new
# nets with the platform's RC, as its tree and global-route stages do; the
# other nets keep their extracted parasitics.
set ::clock_tree_built 1
load_stage_scenes final {slow fast}
set loaded_corners {slow fast}

set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report $level_dir/eco

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc eco_figures {label} {
    set figures {}
    foreach name [stage_scenes] {
        set scene [sta::find_scene $name]
        lappend figures [list ${label}_setup_wns_${name}_ns \
            [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]]
        lappend figures [list ${label}_hold_wns_${name}_ns \
            [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]]
    }
    lappend figures [list ${label}_setup_tns_ns \
        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    lappend figures [list ${label}_slew_violations [sta::max_slew_violation_count]]
    lappend figures [list ${label}_cap_violations [sta::max_capacitance_violation_count]]
    puts "$label: [join $figures {, }]"
    return $figures
}

# Instance, master and place of each pin of each net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Each scene reads the extraction of its corner: slow and shift_slow the
# slow one, fast and shift_fast the fast one.
proc read_stage_spefs {stage} {
    global level_dir
    foreach scene [stage_scenes] {
        set corner [string map {shift_ ""} $scene]
        read_spef -corner $scene $level_dir/${stage}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics of the final stage
# ----------------------------------------------------------------------------

remove_fillers
set released [release_kept_cells $block]
set_placement_padding -global -left $place_pad_left -right $place_pad_right

# Placement estimates are made first and then overwritten by the SPEF, so
# that nets which the repair changes get an estimated wire. After the SPEF
# alone they get none (EST-0027). Global-route estimates stop repair_design
# (RSZ-0074), because the routes miss the diodes of detailed routing.
if {![grt::have_routes]} {
    error "final.odb holds no global routes"
}
set_routing_layers -signal $route_min_layer-$route_max_layer \
    -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
read_stage_spefs final
read_constraints
set before [eco_figures before]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv_before.rpt
free_ports $repair_free_ports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set old_pins [net_pins $block]
# The top's trees are padded again on the extracted parasitics before the
# repair, so that hold repair sees the final clock arrivals.
if {[info exists balanced_trees] && [llength $balanced_trees]} {
    source $::env(FLOW_DIR)/scripts/eco_balance.tcl
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Ports held by case analysis in every mode (test_mode) are released for
# the electrical repair alone, which otherwise leaves their nets as they
# are; the timing repairs below see them held again.
if {[info exists electrical_free_ports]} {
    free_ports $electrical_free_ports
}
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin \
    -max_utilization $repair_max_util
if {[info exists electrical_free_ports]} {
    read_constraints
    free_ports $repair_free_ports
}

# The repair places its buffers from each net's placement estimate, while
# the timer reads the extraction, and a route that detours round a crowded
# patch can be twice as long as its estimate. Such a net stays over a limit
# that the repair took as met. Where settings ask for it, each signal net
# that is still over eco_fix_slew or eco_fix_cap at the slow corner gets a
# buffer: beside its driver where a transition is over and the driver is no
# buffer, so that the driver sees only the new buffer, and otherwise halfway
# to the loads that lie further from the driver than their mean distance,
# which the new buffer then drives. Clock nets, kept nets, kept drivers and
# kept loads are left as they are, and so are nets that a partition or a
# port drives.
proc fix_electrical_misses {} {
    global eco_fix_slew eco_fix_cap eco_fix_buffer block dbu
    set scene [sta::find_scene slow]
    set misses [dict create]
    foreach pin [get_pins -of_objects [get_cells *]] {
        if {[get_property $pin slew_max] > $eco_fix_slew} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1 && $net ne "NULL"} {
                dict set misses [get_full_name $net] slew
            }
        }
    }
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && $net ne "NULL"
            && [$net capacitance $scene max] > $eco_fix_cap * 1e-12} {
            dict set misses [get_full_name $net] capacitance
        }
    }
    set beside 0
    set split 0
    dict for {name kind} $misses {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [llength [get_property $drivers clocks]]} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
        if {[$db_net isDoNotTouch] || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
            continue
        }
        lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found dx dy
        if {!$found} {
            lassign [$driver getLocation] dx dy
        }
        set is_buffer [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]
        if {$kind eq "slew" && !$is_buffer} {
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $eco_fix_buffer -net $name \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_fix_$beside
            puts "eco: $name ($kind) buffered beside its driver"
            incr beside
            continue
        }
        set loads {}
        set total 0.0
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend loads [list $iterm $x $y $distance]
            set total [expr {$total + $distance}]
        }
        if {![llength $loads]} {
            continue
        }
        set mean [expr {$total / [llength $loads]}]
        set far [lmap load $loads {expr {[lindex $load 3] >= $mean
            && ![[[lindex $load 0] getInst] isDoNotTouch] ? $load : [continue]}}]
        if {![llength $far]} {
            puts "eco: $name ($kind) left as it is, its far loads are kept cells"
            continue
        }
        set sx 0.0
        set sy 0.0
        set far_pins {}
        foreach load $far {
            lassign $load iterm x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $eco_fix_buffer -load_pins $far_pins \
            -location [list $x $y] -buffer_name eco_split_$split
        puts [format "eco: %s (%s) split, %d of %d loads behind a buffer at (%.1f, %.1f) um" \
            $name $kind [llength $far] [llength $loads] $x $y]
        incr split
    }
    puts "eco: $beside drivers buffered, $split nets split"
}

if {[info exists eco_fix_buffer]} {
    fix_electrical_misses
}

# Weak gates that drive a long net on a failing path. Sizing has no larger
# cell for most of them (a22oi, o21ai and nand3 stop at drive 1, nor2 at 2),
# and their slews of 0.5 to 1.0 ns cost up to 0.8 ns in the gate and the
# next cell. Each such net gets a strong buffer beside its driver, which
# then drives only the buffer. Buffers that the setup repair places itself
# land away from their drivers, and the rerouted nets lost 1.8 to 2.6 ns
# (record e04). A path counts as failing below the given slack margin, since
# the reroute of the ECO's own nets takes some of the slack back.
proc buffer_weak_drivers {margin prefix} {
    global eco_drive_slew eco_drive_paths eco_drive_buffer dbu
    set driven [dict create]
    foreach scene [stage_scenes] {
        if {[string match shift_* $scene]} {
            continue
        }
        foreach path_end [find_timing_paths -scenes $scene -path_delay max \
                -group_path_count $eco_drive_paths -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"
                    && [get_property $pin slew_max] > $eco_drive_slew} {
                    dict set driven [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
                }
            }
        }
    }
    set index 0
    dict for {net pin} $driven {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_drive_buffer -net $net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_$index
        incr index
    }
    puts "eco: $index weak drivers buffered ($prefix, slack below $margin ns)"
}

if {[info exists eco_drive_slew]} {
    buffer_weak_drivers $eco_drive_margin eco_drive
}

repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_util \
    -max_buffer_percent $hold_buffer_percent

# The hold repair's delay cells can take an input path's slack down to a
# weak driver's cost, so such levels look for weak drivers once more.
if {[info exists eco_drive_after_hold]} {
    buffer_weak_drivers $eco_drive_after_hold eco_drive_hold
}

# Setup is repaired by sizing and pin swaps only. Buffering strings rebuffer
# chains on side paths, as after the tree, and a trial that let the repair
# remove buffers lost 0.67 ns once the merged nets were routed again.
if {$eco_setup_passes > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util \
        -max_passes $eco_setup_passes -skip_last_gasp -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning
}

# Only new and resized cells are legalized. The others are locked around
# detailed placement, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
restore_kept_cells $released
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, so that the
# router connects them anew from the incremental global routes.
set new_pins [net_pins $block]
set rerouted 0
dict for {name terms} $new_pins {
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $terms} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $new_cells cells added, $rerouted nets to route"
# The patched routes may overflow a few edges around the new cells
# (GRT-0116), which the detailed router clears.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $level_dir/eco.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
set route_options [list \
    -droute_end_iter      $droute_end_iteration \
    -output_drc           $level_dir/eco.drc.rpt \
    -verbose              1]
detailed_route {*}$route_options

for {set round 0} {$round < $droute_antenna_rounds} {incr round} {
    if {![check_antennas]} {
        break
    }
    # The diodes' incremental routes inherit the overflow that the ECO's own
    # routes left, so congestion is allowed here as well. Without it the
    # router refused the guides (DRT-0352).
    # Kept nets (the reset trees) take a diode too, so they are released.
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas $antenna_diode -iterations 1 -allow_congestion
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    detailed_route {*}$route_options
}
check_antennas -report_file $level_dir/eco.antenna.rpt
set antenna_nets [check_antennas]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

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
save_stage eco
write_def $level_dir/eco.def
write_verilog $level_dir/eco.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $level_dir/eco
read_stage_spefs eco
read_constraints
set after [eco_figures after]

report_checks -scenes slow -path_delay max -group_path_count 10 \
    -fields {fanout capacitance slew input_pin} -digits 3 > $report.setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $report.hold.rpt
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 3 >> $report.hold.rpt
if {"shift_fast" in [stage_scenes]} {
    report_checks -scenes shift_fast -path_delay min -group_path_count 5 -digits 3 \
        >> $report.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

set markers 0
if {[file exists $level_dir/eco.drc.rpt]} {
    set handle [open $level_dir/eco.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set handle [open $report.metrics.txt w]
puts $handle [format "%-34s %12s" figure value]
foreach figure [concat $before $after] {
    puts $handle [format "%-34s %12s" {*}$figure]
}
puts $handle [format "%-34s %12d" cells_added $new_cells]
puts $handle [format "%-34s %12d" nets_rerouted $rerouted]
puts $handle [format "%-34s %12d" drc_markers $markers]
puts $handle [format "%-34s %12s" antenna_violations $antenna_nets]
puts $handle [format "%-34s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle
