# ----------------------------------------------------------------------------
# cts_balance.tcl: clock roots balanced to one insertion target
# ----------------------------------------------------------------------------

# The tree builder balances the top's registers against the partitions'
# insertion delay coarsely and leaves each root at its own depth. Its delay
# buffers are removed, and every register tree and every partition clock pin
# is then delayed by buffer chains until its mean latency at the slow corner
# reaches one target for all clock ports: the latest of the partitions'
# insertion (arrival at the partition pin plus the insertion delay of the
# timing view) and the register trees' own latency. In mode shift, scan_clk
# reaches every root through its scan mux, and the scan inputs of the muxes
# are delayed until the roots' mean latencies agree there too.

proc location_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Adds buffers by the insert command until the measured latency reaches the
# target, several at a time from the delay that the last ones gave
proc pad_to {target measure insert} {
    global balance_step_ns balance_max_buffers
    set added 0
    set per_buffer 0.1
    set now [{*}$measure]
    while {$added < $balance_max_buffers && $now < $target - $balance_step_ns} {
        set count [expr {max(1, int(0.8 * ($target - $now) / $per_buffer))}]
        set count [expr {min($count, $balance_max_buffers - $added)}]
        for {set index 0} {$index < $count} {incr index} {
            {*}$insert $added
            incr added
        }
        estimate_parasitics -placement
        set later [{*}$measure]
        set per_buffer [expr {max(0.02, ($later - $now) / $count)}]
        set now $later
    }
    return [list $added $now]
}

proc insert_on_pin {pin location name index} {
    global balance_buffer
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pin] -location $location \
        -buffer_name ${name}_$index
}

proc insert_on_net {net location index} {
    global balance_buffer
    insert_buffer -buffer_cell $balance_buffer -net $net -location $location \
        -buffer_name ${net}_delay_$index
}

# ----------------------------------------------------------------------------
# Port wires
# ----------------------------------------------------------------------------

# The tree builder's repair of the clock port nets spaces its repeaters by
# its own wire estimate, and some of the wires that a port or a repeater
# drives load it with more than the capacitance limit once routed, the
# more so as the port wires run side by side. From each port that
# port_wire_ports names, the chain of single-load nets through buffers is
# followed, and each wire longer than port_wire_span gets evenly spaced
# buffers on the line between its ends.
if {[info exists port_wire_ports]} {
    set wire_dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach port $port_wire_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port_wire_ports: no net on port $port"
        }
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
        set from $port
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set load [lindex $loads 0]
            lassign [[$load getInst] getLocation] x1 y1
            set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($wire_dbu)}]
            set pieces [expr {int(ceil($length / $port_wire_span))}]
            set name [$net getName]
            # Each buffer drives the load, so the next one goes on the
            # load's new net, nearer the load.
            for {set piece 1} {$piece < $pieces} {incr piece} {
                set share [expr {double($piece) / $pieces}]
                insert_buffer -buffer_cell $port_wire_buffer -net [[$load getNet] getName] \
                    -location [list [expr {($x0 + $share * ($x1 - $x0)) / $wire_dbu}] \
                                    [expr {($y0 + $share * ($y1 - $y0)) / $wire_dbu}]] \
                    -buffer_name ${port}_wire_[incr added]
            }
            if {$pieces > 1} {
                puts [format "port wire %s: %.0f um from %s, %d buffers" $name $length $from \
                    [expr {$pieces - 1}]]
            }
            set inst [$load getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                break
            }
            set net [[$inst findITerm X] getNet]
            set x0 $x1
            set y0 $y1
            set from [$inst getName]
        }
    }
    puts "port wires: $added buffers added"
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Root gates' enable flops
# ----------------------------------------------------------------------------

# The tree builder takes each root gate's enable flop for one more sink of
# the ungated register tree, wherever the placer put it. Each flop named in
# gate_enable_flops is moved beside its root gate and clocked from the gate's
# own clock net, so that it runs ahead of the leaves on a short wire.
if {[info exists gate_enable_flops]} {
    foreach {pattern gate_name} $gate_enable_flops {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] != 1} {
            error "gate_enable_flops: $pattern matches [llength $cells] cells, not one"
        }
        set flop [sta::sta_to_db_inst $cells]
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "gate_enable_flops: no root gate $gate_name"
        }
        set clock_net [[$gate findITerm CLK] getNet]
        set flop_clock [$flop findITerm CLK]
        set old_net [$flop_clock getNet]
        $flop_clock disconnect
        $flop_clock connect $clock_net
        lassign [$gate getLocation] x y
        $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        $flop setPlacementStatus PLACED
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            error "gate_enable_flops: [$flop getName] was the only load of [$old_net getName]"
        }
        puts "gate enable flop [$flop getName]: clocked from [$clock_net getName] beside $gate_name"
    }
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

set insertion [partition_latency $::env(BLOCK_DIR)/[lindex $block_masters 0]_slow.clock]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree builder delay buffers
# ----------------------------------------------------------------------------

set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
puts "tree builder delay buffers removed: [llength $delay_buffers]"
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root and partition pin buffers
# ----------------------------------------------------------------------------

# The scan mux and the root gate are weak cells, and the tree builder puts
# the first buffer of each tree at the centre of its sinks, so each of them
# gets a buffer of its own beside it.
foreach {name pin} $root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock root cell $name is missing"
    }
    set net [[$inst findITerm $pin] getNet]
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] -location [location_of $inst] \
        -buffer_name [string map {. _} $name]_drive
}

# A partition clock pin loads its own wire and tree with about 0.27 pF, so
# each gets a buffer beside it, which also carries its delay chain.
foreach {clock partitions} $balanced_partitions {
    foreach partition $partitions {
        set iterm [[$block findInst $partition] findITerm $block_clock_pin]
        set box   [$iterm getBBox]
        set partition_location($partition) [list \
            [expr {[$box xMin] / double($dbu) - $partition_buffer_gap}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $partition/$block_clock_pin] \
            -location $partition_location($partition) -buffer_name ${partition}_clock_drive
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion target
# ----------------------------------------------------------------------------

set trees [concat $balanced_trees [dict keys $east_trunks]]
set target 0.0
foreach {clock partitions} $balanced_partitions {
    set pins [lmap partition $partitions {get_pins $partition/$block_clock_pin}]
    set arrival [mean_arrival $pins slow]
    puts [format "partitions of %s: pin arrival %.3f ns, insertion %.3f ns" $clock $arrival \
        [expr {$arrival + $insertion}]]
    set target [expr {max($target, $arrival + $insertion)}]
}
foreach tree $trees {
    set net [get_nets -quiet $tree]
    if {![llength $net]} {
        error "clock tree net $tree is missing"
    }
    set natural [mean_arrival [tree_sinks $net] slow]
    puts [format "tree %s: own latency %.3f ns" $tree $natural]
    set target [expr {max($target, $natural)}]
}
puts [format "insertion target at the slow corner: %.3f ns" $target]

# ----------------------------------------------------------------------------
# Partition pins and register trees to the target
# ----------------------------------------------------------------------------

foreach {clock partitions} $balanced_partitions {
    foreach partition $partitions {
        set pin $partition/$block_clock_pin
        lassign [pad_to [expr {$target - $insertion}] [list mean_arrival [get_pins $pin] slow] \
            [list insert_on_pin $pin $partition_location($partition) ${partition}_clock_delay]] \
            added arrival
        puts [format "partition %s: %d buffers, insertion %.3f ns" $partition $added \
            [expr {$arrival + $insertion}]]
    }
}

foreach tree $trees {
    set driver [[[$block findNet $tree] getFirstOutput] getInst]
    lassign [pad_to $target [list mean_arrival [tree_sinks [get_nets $tree]] slow] \
        [list insert_on_net $tree [location_of $driver]]] added latency
    puts [format "tree %s: %d buffers, mean latency %.3f ns, target %.3f ns" $tree $added \
        $latency $target]
}

detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan clock at the scan muxes
# ----------------------------------------------------------------------------

# The scan_clk nets to the muxes are signal nets in mode func, so the
# electrical repair may buffer them. This step therefore follows it.
proc balance_scan_muxes {} {
    global scan_roots scan_clock block
    set shift_means {}
    foreach {mux roots} $scan_roots {
        set pins {}
        foreach tree $roots {
            set net [get_nets -quiet $tree]
            if {[llength $net]} {
                lappend pins {*}[tree_sinks $net]
            }
        }
        dict set shift_means $mux [mean_arrival $pins shift_slow]
        dict set shift_pins $mux $pins
    }
    set shift_target [tcl::mathfunc::max {*}[dict values $shift_means]]
    dict for {mux mean} $shift_means {
        set inst [$block findInst $mux]
        set scan_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && $scan_clock in [clock_roots [$iterm getNet] 0]} {
                set scan_pin "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$scan_pin eq ""} {
            error "no scan_clk input on $mux"
        }
        lassign [pad_to $shift_target [list mean_arrival [dict get $shift_pins $mux] shift_slow] \
            [list insert_on_pin $scan_pin [location_of $inst] [string map {. _} $mux]_scan_delay]] \
            added latency
        puts [format "scan mux %s: %d buffers, shift latency %.3f ns, target %.3f ns" $mux $added \
            $latency $shift_target]
    }
}

