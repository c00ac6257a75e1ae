# ----------------------------------------------------------------------------
# eco_port_buffers.tcl: clock-port buffer of the ECO stage, retired
# ----------------------------------------------------------------------------

# No stage sources this file, and no build or CI step reads it. It is the
# block that the ECO stage (flow/scripts/eco.tcl) ran, at commit a1e2795,
# right before its electrical repair, when a level's ECO settings set
# eco_port_buffers (pairs of port and buffer master) and
# eco_port_buffer_gap (um). Trial e10 of record r16 set it for the
# partition's clk port; no release layout uses it. It reads the ECO
# stage's $block, $dbu, read_constraints, free_ports and
# $repair_free_ports.

# A port that eco_port_buffers names gets the buffer given there, beside the
# port and inside the edge that the port is on, which then drives the
# port's loads. The repair estimates the changed nets itself. The port
# budgets follow the clock arrivals, so the constraints are read again.
if {[info exists eco_port_buffers]} {
    set die [$block getDieArea]
    foreach {port master} $eco_port_buffers {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco_port_buffers: no net on port $port"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] <= [$die xMin]} {
            set x [expr {$x + $eco_port_buffer_gap}]
        } elseif {[$box xMax] >= [$die xMax]} {
            set x [expr {$x - $eco_port_buffer_gap}]
        } elseif {[$box yMin] <= [$die yMin]} {
            set y [expr {$y + $eco_port_buffer_gap}]
        } else {
            set y [expr {$y - $eco_port_buffer_gap}]
        }
        insert_buffer -buffer_cell $master -net [[$bterm getNet] getName] \
            -location [list $x $y] -buffer_name ${port}_port_drive
        puts [format "eco: port %s driven by %s at (%.1f, %.1f) um" $port $master $x $y]
    }
    read_constraints
    free_ports $repair_free_ports
}

