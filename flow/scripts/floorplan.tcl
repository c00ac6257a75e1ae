# ----------------------------------------------------------------------------
# floorplan.tcl: outline, rows and tracks from the netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow fast}
read_verilog $level_dir/synth.v
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Kit cells that the wrappers instantiate keep their size and place in the
# netlist through every repair.
set handle [open $level_dir/keep_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "kept cell $name is missing from the netlist"
    }
    $inst setDoNotTouch 1
}
close $handle

# ----------------------------------------------------------------------------
# Cell count of the synthesized netlist
# ----------------------------------------------------------------------------

proc count_cells {block} {
    set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 macros 0 \
        cell_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
            continue
        }
        dict incr counts total
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[string match sg13g2_buf_* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_tie* $name]} {
            dict incr counts ties
        } else {
            dict incr counts logic
        }
        if {[string match sg13g2_*df* $name]} {
            dict incr counts flops
        }
    }
    return $counts
}

set dbu2 [expr {double($dbu) * $dbu}]
set synth_counts [count_cells $block]
set handle [open $level_dir/cells.txt w]
puts $handle [format "%-28s %12s" "figure" "value"]
dict for {key value} $synth_counts {
    if {[string match *area $key]} {
        set value [format %.1f [expr {$value * 1e6 / $dbu2}]]
    }
    puts $handle [format "%-28s %12s" synth_$key $value]
}

# ----------------------------------------------------------------------------
# Buffers left by ABC
# ----------------------------------------------------------------------------

remove_buffers

set counts     [count_cells $block]
set cell_area  [expr {[dict get $counts cell_area] * 1e6 / $dbu2}]
set macro_area [expr {[dict get $counts macro_area] * 1e6 / $dbu2}]
puts $handle [format "%-28s %12d" placed_cells [dict get $counts total]]
puts $handle [format "%-28s %12.1f" placed_cell_area $cell_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_w     0.48
set row_h      3.78
proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

if {$level_kind eq "partition"} {
    # The north row (history copy A and the tap bank) sets a lower bound on
    # the width, which binds when the logic is small.
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_h    [expr {sqrt($core_area / $core_aspect)}]
    set core_w    [expr {$core_aspect * $core_h}]
    set history_w [expr {[[[ord::get_db] findMaster $history_master] getWidth] / double($dbu)}]
    set bank_w    [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
    set copies    0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $history_master} {
            incr copies
        }
    }
    set south_w   [expr {($copies - 1) * $history_w + ($copies - 2) * $macro_row_gap}]
    set row_w     [expr {max($history_w + $bank_w + $macro_row_gap, $south_w)}]
    if {$core_w < $row_w} {
        set core_w $row_w
        set core_h [expr {$core_area / $core_w}]
    }
    set core_w [snap $core_w $site_w]
    set core_h [snap $core_h $row_h]
    set core_llx $core_margin_x
    set core_lly $core_margin_y
    set die_w [expr {$core_w + 2 * $core_margin_x}]
    set die_h [expr {$core_h + 2 * $core_margin_y}]
} else {
    set block_master [[ord::get_db] findMaster [lindex $block_masters 0]]
    set block_w [expr {[$block_master getWidth] / double($dbu)}]
    set block_h [expr {[$block_master getHeight] / double($dbu)}]
    set copies  [dict get $counts macros]
    set core_h  [snap [expr {$copies * $block_h + ($copies + 1) * $block_channel - 2 * $core_margin_y}] $row_h]
    set die_h   [expr {$core_h + 2 * $core_margin_y}]
    set top_area [expr {$cell_area / $column_utilization}]
    set column_w [snap [expr {max($top_area / $die_h, $column_min_width)}] $site_w]
    set core_w  [snap [expr {$column_w + $block_w + $east_strip - 2 * $core_margin_x}] $site_w]
    set die_w   [expr {$core_w + 2 * $core_margin_x}]
    set core_llx $core_margin_x
    set core_lly $core_margin_y
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_llx $core_lly [expr {$core_llx + $core_w}] [expr {$core_lly + $core_h}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts $handle [format "%-28s %12.2f" die_width_um $die_w]
puts $handle [format "%-28s %12.2f" die_height_um $die_h]
puts $handle [format "%-28s %12.1f" start_utilization_pct \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
close $handle

save_stage floorplan
