# ----------------------------------------------------------------------------
# load.tcl: libraries, settings and design of one stage
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set level_dir     $::env(LEVEL_DIR)
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell timing is read from the flow platform's copy, as sign-off reads it.
# The kit's own release is up to 0.3 ns slower on the partition's worst
# path. The SRAM views stay the kit's, because the platform's copy of the
# 256x64 view gives its read data a capacitance limit in the wrong unit.
set timing_dir    $platform_dir/lib
set stage_start   [clock seconds]

set_thread_count [expr {min($::env(THREADS), 8)}]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

array set cell_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m40C
    typ   typ_1p20V_25C
}
array set sram_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
    typ   typ_1p20V_25C
}

proc read_libraries {corners} {
    global platform_dir lib_dir timing_dir cell_corner sram_corner sram_masters
    global block_masters loaded_corners

    set loaded_corners $corners
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $lib_dir/sg13g2_sram/lef/$master.lef
    }
    foreach master $block_masters {
        read_lef $::env(BLOCK_DIR)/$master.lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner \
            $timing_dir/sg13g2_stdcell_$cell_corner($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner \
                $lib_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
        }
        foreach master $block_masters {
            read_liberty -corner $corner $::env(BLOCK_DIR)/${master}_$corner.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Wire parasitics by corner
# ----------------------------------------------------------------------------

# Estimates use the settings' typical layer and wire RC, with capacitance
# scaled to each corner as sign-off scales its extraction. Via resistance
# per cut is the technology LEF's, as in the extraction.
proc set_corner_rc {} {
    global loaded_corners layer_rc wire_rc rc_scale
    set tech [ord::get_db_tech]
    foreach corner $loaded_corners {
        set scale [dict get $rc_scale $corner]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
            set ohms [[$tech findLayer $cut] getResistance]
            set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
        }
        foreach {kind resistance capacitance} $wire_rc {
            set_wire_rc -$kind -corner $corner -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# Writes the typical extraction and its copies scaled to the other corners.
# Only the capacitance unit differs between them, as in sign-off.
proc write_corner_spefs {prefix} {
    global loaded_corners rc_scale
    write_spef ${prefix}_typ.spef
    set handle [open ${prefix}_typ.spef]
    set text [read $handle]
    close $handle
    if {![regexp -indices -line {^\*C_UNIT 1 PF$} $text unit]} {
        error "${prefix}_typ.spef: no capacitance unit of 1 PF"
    }
    foreach corner [lsort -unique [concat $loaded_corners typ]] {
        if {$corner eq "typ"} {
            continue
        }
        set handle [open ${prefix}_$corner.spef w]
        puts -nonewline $handle [string replace $text {*}$unit \
            "*C_UNIT [dict get $rc_scale $corner] PF"]
        close $handle
    }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers, mux data inputs and gate clock
# inputs to the ports that drive it.
proc clock_roots {net depth} {
    set roots {}
    if {$depth > 40} {
        return $roots
    }
    foreach bterm [$net getBTerms] {
        lappend roots [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *df* $master] || [string match *dl* $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set pin [[$input getMTerm] getName]
            if {([string match *gcp* $master] && $pin ne "CLK") || $pin eq "S"} {
                continue
            }
            lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $roots]
}

# ----------------------------------------------------------------------------
# Kept cells
# ----------------------------------------------------------------------------

proc release_kept_cells {block} {
    set released {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && ![string match reset_tree_* [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend released $inst
        }
    }
    return $released
}

proc restore_kept_cells {insts} {
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Stage entry and exit
# ----------------------------------------------------------------------------

proc load_stage {checkpoint {corners {slow fast}}} {
    global level_dir platform_dir
    read_libraries $corners
    read_db $level_dir/$checkpoint.odb
    read_sdc $::env(SDC)
    set_corner_rc
}

proc save_stage {stage} {
    global level_dir stage_start

    # Cells added by scan and repair have no supply connection until the
    # rules that the power grid stage stored are applied again.
    # Kept cells are skipped by global_connect, so they are released for it.
    set block [ord::get_db_block]
    if {[llength [$block getGlobalConnects]] > 0} {
        set released [release_kept_cells $block]
        global_connect
        restore_kept_cells $released
    }
    write_db $level_dir/$stage.odb
    set handle [open $level_dir/$stage.time w]
    puts $handle [expr {[clock seconds] - $stage_start}]
    close $handle
}
