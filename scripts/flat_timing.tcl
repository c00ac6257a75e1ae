# ----------------------------------------------------------------------------
# flat_timing.tcl: flat slack of one mode at every corner
# ----------------------------------------------------------------------------

if {[catch {

source [file dirname [info script]]/flat_load.tcl

set mode       $::env(MODE)

# ----------------------------------------------------------------------------
# Slack per check
# ----------------------------------------------------------------------------

# Every endpoint's worst path is taken, so that the TNS counts each failing
# endpoint once. Output delays and set_max_delay ends count with the check of
# their side.
set checks {setup hold recovery removal}
set results {}
foreach corner $corners {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            set role [$end check_role]
            switch -glob -- $role {
                recovery      { set check recovery }
                removal       { set check removal }
                "*gating*"    { set check [expr {$side eq "max" ? "gating setup" : "gating hold"}] }
                default       { set check [expr {$side eq "max" ? "setup" : "hold"}] }
            }
            if {$check ni $checks} {
                lappend checks $check
            }
            set slack [$end slack]
            if {![string is double -strict $slack]} {
                fail "$mode $corner: slack '$slack' at [get_full_name [$end pin]]"
            }
            set slack [expr {$slack * 1e9}]
            set key [list $corner $check]
            if {![dict exists $results $key]} {
                dict set results $key [list 0 0 0.0 $slack ""]
            }
            lassign [dict get $results $key] count failing total worst worst_pin
            incr count
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
            if {$slack <= $worst} {
                set worst $slack
                set worst_pin [get_full_name [$end pin]]
            }
            dict set results $key [list $count $failing $total $worst $worst_pin]
        }
        set word [expr {$side eq "max" ? "setup" : "hold"}]
        report_checks -path_delay $side -corner $corner -group_path_count 5 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
            > $work_dir/$mode.$corner.$word.rpt
    }
}

# ----------------------------------------------------------------------------
# Reset arrival per domain
# ----------------------------------------------------------------------------

# RESET_SOURCES lists CLOCK:CELLS items: the register that releases the
# domain's reset, or the reset port of a partition. Arrival counts from the
# clock pin of that register, so it holds the clock-to-output and the tree.
# From a port it counts from the pin, the partition's own tree alone.
proc reset_start_points {pattern} {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
        return $ports
    }
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Clock arrival at a source register, late for the latest reset arrival and
# early for the earliest. A hold check at its D pin captures with the late
# clock and a setup check with the early one.
proc launch_latency {start corner side} {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        return 0.0
    }
    set check [expr {$side eq "max" ? "min" : "max"}]
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set ends [find_timing_paths -to $pin -path_delay $check -corner $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends]} {
                return [[lindex $ends 0] target_clk_delay]
            }
        }
    }
    fail "no clock arrival at [get_full_name $start] at the $corner corner"
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set reset_sources [expr {[info exists ::env(RESET_SOURCES)] ? $::env(RESET_SOURCES) : ""}]
set spread_clock  [expr {[info exists ::env(RESET_SPREAD_CLOCK)] ? $::env(RESET_SPREAD_CLOCK) : ""}]
set spread_cells  [expr {[info exists ::env(RESET_SPREAD_CELLS)] ? $::env(RESET_SPREAD_CELLS) : ""}]
set spread_limit  [expr {[info exists ::env(RESET_SPREAD_LIMIT)] ? $::env(RESET_SPREAD_LIMIT) : ""}]
set live_resets   [expr {[info exists ::env(RESET_LIVE_CELLS)] ? $::env(RESET_LIVE_CELLS) : ""}]
set reset_rows    {}
set reset_failed  {}
set spread        {}
set held_checked  0

foreach item $reset_sources {
    lassign [split $item :] clock pattern
    if {![llength [get_clocks -quiet $clock]]} {
        lappend reset_rows [list $clock $pattern - absent]
        if {!$held_checked} {
            set held_checked 1
            set live {}
            set held 0
            foreach pin [get_pins -hierarchical */RESET_B] {
                set name [get_full_name $pin]
                if {[matches_any [file dirname $name] $live_resets]} {
                    continue
                }
                if {[sta::pin_sim_logic_value $pin] eq "1"} {
                    incr held
                } else {
                    lappend live $name
                }
            }
            if {!$held || [llength $live]} {
                lappend reset_failed "FAIL  $mode reset: $clock is not defined, but [llength $live] reset pins are not held inactive (first: [lindex $live 0])"
            } else {
                puts "reset: $held reset pins held inactive in mode $mode"
            }
        }
        continue
    }
    set period [expr {[get_property [get_clocks $clock] period] * 1.0}]
    set starts [reset_start_points $pattern]
    if {![llength $starts]} {
        lappend reset_failed "FAIL  $mode reset: no start point matches $pattern"
        continue
    }
    foreach corner $corners {
        set late        -1e9
        set late_pin    ""
        set early       1e9
        set early_pin   ""
        set recovery    1e9
        set recovery_at ""
        set removal     1e9
        set removal_at  ""
        set ends_max    0
        set ends_min    0
        foreach side {max min} {
            set launch {}
            foreach start $starts {
                dict set launch [get_full_name $start] [launch_latency $start $corner $side]
            }
            set ends [find_timing_paths -from $starts -path_delay $side -corner $corner \
                -group_path_count 10000000 -endpoint_path_count 1]
            foreach end $ends {
                set role [$end check_role]
                if {$role ni {recovery removal}} {
                    continue
                }
                set pin     [get_full_name [$end pin]]
                set start   [get_property $end startpoint]
                if {[llength [get_ports -quiet [get_full_name $start]]]} {
                    set latency [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-9}]
                } else {
                    set latency [dict get $launch [file dirname [get_full_name $start]]/CLK]
                }
                set arrival [expr {([$end data_arrival_time] - $latency) * 1e9}]
                set slack   [expr {[$end slack] * 1e9}]
                if {$side eq "max"} {
                    incr ends_max
                    if {$arrival > $late}     { set late $arrival;     set late_pin $pin }
                    if {$slack < $recovery}   { set recovery $slack;   set recovery_at $pin }
                } else {
                    incr ends_min
                    if {$arrival < $early}    { set early $arrival;    set early_pin $pin }
                    if {$slack < $removal}    { set removal $slack;    set removal_at $pin }
                }
                if {$clock eq $spread_clock && [matches_any [file dirname $pin] $spread_cells]} {
                    set key [list $corner $side]
                    if {![dict exists $spread $key]} {
                        dict set spread $key [list $arrival $pin 0]
                    }
                    lassign [dict get $spread $key] bound bound_pin count
                    if {($side eq "max" && $arrival > $bound) || ($side eq "min" && $arrival < $bound)} {
                        set bound $arrival
                        set bound_pin $pin
                    }
                    dict set spread $key [list $bound $bound_pin [incr count]]
                }
            }
        }
        lappend reset_rows [list $clock $pattern $corner $ends_max $ends_min $late $period $early \
            $recovery $removal $late_pin $early_pin $recovery_at $removal_at]
        set where "$mode $corner $clock from $pattern"
        if {!$ends_max || !$ends_min} {
            lappend reset_failed "FAIL  $where: $ends_max recovery and $ends_min removal endpoints"
            continue
        }
        if {$late > $period} {
            lappend reset_failed [format "FAIL  %s: latest arrival %.3f ns over the %.3f ns cycle at %s" \
                $where $late $period $late_pin]
        }
        if {$recovery < 0} {
            lappend reset_failed [format "FAIL  %s: recovery slack %.3f ns at %s" $where $recovery $recovery_at]
        }
        if {$removal < 0} {
            lappend reset_failed [format "FAIL  %s: removal slack %.3f ns at %s" $where $removal $removal_at]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed {}
puts ""
puts [format "%-6s %-6s %-13s %9s %7s %9s %10s  %s" mode corner check endpoints failing "WNS (ns)" "TNS (ns)" "worst endpoint"]
foreach corner $corners {
    foreach check $checks {
        set key [list $corner $check]
        if {![dict exists $results $key]} {
            puts [format "%-6s %-6s %-13s %9d %7s %9s %10s  %s" $mode $corner $check 0 - - - "no timed endpoint"]
            if {$check in {setup hold}} {
                lappend failed "FAIL  $mode $corner $check: no timed endpoint"
            }
            continue
        }
        lassign [dict get $results $key] count failing total worst worst_pin
        puts [format "%-6s %-6s %-13s %9d %7d %9.3f %10.3f  %s" $mode $corner $check $count $failing $worst $total $worst_pin]
        if {$failing} {
            lappend failed [format "FAIL  %s %s %s: WNS %.3f ns, %d endpoints" $mode $corner $check $worst $failing]
        }
    }
}
puts ""
if {[llength $reset_rows]} {
    puts [format "%-6s %-6s %-8s %-32s %6s %6s %8s %8s %8s %9s %9s  %s" reset corner clock source \
        "rec." "rem." "latest" "cycle" "earliest" "recovery" "removal" "latest endpoint"]
    foreach row $reset_rows {
        lassign $row clock pattern corner ends_max ends_min late period early recovery removal late_pin
        if {$corner eq "-"} {
            puts [format "%-6s %-6s %-8s %-32s  not defined in this mode, reset held inactive" \
                $mode - $clock $pattern]
            continue
        }
        if {!$ends_max || !$ends_min} {
            puts [format "%-6s %-6s %-8s %-32s %6d %6d  no reset path" $mode $corner $clock $pattern $ends_max $ends_min]
            continue
        }
        puts [format "%-6s %-6s %-8s %-32s %6d %6d %8.3f %8.3f %8.3f %9.3f %9.3f  %s" $mode $corner $clock \
            $pattern $ends_max $ends_min $late $period $early $recovery $removal $late_pin]
    }
    puts ""
}
if {$spread_clock ne "" && [llength [get_clocks -quiet $spread_clock]]} {
    foreach corner $corners {
        if {![dict exists $spread [list $corner max]] || ![dict exists $spread [list $corner min]]} {
            lappend reset_failed "FAIL  $mode $corner reset spread: no $spread_clock reset endpoint matches $spread_cells"
            continue
        }
        lassign [dict get $spread [list $corner max]] late late_pin count
        lassign [dict get $spread [list $corner min]] early early_pin
        set width [expr {$late - $early}]
        puts [format "spread %-6s %-6s %s: %d flops, earliest %.3f ns, latest %.3f ns, spread %.3f ns against %.3f ns" \
            $mode $corner $spread_clock $count $early $late $width $spread_limit]
        if {$width > $spread_limit} {
            lappend reset_failed [format "FAIL  %s %s reset spread of %s: %.3f ns over %.3f ns (%s to %s)" \
                $mode $corner $spread_clock $width $spread_limit $early_pin $late_pin]
        }
    }
    puts ""
}
set failed [concat $failed $reset_failed]
foreach line $failed {
    puts $line
}

puts "paths in $work_dir"
puts "finished in [elapsed] s"
if {[llength $failed]} {
    puts "flat_timing: [llength $failed] checks failed in mode $mode"
    exit 1
}
puts "flat_timing: all slacks met in mode $mode"

} message]} {
    puts "FAIL  $message"
    exit 1
}
exit 0
