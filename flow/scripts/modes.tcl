# ----------------------------------------------------------------------------
# modes.tcl: func and shift scenes in one session
# ----------------------------------------------------------------------------

# A level with a shift SDC is timed in both modes in one session, with one
# mode per corner: func_slow and func_fast (scenes slow and fast) and
# shift_slow and shift_fast (scenes of the same names).
#
# OpenSTA crashes in its arrival search once input delays with a reference
# pin exist in more than one mode. Port delays that name a reference pin are
# therefore set here as plain delays of the clock, offset by the reference
# register's clock arrival in the mode's own corner. That is the arrival the
# reference pin gives: late for input -max and output -min, early otherwise.
# The offset is a number, so the constraints are read again whenever the
# tree or the parasitics change.

namespace eval flow_modes {
    variable scene ""
    variable arrivals {}
}

proc flow_modes::reference_arrival {pin clock side} {
    variable scene
    variable arrivals
    set name [sta::get_name $clock]
    set key  [list [sta::get_full_name $pin] $name $scene $side]
    if {![dict exists $arrivals $key]} {
        sta::worst_slack_cmd max
        set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
        set hit [list $name $scene rise]
        if {![dict exists $found $hit]} {
            error "no $side arrival of $name at [sta::get_full_name $pin] in scene $scene: [dict keys $found]"
        }
        dict set arrivals $key [dict get $found $hit]
        puts [format "port reference %s %s %s: %.3f ns" $name $scene $side \
            [sta::time_sta_ui [dict get $found $hit]]]
    }
    return [dict get $arrivals $key]
}

proc flow_modes::port_delay {command output pin edge clock clock_edge reference source network \
        side add delay} {
    if {$reference ne "NULL"} {
        set kind $side
        if {$kind ni {min max}} {
            error "a port delay with a reference pin needs -min or -max in the flow"
        }
        set late [expr {($kind eq "max") != $output}]
        set arrival [reference_arrival $reference $clock [expr {$late ? "max" : "min"}]]
        set delay [expr {$output ? $delay - $arrival : $delay + $arrival}]
        set reference NULL
    }
    $command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}

# The helper's latency search walks the paths of every mode at a register
# and looks each clock up by name, which finds only the command mode's own.
# For that search a clock is also looked up in the other modes.
proc flow_modes::find_clock {name} {
    set clock [::flow_modes::find_clock_in_mode $name]
    if {$clock ne "NULL" || ![string match *edges [lindex [info level -1] 0]]} {
        return $clock
    }
    set current [sta::cmd_scene]
    foreach scene [sta::scenes] {
        sta::set_cmd_scene [sta::find_scene $scene]
        set clock [::flow_modes::find_clock_in_mode $name]
        if {$clock ne "NULL"} {
            break
        }
    }
    sta::set_cmd_scene $current
    return $clock
}

proc flow_modes::install {} {
    if {[info commands ::flow_modes::input_delay] ne ""} {
        return
    }
    uplevel #0 {source /opt/signoff/sdc.tcl}
    rename ::sta::find_clock ::flow_modes::find_clock_in_mode
    interp alias {} ::sta::find_clock {} ::flow_modes::find_clock
    rename ::sta::set_input_delay_cmd ::flow_modes::input_delay
    rename ::sta::set_output_delay_cmd ::flow_modes::output_delay
    proc ::sta::set_input_delay_cmd {args} {
        ::flow_modes::port_delay ::flow_modes::input_delay 0 {*}$args
    }
    proc ::sta::set_output_delay_cmd {args} {
        ::flow_modes::port_delay ::flow_modes::output_delay 1 {*}$args
    }
}

# set_mode and read_sdc -mode leave the command mode at the last mode made,
# so each mode is reached through one of its scenes.
proc use_scene {scene} {
    sta::set_cmd_scene [sta::find_scene $scene]
}

proc read_mode_sdc {scene file} {
    set flow_modes::scene $scene
    set flow_modes::arrivals {}
    flow_modes::install
    use_scene $scene
    read_sdc $file
}

proc stage_scenes {} {
    global shift_sdc
    set scenes {slow fast}
    if {[info exists shift_sdc]} {
        lappend scenes shift_slow shift_fast
    }
    return $scenes
}

proc read_constraints {} {
    global shift_sdc
    if {![info exists shift_sdc]} {
        read_sdc $::env(SDC)
        return
    }
    foreach corner {slow fast} {
        read_mode_sdc $corner $::env(SDC)
        read_mode_sdc shift_$corner $shift_sdc
    }
    use_scene slow
}

# Case analysis is kept per mode, so a port is freed in each func mode.
proc free_ports {ports} {
    global shift_sdc
    if {![info exists shift_sdc]} {
        unset_case_analysis [get_ports $ports]
        return
    }
    foreach corner {slow fast} {
        use_scene $corner
        unset_case_analysis [get_ports $ports]
    }
    use_scene slow
}

proc load_stage_modes {checkpoint corners} {
    global level_dir platform_dir timing_dir lib_dir cell_corner sram_corner
    global sram_masters block_masters

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $lib_dir/sg13g2_sram/lef/$master.lef
    }
    foreach master $block_masters {
        read_lef $::env(BLOCK_DIR)/$master.lef
    }

    foreach corner $corners {
        set files($corner) [list $timing_dir/sg13g2_stdcell_$cell_corner($corner).lib]
        foreach master $sram_masters {
            lappend files($corner) $lib_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
        }
        foreach master $block_masters {
            lappend files($corner) $::env(BLOCK_DIR)/${master}_$corner.lib
        }
        foreach file $files($corner) {
            read_liberty $file
        }
    }

    # Scenes exist before the database, or the parasitics estimator has no
    # room for them.
    foreach mode {func shift} {
        foreach corner $corners {
            set_mode ${mode}_$corner
            define_scene [expr {$mode eq "func" ? $corner : "shift_$corner"}] \
                -mode ${mode}_$corner -liberty $files($corner)
        }
    }

    # The port delays hold latencies as numbers, so the wires are estimated
    # before the constraints are read.
    read_db $level_dir/$checkpoint.odb
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    read_constraints
}

proc load_stage_scenes {checkpoint corners} {
    global shift_sdc
    if {[info exists shift_sdc]} {
        load_stage_modes $checkpoint $corners
    } else {
        load_stage $checkpoint $corners
    }
}

# ----------------------------------------------------------------------------
# SRAM hold margin
# ----------------------------------------------------------------------------

# Routing takes more hold from the SRAM inputs than from other endpoints,
# so hold repair gives them sram_hold_margin instead of hold_margin. The
# difference goes on the SRAM clock pins as hold uncertainty above the
# SDC's, and is taken off again after the repair.
proc sram_hold_pins {} {
    global sram_masters
    set pins {}
    foreach master $sram_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
        }
    }
    return $pins
}

proc set_sram_hold_margin {} {
    global sram_hold_margin hold_margin
    if {![info exists sram_hold_margin]} {
        return {}
    }
    set handle [open $::env(SDC)]
    set text [read $handle]
    close $handle
    set values [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text]
    if {![llength $values]} {
        error "no hold uncertainty in $::env(SDC)"
    }
    set base 0.0
    foreach {line value} $values {
        set base [expr {max($base, $value)}]
    }
    set pins [sram_hold_pins]
    if {![llength $pins]} {
        error "no SRAM clock pin found"
    }
    set_clock_uncertainty -hold [expr {$base + $sram_hold_margin - $hold_margin}] $pins
    puts [format "SRAM inputs: hold margin %.3f ns at %d SRAMs" $sram_hold_margin [llength $pins]]
    return $pins
}

proc clear_sram_hold_margin {pins} {
    if {[llength $pins]} {
        unset_clock_uncertainty -hold $pins
    }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Mean of the rising minimum and maximum clock tree paths of a view
# Mean register clock latency of the partition at one corner, written
# beside its timing view by abstract.tcl
proc partition_latency {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {register_latency_ns\s+([0-9.]+)} $text -> value]} {
        error "no register latency in $file"
    }
    return $value
}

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

# Register latencies per clock at the slow corner, midway between early and
# late and without the registers that run ahead by design, the insertion of
# the partition clock pins (pin arrival plus the view's insertion) and the
# worst clock-pin slews. In mode shift the spread is over every register,
# which bounds the port skew from above.
proc clock_figures {handle insertion} {
    global unbalanced_registers
    set skip [::clock_arrival::macros]
    dict for {clock pins} [::clock_arrival::latencies $skip] {
        set scene [expr {$clock eq "scan_clk" ? "shift_slow" : "slow"}]
        set times {}
        dict for {pin scenes} $pins {
            set name [sta::get_full_name $pin]
            if {![dict exists $scenes $scene]} {
                continue
            }
            set ahead 0
            foreach pattern $unbalanced_registers {
                if {[string match $pattern $name]} {
                    set ahead 1
                }
            }
            if {!$ahead || $clock eq "scan_clk"} {
                lappend times [sta::time_sta_ui [dict get $scenes $scene]]
            }
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set times [lsort -real $times]
        foreach {label value} [list mean $mean min [lindex $times 0] max [lindex $times end] \
                spread [expr {[lindex $times end] - [lindex $times 0]}] \
                from_mean [expr {max($mean - [lindex $times 0], [lindex $times end] - $mean)}]] {
            puts $handle [format "%-36s %12.3f" ${clock}_${scene}_${label}_ns $value]
        }
    }

    set register_slew 0.0
    set partition_slew 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set partition_slew [expr {max($partition_slew, $slew)}]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            dict for {clock scenes} $arrival {
                if {[dict exists $scenes slow]} {
                    set name [string map {/ _} [sta::get_full_name $pin]]
                    puts $handle [format "%-36s %12.3f" insertion_${name}_slow_ns \
                        [expr {[sta::time_sta_ui [dict get $scenes slow]] + $insertion}]]
                }
            }
        } else {
            set register_slew [expr {max($register_slew, $slew)}]
        }
    }
    puts $handle [format "%-36s %12.3f" clock_pin_slew_registers_ns $register_slew]
    puts $handle [format "%-36s %12.3f" clock_pin_slew_partitions_ns $partition_slew]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock pins below a tree net, through its buffers (cts_balance.tcl and
# eco_balance.tcl)
proc tree_sinks {net} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {[llength $next]} {
                lappend sinks {*}[tree_sinks $next]
            }
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Mean clock latency of the pins in one scene, midway between early and late
# as the port budgets measure it
proc mean_arrival {pins scene} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        dict for {clock scenes} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            if {[dict exists $scenes $scene]} {
                set sum [expr {$sum + [sta::time_sta_ui [dict get $scenes $scene]]}]
                incr count
            }
        }
    }
    if {!$count} {
        error "no clock pin timed in scene $scene among [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}
