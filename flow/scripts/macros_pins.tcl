# ----------------------------------------------------------------------------
# macros_pins.tcl: macro placement, keep-outs and pin placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc insts_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro with its bounding box at exactly x, y in um.
proc place_at {name x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc bterms_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc members_of {block patterns} {
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Flat synthesis leaves names on flops only, so a guide also takes in every
# cell with at least a third of its neighbours on low-fanout nets inside.
proc grow_members {block members passes} {
    set inside [dict create]
    foreach inst $members {
        dict set inside [$inst getName] 1
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set added {}
        foreach inst [$block getInsts] {
            if {[dict exists $inside [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            set neighbours 0
            set inner 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > 16} {
                    continue
                }
                foreach pin $pins {
                    set other [$pin getInst]
                    if {$other eq $inst} {
                        continue
                    }
                    incr neighbours
                    if {[dict exists $inside [$other getName]]} {
                        incr inner
                    }
                }
            }
            if {$neighbours > 0 && 3 * $inner >= $neighbours} {
                lappend added $inst
            }
        }
        foreach inst $added {
            dict set inside [$inst getName] 1
            lappend members $inst
        }
    }
    return $members
}

proc guide_height {members column_w} {
    global guide_density guide_min_height dbu
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return [expr {max($guide_min_height, $area / ($column_w * $guide_density))}]
}

# ----------------------------------------------------------------------------
# Partition: SRAM rows
# ----------------------------------------------------------------------------

if {$level_kind eq "partition"} {
    lassign [master_size $history_master] history_w macro_h
    lassign [master_size $bank_master] bank_w bank_h
    set histories [insts_of $block $history_master]
    set banks     [insts_of $block $bank_master]

    # Copy A north-west, copy B south-west mirrored, a third copy south-east
    # mirrored, so every SRAM faces its pins to the logic band.
    place_at [lindex $histories 0] $core_llx [expr {$core_ury - $macro_h}] R0
    place_at [lindex $banks 0] [expr {$core_urx - $bank_w}] [expr {$core_ury - $bank_h}] R0
    place_at [lindex $histories 1] $core_llx $core_lly MX
    if {[llength $histories] > 2} {
        place_at [lindex $histories 2] [expr {$core_urx - $history_w}] $core_lly MX
    }

    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    # Pins between the SRAM rows. The outputs to the demodulator go east and
    # every other pin west, where the top's hub drives and reads them.
    set band_lo [expr {$core_lly + $macro_h + $macro_halo + $pin_band_margin}]
    set band_hi [expr {$core_ury - $macro_h - $macro_halo - $pin_band_margin}]
    set east_pins [bterms_matching [ord::get_db_block] $pins_east]
    set west_pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] ni $east_pins} {
            lappend west_pins [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $west_pins -region left:$band_lo-$band_hi
    set_io_pin_constraint -pin_names $east_pins -region right:$band_lo-$band_hi
}

# ----------------------------------------------------------------------------
# Top: partition stack and pin groups
# ----------------------------------------------------------------------------

if {$level_kind eq "top"} {
    lassign [master_size [lindex $block_masters 0]] block_w block_h
    set copies   [insts_of $block [lindex $block_masters 0]]
    set die_urx  [expr {[$die xMax] / double($dbu)}]
    set die_ury  [expr {[$die yMax] / double($dbu)}]
    set column_w [expr {$die_urx - $block_w - $east_strip}]

    set index 0
    foreach name $copies {
        set y [expr {$die_ury - ($index + 1) * ($block_h + $block_channel)}]
        place_at $name $column_w $y R0
        set block_lo($index) $y
        set block_hi($index) [expr {$y + $block_h}]
        incr index
    }

    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    for {set b 0} {$b < [llength $copies]} {incr b} {
        set west [bterms_matching $block [string map [list {{B}} $b] $pins_west_of_block]]
        set east [bterms_matching $block [string map [list {{B}} $b] $pins_east_of_block]]
        set_io_pin_constraint -pin_names $west -region left:$block_lo($b)-$block_hi($b)
        set_io_pin_constraint -pin_names $east -region right:$block_lo($b)-$block_hi($b)
    }
    set_io_pin_constraint -pin_names [bterms_matching $block $pins_north] -region top:0-$column_w
    set_io_pin_constraint -pin_names [bterms_matching $block $pins_south] -region bottom:0-$column_w

    # Guides for the carrier hubs level with the channel between their two
    # partitions, and for the register port at the south end of the column.
    # Each guide is as tall as its cells need at the guide density.
    set guides {}
    foreach {region patterns upper lower} [list \
        hub_c0  $hub_c0_cells  0 1 \
        hub_c1  $hub_c1_cells  2 3 \
    ] {
        set members [grow_members $block [members_of $block $patterns] $guide_passes]
        set height  [guide_height $members $column_w]
        set centre  [expr {($block_lo($upper) + $block_hi($lower)) / 2.0}]
        lappend guides $region $members [expr {$centre - $height / 2.0}] [expr {$centre + $height / 2.0}]
    }
    set members [grow_members $block [members_of $block $regport_cells] $guide_passes]
    lappend guides regport $members [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu) + [guide_height $members $column_w]}]

    foreach {region members lo hi} $guides {
        puts [format "guide %-8s %5d cells  y %.1f to %.1f um" $region [llength $members] $lo $hi]
        if {![llength $members]} {
            continue
        }
        set db_region [odb::dbRegion_create $block $region]
        odb::dbBox_create $db_region 0 [expr {round($lo * $dbu)}] \
            [expr {round($column_w * $dbu)}] [expr {round($hi * $dbu)}]
        set group [odb::dbGroup_create $db_region $region]
        foreach inst $members {
            $group addInst $inst
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 0

save_stage macros_pins
