# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed level against its floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
set checked_db $level_dir/detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set checked_db $::env(CHECK_DB)
}
read_db $checked_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0
set tolerance [expr {round(0.01 * $dbu)}]

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {$name eq $pattern || [string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Placement and utilization
# ----------------------------------------------------------------------------

set macros {}
set cells  {}
set cell_area  0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# The partition counts its SRAMs as used area, as its floorplan does. The
# top counts its cells against the area that the partitions leave free.
set core_area [expr {[$core dx] * double([$core dy])}]
if {$level_kind eq "partition"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set basis "cells and macros over the core"
} else {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set basis "cells over the core outside the partitions"
}
result utilization [expr {$utilization <= $check_max_utilization}] \
    [format "%.1f%%, %s, limit %.1f%%" $utilization $basis $check_max_utilization]

if {$level_kind eq "partition"} {
    set handle [open $level_dir/cells.txt]
    set start_utilization {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "start_utilization_pct"} {
            set start_utilization [lindex $line 1]
        }
    }
    close $handle
    set target [expr {100.0 * $core_utilization}]
    result start_utilization \
        [expr {$start_utilization ne ""
               && abs($start_utilization - $target) <= $check_start_tolerance}] \
        [format "floorplan started at %s%%, target %.1f%% within %.1f points" \
            $start_utilization $target $check_start_tolerance]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    result aspect [expr {$aspect >= $core_aspect * 0.95}] \
        [format "core width over height %.2f, target at least %.2f" $aspect $core_aspect]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc macro_named {macros master index} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set found [lsort -dictionary -index 0 $found]
    return [lindex [lindex $found $index] 1]
}

proc expect_macro {inst orient x y where} {
    global tolerance
    if {$inst eq ""} {
        result "macro $where" 0 "no instance found"
        return
    }
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
        && abs([$box xMin] - $x) <= $tolerance && abs([$box yMin] - $y) <= $tolerance}]
    result "macro $where" $ok \
        "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), expected $orient at ([um $x], [um $y])"
}

if {$level_kind eq "partition"} {
    set copy_a [macro_named $macros $history_master 0]
    set copy_b [macro_named $macros $history_master 1]
    set copy_c [macro_named $macros $history_master 2]
    set bank   [macro_named $macros $bank_master 0]
    set history [[ord::get_db] findMaster $history_master]
    set bank_m  [[ord::get_db] findMaster $bank_master]
    expect_macro $copy_a R0 [$core xMin] [expr {[$core yMax] - [$history getHeight]}] north-west
    expect_macro $bank R0 [expr {[$core xMax] - [$bank_m getWidth]}] \
        [expr {[$core yMax] - [$bank_m getHeight]}] north-east
    expect_macro $copy_b MX [$core xMin] [$core yMin] south-west
    if {$copy_c ne ""} {
        expect_macro $copy_c MX [expr {[$core xMax] - [$history getWidth]}] [$core yMin] south-east
    }
} else {
    set copies [lsort -dictionary [lmap inst $macros {$inst getName}]]
    set master [[ord::get_db] findMaster [lindex $block_masters 0]]
    set channel [expr {round($block_channel * $dbu)}]
    set column  [expr {[$die xMax] - round($east_strip * $dbu) - [$master getWidth]}]
    set index 0
    foreach name $copies {
        set y [expr {[$die yMax] - ($index + 1) * ([$master getHeight] + $channel)}]
        expect_macro [$block findInst $name] R0 $column $y "stack $index"
        incr index
    }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x1 && [$cbox xMin] < $x2 && [$cbox yMax] > $y1 && [$cbox yMin] < $y2} {
            incr intruders
        }
    }
    result "keep-out [$inst getName]" [expr {$intruders == 0}] \
        "$intruders cells within [um $halo] um of the macro"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_side {bterm} {
    global die
    lassign [pin_box $bterm] x1 y1 x2 y2
    if {$x1 <= [$die xMin]} { return west }
    if {$x2 >= [$die xMax]} { return east }
    if {$y1 <= [$die yMin]} { return south }
    if {$y2 >= [$die yMax]} { return north }
    return inside
}

# Each rule: patterns, side, low and high edge coordinate of the allowed span.
set pin_rules {}
if {$level_kind eq "partition"} {
    set macro_h [[[ord::get_db] findMaster $history_master] getHeight]
    set band_lo [expr {[$core yMin] + $macro_h + $halo}]
    set band_hi [expr {[$core yMax] - $macro_h - $halo}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side [expr {[matches [$bterm getName] $pins_east] ? "east" : "west"}]
        lappend pin_rules [list [$bterm getName]] $side $band_lo $band_hi
    }
} else {
    set master [[ord::get_db] findMaster [lindex $block_masters 0]]
    set index 0
    foreach name $copies {
        set box [[$block findInst $name] getBBox]
        foreach {template side} [list $pins_west_of_block west $pins_east_of_block east] {
            lappend pin_rules [string map [list {{B}} $index] $template] $side [$box yMin] [$box yMax]
        }
        incr index
    }
    lappend pin_rules $pins_north north [$die xMin] $column
    lappend pin_rules $pins_south south [$die xMin] $column
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule_found 0
    foreach {patterns side low high} $pin_rules {
        if {![matches [$bterm getName] $patterns]} {
            continue
        }
        set rule_found 1
        lassign [pin_box $bterm] x1 y1 x2 y2
        set along [expr {$side in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        if {[pin_side $bterm] ne $side || $along < $low || $along > $high} {
            lappend misplaced [$bterm getName]
        }
        break
    }
    if {!$rule_found} {
        lappend misplaced [$bterm getName]
    }
    incr counted
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "$counted pins, [llength $misplaced] off their edge or span [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result routing_layers [expr {$max_routing_layer eq "Metal5" && $min_routing_layer eq "Metal1"
    && [llength $high_pins] == 0}] \
    "signals on $min_routing_layer to $max_routing_layer, [llength $high_pins] pins above"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    result "supply pins $net_name" [expr {$layers eq $pdn_pin_layers}] \
        "pins on {$layers}, expected {$pdn_pin_layers}"
}

# SRAM supply pins on Metal4 must be crossed by Metal5 straps.
foreach inst $macros {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    set straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
                    && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    incr straps
                }
            }
        }
    }
    result "Metal5 straps [$inst getName]" [expr {$straps >= 2}] "$straps straps over the macro"
}

# Partition supply pins on TopMetal1 must be joined from TopMetal2.
proc via_top_layer {wire} {
    set via [$wire getTechVia]
    if {$via eq "NULL"} {
        set via [$wire getBlockVia]
    }
    if {$via eq "NULL"} {
        return ""
    }
    return [[$via getTopLayer] getName]
}

foreach inst $macros {
    if {[[$inst getMaster] getName] ni $block_masters} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [via_top_layer $wire] ne "TopMetal2"} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                    && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        result "TopMetal2 vias [$inst getName] $net_name" [expr {$vias > 0}] \
            "$vias vias onto the partition's TopMetal1 pins"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Returns the scan inputs, partition scan ports and scan output ports that a
# net reaches through buffers.
proc chain_loads {net chain} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend loads [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return $loads
}

# Follows a net back through buffers to the port that drives it.
proc driving_port {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set visited [dict create]
set chain_total 0
dict for {group chains} $scan_groups {
    foreach chain $chains {
        incr chain_total
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set flops 0
        set roots {}
        set ended 0
        set problem ""
        while {$net ne "NULL" && $problem eq ""} {
            set loads [chain_loads $net $chain]
            if {[llength $loads] != 1} {
                set problem "net [$net getName] continues to [llength $loads] chain loads"
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set ended 1
                break
            } elseif {$kind eq "block"} {
                set net [$object getNet]
                continue
            }
            set inst $object
            if {[dict exists $visited [$inst getName]]} {
                set problem "[$inst getName] reached twice"
                break
            }
            dict set visited [$inst getName] $chain
            if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
                set problem "[$inst getName] has no scan enable"
            }
            lappend roots {*}[lsearch -all -inline -not \
                [clock_roots [[$inst findITerm CLK] getNet] 0] $scan_clock]
            incr flops
            set net [[$inst findITerm Q] getNet]
        }
        set roots [lsort -unique $roots]
        set ok [expr {$ended && $problem eq "" && $flops > 0 && $roots eq [list $group]}]
        result "scan chain $chain" $ok \
            "$flops flops, clock roots {$roots}, [expr {$ended ? "ends at scan_out" : "open"}] $problem"
    }
}

set missing 0
foreach inst $cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
        && ![dict exists $visited [$inst getName]]} {
        incr missing
    }
}
result scan_coverage [expr {$missing == 0}] \
    "[dict size $visited] scan flops on $chain_total chains, $missing left out"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
