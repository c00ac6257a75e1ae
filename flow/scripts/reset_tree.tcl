# ----------------------------------------------------------------------------
# reset_tree.tcl: placed buffer tree for each reset net
# ----------------------------------------------------------------------------

# Tree cells and nets are kept, and release_kept_cells passes over the
# cells, so that later repair, hold repair and the clock tree builder leave
# the tree as built.

set dbu [$block getDbUnitsPerMicron]

proc reset_tree_position {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Loads of a net, looking through the buffers and delay cells on it
proc reset_tree_loads {net buffers_var nets_var} {
    upvar 1 $buffers_var buffers $nets_var nets
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
            set output [[$inst findITerm X] getNet]
            lappend buffers $inst
            if {$output ne "NULL"} {
                lappend nets $output
                lappend loads {*}[reset_tree_loads $output buffers nets]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Macro outlines with their halo, where no cell can be placed
proc reset_tree_blocked {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [expr {$::macro_halo + 1.0}]
            lappend boxes [list [expr {[$box xMin] / double($::dbu) - $halo}] \
                                [expr {[$box yMin] / double($::dbu) - $halo}] \
                                [expr {[$box xMax] / double($::dbu) + $halo}] \
                                [expr {[$box yMax] / double($::dbu) + $halo}]]
        }
    }
    return $boxes
}

# A location over a macro moves to the nearest side of it, so that the
# cell lands in the channel or band beside it rather than where the
# legalizer finds room.
proc reset_tree_free {x y} {
    foreach box $::reset_tree_blocked {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc reset_tree_cell {master name x y} {
    lassign [reset_tree_free $x $y] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::reset_tree_cells $inst
    return $inst
}

# A net named as its driver left the sign-off command's extraction check
# without parasitics on every tree net, so the nets get a suffix.
proc reset_tree_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    lappend ::reset_tree_nets $net
    return $net
}

# Connects a load to a driver's net, with repeaters where the load lies
# further than reset_tree_span from the driver.
proc reset_tree_connect {net from item label} {
    global reset_tree_span reset_tree_root_buffer
    lassign $from fx fy
    lassign $item x y iterm
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    set repeats  [expr {int(ceil($distance / $reset_tree_span)) - 1}]
    for {set step 1} {$step <= $repeats} {incr step} {
        set share [expr {double($step) / ($repeats + 1)}]
        set name  ${label}_repeat_[incr ::reset_tree_count]
        set inst  [reset_tree_cell $reset_tree_root_buffer $name \
            [expr {$fx + $share * ($x - $fx)}] [expr {$fy + $share * ($y - $fy)}]]
        [$inst findITerm A] connect $net
        set net [reset_tree_net $name]
        [$inst findITerm X] connect $net
    }
    $iterm connect $net
}

# Splits items ({x y iterm}) into compact groups of at most size items and
# at most reach across, cutting the longer side of their bounding box each
# time. Leaves are held to half the repeater span, because a leaf group in a
# narrow strip (the east output registers) would otherwise stretch along it
# and run a repeater chain to each load.
proc reset_tree_groups {items size reach} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $size && max($width, $height) <= $reach} {
        return [list $items]
    }
    set axis   [expr {$width >= $height ? 0 : 1}]
    set items  [lsort -real -index $axis $items]
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set split  [expr {$groups > 1 ? $size * (($groups + 1) / 2) : [llength $items] / 2}]
    return [concat [reset_tree_groups [lrange $items 0 [expr {$split - 1}]] $size $reach] \
        [reset_tree_groups [lrange $items $split end] $size $reach]]
}

proc reset_tree_label {root} {
    return reset_tree_[string map {. _} [lindex [split $root /] 0]]
}

proc reset_tree_build {root} {
    global block reset_tree_fanout reset_tree_buffer reset_tree_root_buffer reset_tree_span

    # Root driver and its net
    if {[string first / $root] >= 0} {
        set driver [[$block findInst [file dirname $root]] findITerm [file tail $root]]
        set net    [$driver getNet]
        set origin [reset_tree_position $driver]
    } else {
        set port   [$block findBTerm $root]
        set net    [$port getNet]
        set box    [$port getBBox]
        set origin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    set label [reset_tree_label $root]

    # Old buffering removed
    set buffers {}
    set nets {}
    set loads [reset_tree_loads $net buffers nets]
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    # Old nets are destroyed in order of id. A sort of the handles follows
    # memory addresses, which change from run to run, and the tree's new
    # nets reuse the freed ids, the last one destroyed first.
    foreach item [lsort -integer -unique -index 0 [lmap old $nets {list [$old getId] $old}]] {
        odb::dbNet_destroy [lindex $item 1]
    }

    set items  {}
    set direct {}
    foreach iterm $loads {
        set item [concat [reset_tree_position $iterm] [list $iterm]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend direct $item
        } else {
            lappend items $item
        }
    }

    # Levels from the reset pins up
    set level 0
    while {[llength $items] > 1 && [llength $items] + [llength $direct] > $reset_tree_fanout} {
        set next {}
        set index 0
        set reach [expr {$level ? 1e9 : $reset_tree_span / 2.0}]
        foreach group [reset_tree_groups $items $reset_tree_fanout $reach] {
            set sx 0.0
            set sy 0.0
            foreach item $group {
                set sx [expr {$sx + [lindex $item 0]}]
                set sy [expr {$sy + [lindex $item 1]}]
            }
            lassign [reset_tree_free [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] x y
            set name ${label}_${level}_[incr index]
            set inst [reset_tree_cell $reset_tree_buffer $name $x $y]
            set out  [reset_tree_net $name]
            [$inst findITerm X] connect $out
            foreach item $group {
                reset_tree_connect $out [list $x $y] $item $name
            }
            lappend next [list $x $y [$inst findITerm A]]
        }
        set items $next
        incr level
    }

    # Root buffer beside the driver
    lassign $origin x y
    set inst [reset_tree_cell $reset_tree_root_buffer ${label}_root $x $y]
    [$inst findITerm A] connect $net
    set out [reset_tree_net ${label}_root]
    [$inst findITerm X] connect $out
    foreach item [concat $items $direct] {
        reset_tree_connect $out $origin $item ${label}_root
    }
    lappend ::reset_tree_nets $net
    puts [format "reset tree %s: %d loads (%d partition pins), %d old buffers removed, %d levels below the root" \
        $root [llength $loads] [llength $direct] [llength $buffers] $level]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set db [ord::get_db]
set reset_tree_blocked [reset_tree_blocked]
set reset_tree_cells {}
set reset_tree_nets  {}
set reset_tree_count 0
foreach root $reset_tree_roots {
    reset_tree_build $root
}

# Supply pins are connected before the cells are kept, because global
# connection skips kept cells.
global_connect
foreach inst $reset_tree_cells {
    $inst setDoNotTouch 1
}
foreach net $reset_tree_nets {
    $net setDoNotTouch 1
}
puts "reset trees: [llength $reset_tree_cells] buffers, [llength $reset_tree_nets] nets kept"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Depth, buffer count, worst slew and arrivals of each tree, latest over
# the corners (slow) and earliest (fast). Arrival counts from the clock
# edge that releases the reset, and is given apart at partition pins.
proc reset_tree_walk {net depth sinks_var buffers_var} {
    upvar 1 $sinks_var sinks $buffers_var buffers
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match reset_tree_* [$inst getName]]} {
            incr buffers
            lappend sinks "[$inst getName]/A"
            set below [reset_tree_walk [[$inst findITerm X] getNet] [expr {$depth + 1}] sinks buffers]
            set deepest [expr {max($deepest, $below)}]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $deepest
}

proc report_reset_tree {file} {
    global block reset_tree_roots
    set handle [open $file w]
    puts $handle [format "%-34s %6s %7s %5s %9s %9s %9s %9s %9s" root sinks buffers depth \
        "slew" "root at" "pins at" "latest" "earliest"]
    foreach root $reset_tree_roots {
        if {[string first / $root] >= 0} {
            set net [[[$block findInst [file dirname $root]] findITerm [file tail $root]] getNet]
        } else {
            set net [[$block findBTerm $root] getNet]
        }
        set sinks {}
        set buffers 0
        set depth [reset_tree_walk $net 0 sinks buffers]
        set slew 0.0
        set latest -1e9
        set earliest 1e9
        set latest_pin ""
        set pins_at -1.0
        foreach name $sinks {
            set pin [get_pins $name]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            if {[string match reset_tree_* $name]} {
                continue
            }
            set arrival  [get_property $pin arrival_max_rise]
            set early    [get_property $pin arrival_min_rise]
            if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
                set pins_at [expr {max($pins_at, $arrival)}]
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $name
            }
            set earliest [expr {min($earliest, $early)}]
        }
        set root_at [get_property [get_pins [reset_tree_label $root]_root/A] arrival_max_rise]
        set pins_at [expr {$pins_at < 0 ? "-" : [format %.3f $pins_at]}]
        puts $handle [format "%-34s %6d %7d %5d %9.3f %9.3f %9s %9.3f %9.3f  %s" $root \
            [expr {[llength $sinks] - $buffers}] $buffers $depth $slew $root_at $pins_at \
            $latest $earliest $latest_pin]
    }
    close $handle
}
