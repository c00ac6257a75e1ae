# ----------------------------------------------------------------------------
# cts_balance.tcl: top register trees balanced to the partitions
# ----------------------------------------------------------------------------

# The tree builder balances the ungated top registers against the
# partitions' insertion delay coarsely (about 1 ns late at the slow corner)
# and leaves the gated ones at the top's own depth (about 0.5 ns early).
# Its delay buffers are removed, and each register tree of a carrier gets a
# chain of buffers at its root until its mean latency at the slow corner
# matches the mean latency of the registers inside that carrier's
# partitions: clock arrival at the partition pin plus the insertion delay
# of the partition's timing view.

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[tree_sinks $next]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "no timed clock pin among [lrange $pins 0 3]"
    }
    return [expr {$sum / $count}]
}

# Mean of the rising minimum and maximum clock tree paths of a view
proc view_insertion {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            error "no $kind in $file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set insertion [view_insertion $::env(BLOCK_DIR)/[lindex $block_masters 0]_slow.lib]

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

# The scan mux and the root gate are weak cells, and the tree builder puts
# the first buffer of each tree at the centre of its sinks, so each of them
# gets a buffer of its own beside it.
set dbu [$block getDbUnitsPerMicron]
foreach {name pin} $root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock root cell $name is missing"
    }
    lassign [$inst getLocation] x y
    set net [[$inst findITerm $pin] getNet]
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [string map {. _} $name]_drive
}
estimate_parasitics -placement

foreach {tree partitions} $balanced_trees {
    set tree_net [$block findNet $tree]
    if {$tree_net eq "NULL"} {
        error "clock tree net $tree is missing"
    }
    set pins {}
    foreach partition $partitions {
        lappend pins $partition/$block_clock_pin
    }
    set target [expr {[mean_arrival $pins] + $insertion}]

    set driver [[$tree_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added 0
    while {$added < $balance_max_buffers} {
        if {[mean_arrival [tree_sinks $tree_net]] > $target - $balance_step_ns} {
            break
        }
        insert_buffer -buffer_cell $balance_buffer -net $tree -location $location \
            -buffer_name ${tree}_delay_$added
        set tree_net [$block findNet $tree]
        estimate_parasitics -placement
        incr added
    }
    puts [format "tree %s: %d buffers, mean latency %.3f ns, partitions %.3f ns" $tree $added \
        [mean_arrival [tree_sinks $tree_net]] $target]
}
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
