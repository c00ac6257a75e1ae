# ----------------------------------------------------------------------------
# view_timing.tcl: top slack by path group, abstract or flat
# ----------------------------------------------------------------------------

if {[catch {

set view $::env(VIEW)
set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
    source [file dirname [file normalize [info script]]]/flat_load.tcl
} else {
    set corners   $::env(CORNERS)
    set lib_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set level_dir $::env(LEVEL_DIR)
    set block_dir $::env(PARTITION_DIR)
    array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

    set load_start [clock seconds]

    proc fail {message} {
        puts "FAIL  $message"
        exit 1
    }

    proc elapsed {} {
        return [expr {[clock seconds] - $::load_start}]
    }

    # Same library choice as the flat load
    proc library {name} {
        set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$name.lib
        if {[file exists $platform]} {
            return $platform
        }
        return $::lib_dir/sg13g2_stdcell/lib/$name.lib
    }

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [library sg13g2_stdcell_$cell_corner($corner)]
        set view_lib $block_dir/fdc_branch_$corner.lib
        if {![file exists $view_lib]} {
            fail "missing partition view $view_lib"
        }
        read_liberty -corner $corner $view_lib
    }
    read_verilog $level_dir/eco.v
    if {![link_design gridley_fdc]} {
        fail "gridley_fdc does not link"
    }

    # The ECO stage writes one extraction of the top for each corner.
    foreach corner $corners {
        set spef($corner) $level_dir/eco_$corner.spef
        if {![file exists $spef($corner)]} {
            fail "missing parasitics $spef($corner)"
        }
    }
    # As in the flat load, the SDC finds the mean clock arrival on extracted
    # wires, and the parasitics are read again after it.
    foreach corner $corners {
        read_spef -corner $corner $spef($corner)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    foreach corner $corners {
        read_spef -corner $corner $spef($corner)
    }
    puts "source abstract: $level_dir/eco.v, $level_dir/eco_CORNER.spef, partition views in $block_dir"
}

# ----------------------------------------------------------------------------
# Paths the top sees
# ----------------------------------------------------------------------------

# Paths are counted by where they end: in the top logic or at a port
# (top), at a partition pin or register from outside it (boundary), or
# inside the partition they start in (internal, flat only, because the
# timing model hides them). In the flat netlist the worst path into a
# partition endpoint may be internal, so the paths that start in the top
# logic or at a port are searched again on their own.
proc partition_of {pin} {
    if {[regexp {^(u_branch\d+)/} $pin -> inst]} {
        return $inst
    }
    return ""
}

# Path groups as the timer forms them
proc group_of {end} {
    set role [$end check_role]
    if {$role in {recovery removal}} {
        return asynchronous
    }
    if {[$end is_path_delay]} {
        return "path delay"
    }
    if {[string match *gating* $role]} {
        return "gated clock"
    }
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
        return unconstrained
    }
    return [get_name $clock]
}

proc clock_of {end} {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc tally {ends corner check} {
    global results seen
    foreach end $ends {
        set slack [$end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        set slack [expr {$slack * 1e9}]
        set to [get_full_name [$end pin]]
        set from [get_full_name [get_property $end startpoint]]
        set part [partition_of $to]
        if {$part eq ""} {
            set scope top
        } elseif {[partition_of $from] eq $part} {
            set scope internal
        } else {
            set scope boundary
        }
        set group [group_of $end]
        set id [list $corner $check $group $to $scope]
        if {[dict exists $seen $id]} {
            continue
        }
        dict set seen $id 1
        set key [list $corner $check $group $scope]
        if {![dict exists $results $key]} {
            dict set results $key [list 0 0 0.0 $slack "$from -> $to"]
        }
        lassign [dict get $results $key] count failing total worst path
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $worst} {
            set worst $slack
            set path "$from -> $to"
        }
        dict set results $key [list $count $failing $total $worst $path]
    }
}

proc report {tag} {
    global results view mode
    foreach key [lsort [dict keys $results]] {
        lassign $key corner check group scope
        lassign [dict get $results $key] count failing total worst path
        puts [format "%-6s %-8s %-5s %-5s %-5s %-14s %-8s %8d %6d %9.3f %10.3f  %s" \
            $tag $view $mode $corner $check $group $scope $count $failing $worst $total $path]
    }
    flush stdout
}

set results {}
set seen {}
foreach corner $corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        tally [find_timing_paths -path_delay $side -corner $corner \
            -group_path_count 10000000 -endpoint_path_count 1] $corner $check
        puts "searched $corner $check in [elapsed] s"
    }
}
report PART1

if {$view eq "flat"} {
    set top_starts {}
    foreach pin [all_registers -clock_pins] {
        if {[partition_of [get_full_name $pin]] eq ""} {
            lappend top_starts $pin
        }
    }
    set top_starts [concat $top_starts [all_inputs]]
    puts "top startpoints: [llength $top_starts]"
    foreach corner $corners {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            tally [find_timing_paths -path_delay $side -corner $corner -from $top_starts \
                -group_path_count 10000000 -endpoint_path_count 1] $corner $check
            puts "searched $corner $check from the top in [elapsed] s"
        }
    }
}
report GROUP

# Worst slack of each interface at the block's pins
array set interfaces {
    west      {-from {tx* rx*}}
    east      {-to {out*}}
    reg_in    {-from {reg_req reg_we reg_addr* reg_wdata*}}
    reg_out   {-to {reg_ack reg_rdata*}}
    scan_in   {-from {scan_in*}}
    scan_out  {-to {scan_out*}}
    scan_en   {-from {scan_en}}
    resets    {-from {rst_c0_n rst_c1_n rst_cfg_n} max}
}

# An interface without a timed path passes only when the SDC holds every
# one of its ports constant (scan_en in both modes). It is printed as such
# and never as a slack.
proc constant_ports {ports} {
    set values {}
    foreach port [get_ports $ports] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value ni {0 1}} {
            return ""
        }
        lappend values $value
    }
    return [lsort -unique $values]
}

foreach name [lsort [array names interfaces]] {
    lassign $interfaces($name) side ports delays
    if {![llength [get_ports -quiet $ports]]} {
        fail "$name: no port matches $ports"
    }
    # The reset pins are bounded by a maximum delay and have no hold check.
    if {$delays eq ""} {
        set delays {max min}
    }
    foreach corner $corners {
        foreach delay $delays {
            set ends [find_timing_paths $side [get_ports $ports] -path_delay $delay -corner $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                set value [constant_ports $ports]
                if {$value eq ""} {
                    fail "$name $corner $delay: no timed path"
                }
                puts [format "PORT  %-8s %-5s %-8s %-8s %-5s %-4s %8s  held at %s by case analysis" \
                    $view $mode $name - $corner $delay constant $value]
                continue
            }
            set end [lindex $ends 0]
            foreach other $ends {
                if {[$other slack] < [$end slack]} {
                    set end $other
                }
            }
            set slack [$end slack]
            if {![string is double -strict $slack]} {
                fail "$name $corner $delay: no slack ($slack)"
            }
            puts [format "PORT  %-8s %-5s %-8s %-8s %-5s %-4s %8.3f  %s -> %s" $view $mode $name \
                [clock_of $end] $corner $delay [expr {$slack * 1e9}] \
                [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        }
    }
}

# Carrier resets into the partitions. The timing model checks each rst_n
# pin as setup and hold against clk, and the flat netlist checks recovery
# and removal at the flops behind it. In mode shift test_mode holds every
# reset inactive, so only mode func is searched.
if {$mode eq "func"} {
    set reset_pins [get_pins -quiet u_branch*/rst_n]
    if {![llength $reset_pins]} {
        fail "no partition reset pin u_branch*/rst_n"
    }
    set through [expr {$view eq "flat" ? "-through" : "-to"}]
    foreach corner $corners {
        foreach delay {max min} {
            set ends [find_timing_paths $through $reset_pins -path_delay $delay -corner $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                fail "partition resets $corner $delay: no timed path"
            }
            set end [lindex $ends 0]
            foreach other $ends {
                if {[$other slack] < [$end slack]} {
                    set end $other
                }
            }
            puts [format "RESET %-8s %-5s %-8s %-5s %-4s %8.3f  %s: %s -> %s" $view $mode \
                [clock_of $end] $corner $delay [expr {[$end slack] * 1e9}] [$end check_role] \
                [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        }
    }
}

puts "view_timing: $view done"

} message]} {
    puts "FAIL  $message"
    exit 1
}
exit 0
