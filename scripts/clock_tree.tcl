# ----------------------------------------------------------------------------
# clock_tree.tcl: flat clock insertion delay and skew per domain
# ----------------------------------------------------------------------------

if {[catch {

source [file dirname [info script]]/flat_load.tcl

set checked_clocks  $::env(CLOCKS)
set reported_clocks {}
if {[info exists ::env(REPORTED_CLOCKS)]} {
    set reported_clocks $::env(REPORTED_CLOCKS)
}
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit      $::env(SKEW_LIMIT)
set skew_exclude    {}
if {[info exists ::env(SKEW_EXCLUDE)]} {
    set skew_exclude $::env(SKEW_EXCLUDE)
}

# The limits are stated with the late derate on every arrival, so the derate
# is set here whatever the SDC holds.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin is a sink. Clock gates are part of the
# tree. All sinks take the clock on its rising edge.
foreach clock [concat $checked_clocks $reported_clocks] {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$clock is not defined by $::env(SDC)"
    }
    set sinks($clock) {}
    set excluded($clock) {}
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        if {![info exists sinks($clock)]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            fail "$name: no arrival of $clock"
        }
        set entry [list $arrival $name]
        set skipped 0
        foreach pattern $skew_exclude {
            if {[string match $pattern $inst]} {
                set skipped 1
            }
        }
        if {$skipped} {
            lappend excluded($clock) $entry
        } else {
            lappend sinks($clock) $entry
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc group_of {pin} {
    global partition_instances level
    set head [lindex [split $pin /] 0]
    if {$head in $partition_instances} {
        return $head
    }
    return $level
}

set failures 0
puts ""
puts [format "%-8s %-14s %7s %9s %9s %9s  %s" clock group sinks "min (ns)" "max (ns)" "skew (ns)" "latest sink"]
foreach clock [concat $checked_clocks $reported_clocks] {
    set entries [lsort -real -index 0 $sinks($clock)]
    if {![llength $entries]} {
        puts "FAIL  $clock reaches no register or SRAM clock pin"
        incr failures
        continue
    }

    set groups {}
    foreach entry $entries {
        dict lappend groups [group_of [lindex $entry 1]] $entry
    }
    set split [expr {[dict size $groups] > 1 || [llength $partition_instances]}]
    foreach group [expr {$split ? [lsort [dict keys $groups]] : {}}] {
        set members [dict get $groups $group]
        set low  [lindex $members 0 0]
        set high [lindex $members end 0]
        puts [format "%-8s %-14s %7d %9.3f %9.3f %9.3f  %s" $clock $group [llength $members] \
            $low $high [expr {$high - $low}] [lindex $members end 1]]
    }

    set low  [lindex $entries 0 0]
    set high [lindex $entries end 0]
    set skew [expr {$high - $low}]
    puts [format "%-8s %-14s %7d %9.3f %9.3f %9.3f  %s" $clock "all" [llength $entries] \
        $low $high $skew [lindex $entries end 1]]
    puts [format "%-8s %-14s %7s %9s %9s %9s  %s" "" "" "" "" "" "" "earliest: [lindex $entries 0 1]"]

    set insertion $high
    foreach entry $excluded($clock) {
        lassign $entry arrival name
        puts [format "%-8s %-14s %7s %9.3f %9s %9s  %s" $clock "not balanced" 1 $arrival "" "" $name]
        set insertion [expr {max($insertion, $arrival)}]
    }

    # A clock that is reported only has no limit, but an ideal or
    # unpropagated clock shows zero latency and must not pass as a figure.
    if {$clock in $reported_clocks} {
        if {$low <= 0.0} {
            puts [format "FAIL  %s latency %.3f ns at %s, clock not propagated" $clock $low \
                [lindex $entries 0 1]]
            incr failures
        } else {
            puts [format "REPORT  %s insertion delay %.3f ns, skew %.3f ns, no limit" $clock $insertion $skew]
        }
        puts ""
        continue
    }

    if {$insertion > $insertion_limit} {
        puts [format "FAIL  %s insertion delay %.3f ns over %.3f ns" $clock $insertion $insertion_limit]
        incr failures
    } else {
        puts [format "PASS  %s insertion delay %.3f ns within %.3f ns" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL  %s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
        incr failures
    } else {
        puts [format "PASS  %s skew %.3f ns within %.3f ns" $clock $skew $skew_limit]
    }
    puts ""
}

puts "finished in [elapsed] s"
if {$failures} {
    puts "clock_tree: $failures failed"
    exit 1
}
puts "clock_tree: all passed"

} message]} {
    puts "FAIL  $message"
    exit 1
}
exit 0
