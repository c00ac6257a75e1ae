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

# Places a standard cell on the row and site nearest to x, y in um.
proc place_on_row {name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name is missing"
    }
    set target_y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$target_y >= [$box yMin] && $target_y < [$box yMax]} {
            set site_w [[$row getSite] getWidth]
            set column [expr {(round($x * $dbu) - [$box xMin]) / $site_w}]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + $column * $site_w}] [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row at y = $y um for $name"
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

proc guide_height {members column_w} {
    global guide_density guide_min_height guide_inset dbu
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return [expr {max($guide_min_height, $area / (($column_w - 2 * $guide_inset) * $guide_density))}]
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
    # The clock and reset pins sit at the middle of the west edge, so that
    # the top reaches both partitions of a carrier from the channel between
    # them over equal distances.
    set die_h   [expr {[$die dy] / double($dbu)}]
    set centre  [expr {round($die_h / 2.0 / 0.42) * 0.42}]
    place_pin -pin_name $clock_pin -layer $pin_hor_layer -location [list 0.36 $centre] \
        -pin_size {0.72 0.2}
    place_pin -pin_name $reset_pin -layer $pin_hor_layer \
        -location [list 0.36 [expr {$centre + $reset_pin_offset}]] -pin_size {0.72 0.2}
    set west_pins [lsearch -all -inline -not -exact \
        [lsearch -all -inline -not -exact $west_pins $clock_pin] $reset_pin]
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

    # Each carrier's scan mux and root gate sit together at the west edge of
    # its partitions, level with the channel between them, where the
    # partitions' clock pins are equally far.
    foreach {carrier upper lower} {c0 0 1 c1 2 3} {
        set centre [expr {($block_lo($upper) + $block_hi($lower)) / 2.0}]
        set x      [expr {$column_w - $clock_root_gap}]
        place_on_row [string map [list {{C}} $carrier] $clock_mux_cell] $x $centre
        place_on_row [string map [list {{C}} $carrier] $clock_gate_cell] $x [expr {$centre - 3.78}]
    }

    # Each east output sits level with the partition pin that feeds it, so
    # that the output registers in the east strip are reached straight
    # across and the strip carries no long vertical wires.
    set die_urx_um [expr {[$die xMax] / double($dbu)}]
    for {set b 0} {$b < [llength $copies]} {incr b} {
        set west [bterms_matching $block [string map [list {{B}} $b] $pins_west_of_block]]
        set_io_pin_constraint -pin_names $west -region left:$block_lo($b)-$block_hi($b)
        set copy [$block findInst [lindex $copies $b]]
        foreach name [bterms_matching $block [string map [list {{B}} $b] $pins_east_of_block]] {
            set inner [string map [list "out${b}_" "out_"] $name]
            set iterm [$copy findITerm $inner]
            if {$iterm eq "NULL"} {
                error "partition pin $inner for $name is missing"
            }
            set box [$iterm getBBox]
            set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 0.42) * 0.42}]
            place_pin -pin_name $name -layer $pin_hor_layer \
                -location [list [expr {$die_urx_um - 0.36}] $y] -pin_size {0.72 0.2}
        }
    }
    set_io_pin_constraint -pin_names [bterms_matching $block $pins_north] -region top:0-$column_w
    set_io_pin_constraint -pin_names [bterms_matching $block $pins_south] -region bottom:0-$column_w

    # Guides for the carrier hubs level with the channel between their two
    # partitions, and for the register port at the south end of the column.
    # Each guide is as tall as its cells need at the guide density, and
    # leaves strips along both sides of the column free for the boundary
    # registers and port buffers.
    set guides {}
    foreach {region patterns upper lower} [list \
        hub_c0  $hub_c0_cells  0 1 \
        hub_c1  $hub_c1_cells  2 3 \
    ] {
        set members [members_of $block $patterns]
        set height  [guide_height $members $column_w]
        set centre  [expr {($block_lo($upper) + $block_hi($lower)) / 2.0}]
        lappend guides $region $members [expr {$centre - $height / 2.0}] [expr {$centre + $height / 2.0}]
    }
    set members [members_of $block $regport_cells]
    lappend guides regport $members [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu) + [guide_height $members $column_w]}]

    foreach {region members lo hi} $guides {
        puts [format "guide %-8s %5d cells  y %.1f to %.1f um" $region [llength $members] $lo $hi]
        if {![llength $members]} {
            continue
        }
        set db_region [odb::dbRegion_create $block $region]
        odb::dbBox_create $db_region [expr {round($guide_inset * $dbu)}] [expr {round($lo * $dbu)}] \
            [expr {round(($column_w - $guide_inset) * $dbu)}] [expr {round($hi * $dbu)}]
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
