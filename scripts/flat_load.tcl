# ----------------------------------------------------------------------------
# flat_load.tcl: flat final netlist and parasitics of a level
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set corners    $::env(CORNERS)
set work_dir   $::env(WORK_DIR)
set script_dir [file dirname [file normalize [info script]]]
set lib_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set load_start [clock seconds]
file mkdir $work_dir

array set cell_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc elapsed {} {
    return [expr {[clock seconds] - $::load_start}]
}

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------

# A level is read from its sign-off output folder, where the netlist and the
# parasitics of every corner were written from the same database. The flow's
# own eco.v and eco_CORNER.spef stand in when that folder is incomplete.
# Files are never mixed between the two.
proc level_sources {name build signoff} {
    global corners cell_corner
    set netlist $signoff/layout/final.v
    set missing {}
    if {![file exists $netlist]} {
        lappend missing $netlist
    }
    foreach corner $corners {
        set spef($corner) $signoff/parasitics/$cell_corner($corner).spef
        if {![file exists $spef($corner)]} {
            lappend missing $spef($corner)
        }
    }
    if {![llength $missing]} {
        set database $build/eco.odb
        if {[file exists $database] && [file mtime $database] > [file mtime $netlist]} {
            fail "$name: $database is newer than the sign-off output $signoff, which must be run again"
        }
        puts "source $name: sign-off output $signoff"
        return [list $netlist [array get spef]]
    }

    set netlist $build/eco.v
    if {![file exists $netlist]} {
        fail "$name: missing [join [concat $missing [list $netlist]] {, }]"
    }
    puts "source $name: flow output $build"
    puts "      (not found: [join $missing {, }])"
    foreach corner $corners {
        set spef($corner) $build/eco_$corner.spef
    }
    return [list $netlist [array get spef]]
}

lassign [level_sources $level $::env(LEVEL_DIR) $::env(LEVEL_SIGNOFF)] level_netlist level_spefs
set partition ""
set partition_spefs {}
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    set partition $::env(PARTITION)
    lassign [level_sources $partition $::env(PARTITION_DIR) $::env(PARTITION_SIGNOFF)] \
        partition_netlist partition_spefs
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The sign-off command times with the flow platform's copy of a library
# where it has one, and its cell delays differ from the kit's by a few
# percent. The same choice is made here so that the figures agree.
proc library {kit_folder name} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$name.lib
    if {[file exists $platform]} {
        return $platform
    }
    return $::lib_dir/$kit_folder/lib/$name.lib
}

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [library sg13g2_stdcell sg13g2_stdcell_$cell_corner($corner)]
    foreach master $sram_masters {
        read_liberty -corner $corner [library sg13g2_sram ${master}_$sram_corner($corner)]
    }
}

if {$partition ne ""} {
    read_verilog $partition_netlist
}
read_verilog $level_netlist
if {![link_design $level]} {
    fail "$level: netlist does not link"
}

set partition_instances {}
if {$partition ne ""} {
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq $partition} {
            lappend partition_instances [get_full_name $inst]
        }
    }
    if {![llength $partition_instances]} {
        fail "$level: no instance of $partition"
    }
    puts "partition instances: [join $partition_instances { }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timer keeps one set of parasitics per corner, and every read_spef
# replaces it, so a level with a partition is read from one joined file.
# The file is made again only when one of its sources or the joining
# script is newer.
proc flat_spef {corner} {
    global level_spefs partition_spefs partition_instances work_dir script_dir
    set sources [list [dict get $level_spefs $corner] [dict get $partition_spefs $corner] \
        $script_dir/flat_spef.py]
    set joined $work_dir/flat_$corner.spef
    if {[file exists $joined]} {
        set fresh 1
        foreach source $sources {
            if {[file mtime $source] > [file mtime $joined]} {
                set fresh 0
            }
        }
        if {$fresh} {
            return $joined
        }
    }
    set command [list python3 $script_dir/flat_spef.py \
        --top [dict get $level_spefs $corner] --out $joined.[pid]]
    foreach inst $partition_instances {
        lappend command --partition $inst=[dict get $partition_spefs $corner]
    }
    if {[catch {exec {*}$command 2>@1} message]} {
        file delete -force $joined.[pid]
        fail "joining parasitics: $message"
    }
    puts $message
    file rename -force $joined.[pid] $joined
    return $joined
}

proc read_parasitics {} {
    global corners level_spefs partition_spefs partition_instances
    foreach spef [lsort -unique [concat [dict values $level_spefs] [dict values $partition_spefs]]] {
        if {![file exists $spef]} {
            fail "missing parasitics $spef"
        }
    }
    foreach corner $corners {
        if {[llength $partition_instances]} {
            read_spef -corner $corner [flat_spef $corner]
        } else {
            read_spef -corner $corner [dict get $level_spefs $corner]
        }
    }
}

# A driver without loads (a clock tree's dummy load, an unused input) has
# nothing to extract, so only drivers of loaded nets count.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "cannot read report_parasitic_annotation:\n$text"
    }
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "report_parasitic_annotation: unknown driver $name"
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter direction==input]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        puts [join [lrange $loaded 0 19] \n]
        fail "parasitics: [llength $loaded] loaded drivers without parasitics ($bare unannotated, $partial partly annotated)"
    }
    puts "parasitics: every loaded driver annotated ($bare drivers without loads)"
}

read_parasitics
check_annotation
puts "loaded in [elapsed] s"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures clock arrivals for its port budgets, after which the timer
# keeps reduced net models that a later set_load does not reach. The
# parasitics are read again after it so that every net is timed as extracted.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    fail "$::env(SDC): $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "constrained in [elapsed] s"
