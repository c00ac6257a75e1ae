# ----------------------------------------------------------------------------
# detail_route.tcl: detailed routing and antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
load_stage global_route {slow}

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "global_route.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The global routes start on Metal2, and the detailed router may still use
# Metal1 to reach pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

set route_options [list \
    -droute_end_iter      $droute_end_iteration \
    -output_drc           $level_dir/detail_route.drc.rpt \
    -verbose              1]

detailed_route {*}$route_options

# Each round of diodes reruns the router over the changed nets. Kept nets
# (the reset trees) take a diode too, so they are released for the repair.
for {set round 0} {$round < $droute_antenna_rounds} {incr round} {
    if {![check_antennas]} {
        break
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas $antenna_diode -iterations 1
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    detailed_route {*}$route_options
}
check_antennas -report_file $level_dir/detail_route.antenna.rpt
save_stage detail_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $level_dir/detail_route.drc.rpt]} {
    set handle [open $level_dir/detail_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set antenna_nets [check_antennas]
set handle [open $level_dir/detail_route.metrics.txt w]
puts $handle [format "%-28s %12s" figure value]
puts $handle [format "%-28s %12d" drc_markers $markers]
puts $handle [format "%-28s %12s" antenna_violations $antenna_nets]
puts $handle [format "%-28s %12d" run_time_s [expr {[clock seconds] - $stage_start}]]
close $handle
