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
